// Rila-GRS reference model

package grs_model_pkg;

  localparam int TILES = 8;
  localparam int LINKS = 4;
  localparam int WORDS = 54;
  localparam int SOURCES = 6;
  localparam int TAIL = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int FRAME_DELAY = 6;
  localparam int RESET_DELAY = 6;
  localparam int EVENT_LATENCY = 15;
  localparam int LIST_START = WORDS - 1 + EVENT_LATENCY;

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam int SOURCE_WEST = 4;
  localparam int SOURCE_EAST = 5;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [31:0] ID_VALUE = 32'h4752_5301;
  localparam int LINK_MASK_ADDRESS = 'h0010;

  typedef bit [39:0] cand_t;

  // Register reads whose value moves with time
  typedef enum int {READ_EXACT, READ_FRAME_STATUS, READ_FRAME_COUNT, READ_EVENT_COUNT} read_kind_t;

  typedef struct {
    cand_t cand;
    int    event_id;
    int    link;
  } seam_copy_t;

  // A candidate that a link gave to a tile, or would have given without its mask
  typedef struct {
    int    link;
    int    target;
    int    source;
    bit    masked;
    cand_t cand;
  } contribution_t;

  typedef struct packed {
    bit    west;
    bit    east;
    cand_t own;
    cand_t west_copy;
    cand_t east_copy;
  } conversion_t;

  // Candidate fields
  function automatic cand_t make_cand(int et, int eta, int phi, int half_width);
    cand_t cand;
    cand[13:0] = et[13:0];
    cand[22:14] = eta[8:0];
    cand[32:23] = phi[9:0];
    cand[39:33] = half_width[6:0];
    return cand;
  endfunction

  function automatic int cand_et(cand_t cand);
    return int'(cand[13:0]);
  endfunction

  function automatic int cand_eta(cand_t cand);
    return int'($signed(cand[22:14]));
  endfunction

  function automatic int cand_phi(cand_t cand);
    return int'($signed(cand[32:23]));
  endfunction

  function automatic int cand_half_width(cand_t cand);
    return int'(cand[39:33]);
  endfunction

  function automatic string cand_text(cand_t cand);
    return $sformatf("%010h (et %0d eta %0d phi %0d hw %0d)", cand, cand_et(cand), cand_eta(cand), cand_phi(cand),
                     cand_half_width(cand));
  endfunction

  // Cluster word fields
  function automatic bit [63:0] make_word(int et, int eta, int phi, int quality = 0, bit [22:0] reserved = '0);
    bit [63:0] word;
    word[15:0] = et[15:0];
    word[25:16] = eta[9:0];
    word[36:26] = phi[10:0];
    word[40:37] = quality[3:0];
    word[63:41] = reserved;
    return word;
  endfunction

  function automatic int et_bin(int et);
    int bin;
    bin = 0;
    for (int i = 1; i < 16; i++) begin
      if (et[i]) bin = i;
    end
    return bin;
  endfunction

  function automatic int eta_ring(int eta);
    int magnitude;
    magnitude = (eta < 0) ? -eta : eta;
    return ((magnitude >> 5) > 15) ? 15 : (magnitude >> 5);
  endfunction

  function automatic int word_et(bit [63:0] word);
    return int'(word[15:0]);
  endfunction

  function automatic int word_eta(bit [63:0] word);
    return int'($signed(word[25:16]));
  endfunction

  // Convert one cluster with the table entries that its bin and ring select
  function automatic conversion_t convert(bit [63:0] word, int offset, int factor, int west_bound, int east_bound);
    conversion_t result;
    int et;
    int eta;
    int phi_local;
    int half_width;

    et = word_et(word);
    eta = word_eta(word);
    phi_local = int'(word[33:26]);
    half_width = (offset * factor) >> 6;
    if (half_width > 127) half_width = 127;
    if (et > 16383) et = 16383;
    if (eta > 255) eta = 255;
    if (eta < -256) eta = -256;

    result.west = (phi_local - half_width) < west_bound;
    result.east = (phi_local + half_width) > east_bound;
    result.own = make_cand(et, eta, phi_local, half_width);
    result.west_copy = make_cand(et, eta, phi_local + 256, half_width);
    result.east_copy = make_cand(et, eta, phi_local - 256, half_width);
    return result;
  endfunction

  // Rank newcomers of one slot and merge them behind equal entries
  function automatic void merge_slot(ref cand_t list[$], input cand_t newcomers[$], input int depth);
    cand_t ranked[$];
    int position;

    foreach (newcomers[i]) begin
      position = ranked.size();
      for (int j = 0; j < ranked.size(); j++) begin
        if (cand_et(ranked[j]) < cand_et(newcomers[i])) begin
          position = j;
          break;
        end
      end
      ranked.insert(position, newcomers[i]);
    end

    foreach (ranked[i]) begin
      position = list.size();
      for (int j = 0; j < list.size(); j++) begin
        if (cand_et(list[j]) < cand_et(ranked[i])) begin
          position = j;
          break;
        end
      end
      if (position < depth) list.insert(position, ranked[i]);
      while (list.size() > depth) void'(list.pop_back());
    end
  endfunction

  // AXI requests that the slave may take next
  typedef enum int {TAKE_NONE, TAKE_READ, TAKE_WRITE} axi_take_t;

  // Choose from the requests offered when the slave is ready for the next one. A read that a write went ahead of is
  // taken before any later write.
  function automatic axi_take_t axi_next_take(bit read_offered, bit read_passed, bit write_complete);
    if (read_offered && (read_passed || !write_complete)) return TAKE_READ;
    return write_complete ? TAKE_WRITE : TAKE_NONE;
  endfunction

  class grs_model;

    int list_depth;

    // Tile configuration
    bit [7:0] offset_table [TILES][LINKS][16];
    bit [7:0] factor_table [TILES][LINKS][16];
    int west_bound [TILES];
    int east_bound [TILES];
    int seam_cap [TILES][2];
    int fanin_cap [TILES][SOURCES];
    bit broadcast;

    // Tile counters
    int unsigned link_words [TILES][LINKS];
    int unsigned seam_sent [TILES][2];
    int unsigned seam_capped [TILES][2];
    int unsigned seam_received [TILES][2];
    int unsigned fanin_dropped [TILES];
    int event_clear_cycle [TILES];

    // Frame state
    bit in_reset;
    bit reset_seen;
    bit running;
    int frame_base;
    int reset_cycle;
    int check_from;
    int epoch;
    int current_event;
    int current_word;

    // Seam classifiers and the sorter's inputs, two events deep
    seam_copy_t queue [TILES][2][$];
    int cap_count [TILES][2];
    bit slot_valid [2][TILES][WORDS][SOURCES];
    cand_t slot_cand [2][TILES][WORDS][SOURCES];

    // Expected list outputs by cycle
    bit exp_valid [int][TILES];
    bit exp_first [int][TILES];
    cand_t exp_data [int][TILES];
    int exp_event [int];
    int exp_entry [int];

    // Statistics
    int events_finalized;
    int deepest_queue;
    int cap_reached [int];
    int valid_clusters [int];
    bit record_deliveries;
    string deliveries[$];

    // Sorter cases met in each tile
    bit fill_seen [TILES][SOURCES + 1][64];
    bit last_tie_seen [TILES][SOURCES];

    // Link mask as last written, and the value that it holds from each cycle on
    bit [31:0] link_mask;
    int mask_from [$];
    bit [31:0] mask_value [$];
    bit [31:0] frame_mask;

    // Mask of each event, and the links whose candidates are in its lists or would be without the mask
    bit track_links;
    contribution_t contributions [2][$];
    bit [31:0] event_mask [int];
    bit [31:0] link_seen [int];
    bit [31:0] link_seen_seam [int];

    function new(int depth);
      list_depth = depth;
      broadcast = 0;
      reset_seen = 0;
      in_reset = 0;
      running = 0;
      frame_base = 0;
      reset_cycle = 0;
      check_from = 0;
      epoch = 0;
      current_event = -1;
      current_word = 0;
      events_finalized = 0;
      deepest_queue = 0;
      record_deliveries = 0;
      link_mask = '0;
      frame_mask = '0;
      track_links = 0;
      reset_tiles();
    endfunction

    // Reset every tile's configuration and counters
    function void reset_tiles();
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < LINKS; l++) begin
          for (int i = 0; i < 16; i++) begin
            offset_table[t][l][i] = 8'd0;
            factor_table[t][l][i] = 8'd64;
          end
          link_words[t][l] = 0;
        end
        west_bound[t] = 0;
        east_bound[t] = 255;
        for (int d = 0; d < 2; d++) begin
          seam_cap[t][d] = 6;
          seam_sent[t][d] = 0;
          seam_capped[t][d] = 0;
          seam_received[t][d] = 0;
          queue[t][d].delete();
          cap_count[t][d] = 0;
        end
        for (int s = 0; s < SOURCES; s++) fanin_cap[t][s] = 63;
        fanin_dropped[t] = 0;
        event_clear_cycle[t] = -1;
      end
      clear_slots(0);
      clear_slots(1);
      contributions[0].delete();
      contributions[1].delete();
    endfunction

    function void clear_slots(int parity);
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < WORDS; k++)
          for (int s = 0; s < SOURCES; s++) begin
            slot_valid[parity][t][k][s] = 0;
            slot_cand[parity][t][k][s] = '0;
          end
    endfunction

    function int event_serial(int event_id);
      return epoch * 1000000 + event_id;
    endfunction

    function int event_start(int event_id);
      return frame_base + event_id * WORDS;
    endfunction

    // Take a core reset
    function void core_reset(int cycle);
      int stale[$];
      if (!in_reset) begin
        reset_cycle = cycle;
        if (!reset_seen) check_from = cycle + RESET_DELAY;
        reset_seen = 1;
        foreach (exp_event[key]) begin
          if (key >= cycle + RESET_DELAY) stale.push_back(key);
        end
        foreach (stale[i]) forget_cycle(stale[i]);
      end
      in_reset = 1;
      running = 0;
      reset_tiles();
    endfunction

    function void forget_cycle(int key);
      exp_valid.delete(key);
      exp_first.delete(key);
      exp_data.delete(key);
      exp_event.delete(key);
      exp_entry.delete(key);
    endfunction

    // Take one core cycle of inputs as the tiles do
    function void step(int cycle, bit rst_n, bit [31:0] valid, bit [2047:0] data);
      int event_id;
      int word;
      if (!rst_n) begin
        core_reset(cycle);
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        running = 1;
        frame_base = cycle + FRAME_DELAY;
        epoch++;
        current_event = -1;
      end
      if (!running || cycle < frame_base) return;

      event_id = (cycle - frame_base) / WORDS;
      word = (cycle - frame_base) % WORDS;
      current_event = event_id;
      current_word = word;
      if (word == 0) begin
        for (int t = 0; t < TILES; t++)
          for (int d = 0; d < 2; d++) cap_count[t][d] = 0;

        // Take the mask that the register holds in the cycle before word 0
        frame_mask = mask_in_cycle(cycle - 1);
        event_mask[event_serial(event_id)] = frame_mask;
      end

      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++)
        classify(t, event_id, word, valid[4*t +: 4], frame_mask[4*t +: 4], data[256*t +: 256]);
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++)
        for (int d = 0; d < 2; d++) release_copy(t, d, event_id, word);

      if (word == TAIL && event_id > 0) begin
        finalize(event_id - 1);
        clear_slots((event_id + 1) % 2);
      end
    endfunction

    // Convert and classify one word of one tile
    function void classify(int t, int event_id, int word, bit [3:0] valid, bit [3:0] masked, bit [255:0] data);
      conversion_t converted;
      bit [63:0] cluster;
      int parity;
      int serial;
      parity = event_id % 2;
      /*verilator unroll_disable*/
      for (int l = 0; l < LINKS; l++) begin
        if (!valid[l]) continue;
        cluster = data[64*l +: 64];
        converted = convert(cluster, offset_table[t][l][et_bin(word_et(cluster))],
                            factor_table[t][l][eta_ring(word_eta(cluster))], west_bound[t], east_bound[t]);

        // A masked word counts nowhere, and is kept only to judge whether its absence shows
        if (masked[l]) begin
          if (track_links) begin
            contribute(event_id, LINKS * t + l, t, l, 1, converted.own);
            if (converted.west && cap_count[t][WEST] < seam_cap[t][WEST])
              contribute(event_id, LINKS * t + l, (t + TILES - 1) % TILES, SOURCE_EAST, 1, converted.west_copy);
            if (converted.east && cap_count[t][EAST] < seam_cap[t][EAST])
              contribute(event_id, LINKS * t + l, (t + 1) % TILES, SOURCE_WEST, 1, converted.east_copy);
          end
          continue;
        end

        if (track_links) contribute(event_id, LINKS * t + l, t, l, 0, converted.own);
        link_words[t][l]++;
        serial = event_serial(event_id);
        valid_clusters[serial] = valid_clusters[serial] + 1;
        slot_valid[parity][t][word][l] = 1;
        slot_cand[parity][t][word][l] = converted.own;
        if (converted.west) offer_copy(t, WEST, event_id, word, converted.west_copy, LINKS * t + l);
        if (converted.east) offer_copy(t, EAST, event_id, word, converted.east_copy, LINKS * t + l);
      end
    endfunction

    function void contribute(int event_id, int link, int target, int source, bit masked, cand_t cand);
      contribution_t entry;
      entry.link = link;
      entry.target = target;
      entry.source = source;
      entry.masked = masked;
      entry.cand = cand;
      contributions[event_id % 2].push_back(entry);
    endfunction

    function void offer_copy(int t, int direction, int event_id, int word, cand_t cand, int link);
      seam_copy_t copy;
      int serial;
      serial = event_serial(event_id);
      if (cap_count[t][direction] >= seam_cap[t][direction]) begin
        seam_capped[t][direction]++;
        cap_reached[serial] = cap_reached[serial] | (1 << (2 * t + direction));
        return;
      end
      cap_count[t][direction]++;
      if (cap_count[t][direction] == seam_cap[t][direction])
        cap_reached[serial] = cap_reached[serial] | (1 << (2 * t + direction));
      copy.cand = cand;
      copy.event_id = event_id;
      copy.link = link;
      queue[t][direction].push_back(copy);
    endfunction

    // Send one copy per slot, while the head belongs to the seam frame's event
    function void release_copy(int t, int direction, int event_id, int word);
      seam_copy_t copy;
      int frame_event;
      int slot;
      int target;
      int source;
      if (word >= TAIL) begin
        frame_event = event_id;
        slot = word - TAIL;
      end else begin
        frame_event = event_id - 1;
        slot = WORDS - TAIL + word;
      end
      if (queue[t][direction].size() != 0 && queue[t][direction][0].event_id < frame_event) begin
        $display("MODEL ERROR tile %0d %s seam copy of event %0d missed its frame", t, direction == WEST ? "west" : "east",
                 queue[t][direction][0].event_id);
        void'(queue[t][direction].pop_front());
      end
      if (queue[t][direction].size() != 0 && queue[t][direction][0].event_id == frame_event) begin
        copy = queue[t][direction].pop_front();
        target = (direction == WEST) ? (t + TILES - 1) % TILES : (t + 1) % TILES;
        source = (direction == WEST) ? SOURCE_EAST : SOURCE_WEST;
        slot_valid[frame_event % 2][target][slot][source] = 1;
        slot_cand[frame_event % 2][target][slot][source] = copy.cand;
        seam_sent[t][direction]++;
        seam_received[target][source == SOURCE_WEST ? WEST : EAST]++;
        if (track_links) contribute(frame_event, copy.link, target, source, 0, copy.cand);
        if (record_deliveries)
          deliveries.push_back($sformatf("tile %0d %s event %0d slot %0d %s", t, direction == WEST ? "west" : "east",
                                         frame_event, slot, cand_text(copy.cand)));
      end
      if (queue[t][direction].size() > deepest_queue) deepest_queue = queue[t][direction].size();
      if (queue[t][direction].size() > QUEUE_DEPTH)
        $display("MODEL ERROR tile %0d %s seam queue holds %0d copies", t, direction == WEST ? "west" : "east",
                 queue[t][direction].size());
    endfunction

    // Sort a closed event in every tile and schedule its lists
    function void finalize(int event_id);
      int parity;
      int first_cycle;
      int serial;
      int count [SOURCES];
      cand_t list[$];
      cand_t newcomers[$];
      parity = event_id % 2;
      first_cycle = event_start(event_id) + LIST_START;
      serial = event_serial(event_id);
      link_seen[serial] = '0;
      link_seen_seam[serial] = '0;
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++) begin
        list.delete();
        for (int s = 0; s < SOURCES; s++) count[s] = 0;
        for (int k = 0; k < WORDS; k++) begin
          newcomers.delete();
          for (int s = 0; s < SOURCES; s++) begin
            if (!slot_valid[parity][t][k][s]) continue;
            if (count[s] < fanin_cap[t][s]) begin
              count[s]++;
              newcomers.push_back(slot_cand[parity][t][k][s]);
              if (list.size() == list_depth && cand_et(slot_cand[parity][t][k][s]) == cand_et(list[list_depth - 1]))
                last_tie_seen[t][s] = 1;
            end else begin
              fanin_dropped[t]++;
            end
          end
          fill_seen[t][newcomers.size()][list.size()] = 1;
          merge_slot(list, newcomers, list_depth);
        end
        if (track_links) judge_links(serial, parity, t, list, count);
        for (int i = 0; i < list_depth; i++) begin
          exp_valid[first_cycle + i][t] = i < list.size();
          exp_first[first_cycle + i][t] = i == 0;
          exp_data[first_cycle + i][t] = i < list.size() ? list[i] : '0;
        end
      end
      for (int i = 0; i < list_depth; i++) begin
        exp_event[first_cycle + i] = event_serial(event_id);
        exp_entry[first_cycle + i] = i;
      end
      events_finalized++;
      contributions[parity].delete();
    endfunction

    // Mark the links of an event that are in a tile's list, or whose masked candidates would have entered it
    function void judge_links(int serial, int parity, int t, cand_t list[$], int count [SOURCES]);
      contribution_t entry;
      bit seen;
      foreach (contributions[parity][i]) begin
        entry = contributions[parity][i];
        if (entry.target != t) continue;
        seen = 0;
        if (entry.masked) begin
          seen = count[entry.source] < fanin_cap[t][entry.source] &&
                 (list.size() < list_depth || cand_et(entry.cand) > cand_et(list[list_depth - 1]));
        end else begin
          foreach (list[j]) if (list[j] == entry.cand) seen = 1;
        end
        if (!seen) continue;
        link_seen[serial][entry.link] = 1;
        if (entry.source >= LINKS) link_seen_seam[serial][entry.link] = 1;
      end
    endfunction

    // Give the mask that the register holds in a cycle
    function bit [31:0] mask_in_cycle(int cycle);
      bit [31:0] value;
      int from;
      value = '0;
      from = -1;
      foreach (mask_from[i]) begin
        if (mask_from[i] <= cycle && mask_from[i] >= from) begin
          value = mask_value[i];
          from = mask_from[i];
        end
      end
      return value;
    endfunction

    function void set_link_mask(bit [31:0] value, int cycle);
      link_mask = value;
      mask_from.push_back(cycle);
      mask_value.push_back(value);
    endfunction

    // Give the expected list outputs of one cycle, which are unknown before the first reset has acted
    function void expected(int cycle, int t, output bit known, output bit valid, output bit first, output cand_t data,
                           output int serial, output int entry);
      known = reset_seen && cycle >= check_from;
      valid = 0;
      first = 0;
      data = '0;
      serial = -1;
      entry = -1;
      if (exp_event.exists(cycle)) begin
        valid = exp_valid[cycle][t];
        first = exp_first[cycle][t];
        data = exp_data[cycle][t];
        serial = exp_event[cycle];
        entry = exp_entry[cycle];
      end
    endfunction

    function void prune(int oldest);
      int stale[$];
      foreach (exp_event[key]) begin
        if (key < oldest) stale.push_back(key);
      end
      foreach (stale[i]) forget_cycle(stale[i]);
    endfunction

    // Count frames and closed events up to a cycle
    function int frames_started(int cycle);
      if (!running || cycle < frame_base) return 0;
      return (cycle - frame_base) / WORDS + 1;
    endfunction

    function int events_closed(int cycle);
      if (!running || cycle < frame_base + LIST_START) return 0;
      return (cycle - frame_base - LIST_START) / WORDS + 1;
    endfunction

    function int event_count(int t, int cycle);
      int value;
      value = events_closed(cycle);
      if (event_clear_cycle[t] >= 0) value -= events_closed(event_clear_cycle[t]);
      return value < 0 ? 0 : value;
    endfunction

    // Register map
    function bit is_tile_address(int address, output int t, output int index);
      t = (address - 'h8000) >> 10;
      index = (address >> 2) & 'hFF;
      return address >= 'h8000 && address < 'hA000;
    endfunction

    function bit [31:0] tile_register(int t, int index);
      bit [31:0] value;
      int converter;
      int word;
      value = '0;
      if (index < 'h20) begin
        converter = index >> 3;
        word = index & 3;
        for (int j = 0; j < 4; j++)
          value[8*j +: 8] = index[2] ? factor_table[t][converter][4*word + j] : offset_table[t][converter][4*word + j];
      end else begin
        case (index)
          'h20: value = {16'd0, 8'(east_bound[t]), 8'(west_bound[t])};
          'h21: value = {21'd0, 3'(seam_cap[t][EAST]), 5'd0, 3'(seam_cap[t][WEST])};
          'h22: value = {2'd0, 6'(fanin_cap[t][3]), 2'd0, 6'(fanin_cap[t][2]), 2'd0, 6'(fanin_cap[t][1]), 2'd0, 6'(fanin_cap[t][0])};
          'h23: value = {18'd0, 6'(fanin_cap[t][SOURCE_EAST]), 2'd0, 6'(fanin_cap[t][SOURCE_WEST])};
          'h31, 'h32, 'h33, 'h34: value = link_words[t][index - 'h31];
          'h35: value = seam_sent[t][WEST];
          'h36: value = seam_sent[t][EAST];
          'h37: value = seam_capped[t][WEST];
          'h38: value = seam_capped[t][EAST];
          'h39: value = seam_received[t][WEST];
          'h3A: value = seam_received[t][EAST];
          'h3B: value = fanin_dropped[t];
          default: value = '0;
        endcase
      end
      return value;
    endfunction

    function void write_tile(int t, int index, bit [31:0] data, int cycle);
      int converter;
      int word;
      if (index < 'h20) begin
        converter = index >> 3;
        word = index & 3;
        for (int j = 0; j < 4; j++) begin
          if (index[2]) factor_table[t][converter][4*word + j] = data[8*j +: 8];
          else offset_table[t][converter][4*word + j] = data[8*j +: 8];
        end
        return;
      end
      case (index)
        'h20: begin
          west_bound[t] = int'(data[7:0]);
          east_bound[t] = int'(data[15:8]);
        end
        'h21: begin
          seam_cap[t][WEST] = data[2:0] > 6 ? 6 : int'(data[2:0]);
          seam_cap[t][EAST] = data[10:8] > 6 ? 6 : int'(data[10:8]);
        end
        'h22: for (int l = 0; l < LINKS; l++) fanin_cap[t][l] = int'(data[8*l +: 6]);
        'h23: begin
          fanin_cap[t][SOURCE_WEST] = int'(data[5:0]);
          fanin_cap[t][SOURCE_EAST] = int'(data[13:8]);
        end
        'h30: event_clear_cycle[t] = cycle;
        'h31, 'h32, 'h33, 'h34: link_words[t][index - 'h31] = 0;
        'h35: seam_sent[t][WEST] = 0;
        'h36: seam_sent[t][EAST] = 0;
        'h37: seam_capped[t][WEST] = 0;
        'h38: seam_capped[t][EAST] = 0;
        'h39: seam_received[t][WEST] = 0;
        'h3A: seam_received[t][EAST] = 0;
        'h3B: fanin_dropped[t] = 0;
        default: ;
      endcase
    endfunction

    // Apply a completed write and give the expected response. A LINK_MASK write holds from the first cycle of its
    // response.
    function bit [1:0] write(int address, bit [31:0] data, bit [3:0] strobe, int cycle, int response_start = -1);
      int t;
      int index;
      address &= 'hFFFC;
      if (strobe != 4'hF) return SLVERR;
      if (is_tile_address(address, t, index)) begin
        if (broadcast) begin
          for (int i = 0; i < TILES; i++) write_tile(i, index, data, cycle);
        end else begin
          write_tile(t, index, data, cycle);
        end
        return OKAY;
      end
      case (address)
        'h0000, 'h0008, 'h000C: return OKAY;
        'h0004: begin
          broadcast = data[0];
          return OKAY;
        end
        LINK_MASK_ADDRESS: begin
          set_link_mask(data, response_start < 0 ? cycle : response_start);
          return OKAY;
        end
        default: return SLVERR;
      endcase
    endfunction

    // Give the expected read data and response
    function void read(int address, output bit [31:0] data, output bit [1:0] response, output read_kind_t kind,
                       output int tile);
      int index;
      address &= 'hFFFC;
      data = '0;
      response = OKAY;
      kind = READ_EXACT;
      tile = -1;
      if (is_tile_address(address, tile, index)) begin
        data = tile_register(tile, index);
        if (index == 'h30) kind = READ_EVENT_COUNT;
        return;
      end
      case (address)
        'h0000: data = ID_VALUE;
        'h0004: data = {31'd0, broadcast};
        'h0008: kind = READ_FRAME_STATUS;
        'h000C: kind = READ_FRAME_COUNT;
        LINK_MASK_ADDRESS: data = link_mask;
        default: response = SLVERR;
      endcase
    endfunction

    // Take an AXI reset first sampled at an axi_clk edge
    function void axi_reset(int edge_cycle);
      broadcast = 0;
      set_link_mask('0, edge_cycle);
    endfunction

  endclass

endpackage
