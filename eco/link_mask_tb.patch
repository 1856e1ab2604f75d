diff -ruN a/tb/grs_model_pkg.sv b/tb/grs_model_pkg.sv
--- a/tb/grs_model_pkg.sv
+++ b/tb/grs_model_pkg.sv
@@ -22,6 +22,7 @@
   localparam bit [1:0] SLVERR = 2'b10;
 
   localparam bit [31:0] ID_VALUE = 32'h4752_5301;
+  localparam int LINK_MASK_ADDRESS = 'h0010;
 
   typedef bit [39:0] cand_t;
 
@@ -31,8 +32,18 @@
   typedef struct {
     cand_t cand;
     int    event_id;
+    int    link;
   } seam_copy_t;
 
+  // A candidate that a link gave to a tile, or would have given without its mask
+  typedef struct {
+    int    link;
+    int    target;
+    int    source;
+    bit    masked;
+    cand_t cand;
+  } contribution_t;
+
   typedef struct packed {
     bit    west;
     bit    east;
@@ -217,6 +228,19 @@
     bit fill_seen [TILES][SOURCES + 1][64];
     bit last_tie_seen [TILES][SOURCES];
 
+    // Link mask as last written, and the value that it holds from each cycle on
+    bit [31:0] link_mask;
+    int mask_from [$];
+    bit [31:0] mask_value [$];
+    bit [31:0] frame_mask;
+
+    // Mask of each event, and the links whose candidates are in its lists or would be without the mask
+    bit track_links;
+    contribution_t contributions [2][$];
+    bit [31:0] event_mask [int];
+    bit [31:0] link_seen [int];
+    bit [31:0] link_seen_seam [int];
+
     function new(int depth);
       list_depth = depth;
       broadcast = 0;
@@ -232,6 +256,9 @@
       events_finalized = 0;
       deepest_queue = 0;
       record_deliveries = 0;
+      link_mask = '0;
+      frame_mask = '0;
+      track_links = 0;
       reset_tiles();
     endfunction
 
@@ -262,6 +289,8 @@
       end
       clear_slots(0);
       clear_slots(1);
+      contributions[0].delete();
+      contributions[1].delete();
     endfunction
 
     function void clear_slots(int parity);
@@ -331,10 +360,15 @@
       if (word == 0) begin
         for (int t = 0; t < TILES; t++)
           for (int d = 0; d < 2; d++) cap_count[t][d] = 0;
+
+        // Take the mask that the register holds in the cycle before word 0
+        frame_mask = mask_in_cycle(cycle - 1);
+        event_mask[event_serial(event_id)] = frame_mask;
       end
 
       /*verilator unroll_disable*/
-      for (int t = 0; t < TILES; t++) classify(t, event_id, word, valid[4*t +: 4], data[256*t +: 256]);
+      for (int t = 0; t < TILES; t++)
+        classify(t, event_id, word, valid[4*t +: 4], frame_mask[4*t +: 4], data[256*t +: 256]);
       /*verilator unroll_disable*/
       for (int t = 0; t < TILES; t++)
         for (int d = 0; d < 2; d++) release_copy(t, d, event_id, word);
@@ -346,7 +380,7 @@
     endfunction
 
     // Convert and classify one word of one tile
-    function void classify(int t, int event_id, int word, bit [3:0] valid, bit [255:0] data);
+    function void classify(int t, int event_id, int word, bit [3:0] valid, bit [3:0] masked, bit [255:0] data);
       conversion_t converted;
       bit [63:0] cluster;
       int parity;
@@ -358,17 +392,41 @@
         cluster = data[64*l +: 64];
         converted = convert(cluster, offset_table[t][l][et_bin(word_et(cluster))],
                             factor_table[t][l][eta_ring(word_eta(cluster))], west_bound[t], east_bound[t]);
+
+        // A masked word counts nowhere, and is kept only to judge whether its absence shows
+        if (masked[l]) begin
+          if (track_links) begin
+            contribute(event_id, LINKS * t + l, t, l, 1, converted.own);
+            if (converted.west && cap_count[t][WEST] < seam_cap[t][WEST])
+              contribute(event_id, LINKS * t + l, (t + TILES - 1) % TILES, SOURCE_EAST, 1, converted.west_copy);
+            if (converted.east && cap_count[t][EAST] < seam_cap[t][EAST])
+              contribute(event_id, LINKS * t + l, (t + 1) % TILES, SOURCE_WEST, 1, converted.east_copy);
+          end
+          continue;
+        end
+
+        if (track_links) contribute(event_id, LINKS * t + l, t, l, 0, converted.own);
         link_words[t][l]++;
         serial = event_serial(event_id);
         valid_clusters[serial] = valid_clusters[serial] + 1;
         slot_valid[parity][t][word][l] = 1;
         slot_cand[parity][t][word][l] = converted.own;
-        if (converted.west) offer_copy(t, WEST, event_id, word, converted.west_copy);
-        if (converted.east) offer_copy(t, EAST, event_id, word, converted.east_copy);
+        if (converted.west) offer_copy(t, WEST, event_id, word, converted.west_copy, LINKS * t + l);
+        if (converted.east) offer_copy(t, EAST, event_id, word, converted.east_copy, LINKS * t + l);
       end
     endfunction
 
-    function void offer_copy(int t, int direction, int event_id, int word, cand_t cand);
+    function void contribute(int event_id, int link, int target, int source, bit masked, cand_t cand);
+      contribution_t entry;
+      entry.link = link;
+      entry.target = target;
+      entry.source = source;
+      entry.masked = masked;
+      entry.cand = cand;
+      contributions[event_id % 2].push_back(entry);
+    endfunction
+
+    function void offer_copy(int t, int direction, int event_id, int word, cand_t cand, int link);
       seam_copy_t copy;
       int serial;
       serial = event_serial(event_id);
@@ -382,6 +440,7 @@
         cap_reached[serial] = cap_reached[serial] | (1 << (2 * t + direction));
       copy.cand = cand;
       copy.event_id = event_id;
+      copy.link = link;
       queue[t][direction].push_back(copy);
     endfunction
 
@@ -412,6 +471,7 @@
         slot_cand[frame_event % 2][target][slot][source] = copy.cand;
         seam_sent[t][direction]++;
         seam_received[target][source == SOURCE_WEST ? WEST : EAST]++;
+        if (track_links) contribute(frame_event, copy.link, target, source, 0, copy.cand);
         if (record_deliveries)
           deliveries.push_back($sformatf("tile %0d %s event %0d slot %0d %s", t, direction == WEST ? "west" : "east",
                                          frame_event, slot, cand_text(copy.cand)));
@@ -426,11 +486,15 @@
     function void finalize(int event_id);
       int parity;
       int first_cycle;
+      int serial;
       int count [SOURCES];
       cand_t list[$];
       cand_t newcomers[$];
       parity = event_id % 2;
       first_cycle = event_start(event_id) + LIST_START;
+      serial = event_serial(event_id);
+      link_seen[serial] = '0;
+      link_seen_seam[serial] = '0;
       /*verilator unroll_disable*/
       for (int t = 0; t < TILES; t++) begin
         list.delete();
@@ -451,6 +515,7 @@
           fill_seen[t][newcomers.size()][list.size()] = 1;
           merge_slot(list, newcomers, list_depth);
         end
+        if (track_links) judge_links(serial, parity, t, list, count);
         for (int i = 0; i < list_depth; i++) begin
           exp_valid[first_cycle + i][t] = i < list.size();
           exp_first[first_cycle + i][t] = i == 0;
@@ -462,6 +527,48 @@
         exp_entry[first_cycle + i] = i;
       end
       events_finalized++;
+      contributions[parity].delete();
+    endfunction
+
+    // Mark the links of an event that are in a tile's list, or whose masked candidates would have entered it
+    function void judge_links(int serial, int parity, int t, cand_t list[$], int count [SOURCES]);
+      contribution_t entry;
+      bit seen;
+      foreach (contributions[parity][i]) begin
+        entry = contributions[parity][i];
+        if (entry.target != t) continue;
+        seen = 0;
+        if (entry.masked) begin
+          seen = count[entry.source] < fanin_cap[t][entry.source] &&
+                 (list.size() < list_depth || cand_et(entry.cand) > cand_et(list[list_depth - 1]));
+        end else begin
+          foreach (list[j]) if (list[j] == entry.cand) seen = 1;
+        end
+        if (!seen) continue;
+        link_seen[serial][entry.link] = 1;
+        if (entry.source >= LINKS) link_seen_seam[serial][entry.link] = 1;
+      end
+    endfunction
+
+    // Give the mask that the register holds in a cycle
+    function bit [31:0] mask_in_cycle(int cycle);
+      bit [31:0] value;
+      int from;
+      value = '0;
+      from = -1;
+      foreach (mask_from[i]) begin
+        if (mask_from[i] <= cycle && mask_from[i] >= from) begin
+          value = mask_value[i];
+          from = mask_from[i];
+        end
+      end
+      return value;
+    endfunction
+
+    function void set_link_mask(bit [31:0] value, int cycle);
+      link_mask = value;
+      mask_from.push_back(cycle);
+      mask_value.push_back(value);
     endfunction
 
     // Give the expected list outputs of one cycle, which are unknown before the first reset has acted
@@ -584,8 +691,9 @@
       endcase
     endfunction
 
-    // Apply a completed write and give the expected response
-    function bit [1:0] write(int address, bit [31:0] data, bit [3:0] strobe, int cycle);
+    // Apply a completed write and give the expected response. A LINK_MASK write holds from the first cycle of its
+    // response.
+    function bit [1:0] write(int address, bit [31:0] data, bit [3:0] strobe, int cycle, int response_start = -1);
       int t;
       int index;
       address &= 'hFFFC;
@@ -604,6 +712,10 @@
           broadcast = data[0];
           return OKAY;
         end
+        LINK_MASK_ADDRESS: begin
+          set_link_mask(data, response_start < 0 ? cycle : response_start);
+          return OKAY;
+        end
         default: return SLVERR;
       endcase
     endfunction
@@ -627,12 +739,15 @@
         'h0004: data = {31'd0, broadcast};
         'h0008: kind = READ_FRAME_STATUS;
         'h000C: kind = READ_FRAME_COUNT;
+        LINK_MASK_ADDRESS: data = link_mask;
         default: response = SLVERR;
       endcase
     endfunction
 
-    function void axi_reset();
+    // Take an AXI reset first sampled at an axi_clk edge
+    function void axi_reset(int edge_cycle);
       broadcast = 0;
+      set_link_mask('0, edge_cycle);
     endfunction
 
   endclass
diff -ruN a/tb/grs_tb.sv b/tb/grs_tb.sv
--- a/tb/grs_tb.sv
+++ b/tb/grs_tb.sv
@@ -19,7 +19,7 @@
   localparam int PLAN_SEAM_RUN = 5;
 
   typedef enum int {PROFILE_RANDOM, PROFILE_WORKLOAD, PROFILE_QUIET, PROFILE_SLOT0, PROFILE_TAIL, PROFILE_TIES,
-                    PROFILE_PLAN} profile_t;
+                    PROFILE_PLAN, PROFILE_MASK} profile_t;
 
   typedef struct {
     int address;
@@ -36,8 +36,17 @@
     bit aborted;
     int accept_cycle;
     int response_cycle;
+    int response_start;
   } outcome_t;
 
+  // The mask that an event must use, and the links that must show in its lists, masked or not
+  typedef struct {
+    int serial;
+    bit [31:0] mask;
+    bit [31:0] watched;
+    string what;
+  } mask_expect_t;
+
   // Ports
   logic clk;
   logic axi_clk;
@@ -163,6 +172,19 @@
   int axi_low_samples;
   int core_low_run;
   int tile_accesses;
+  int bvalid_rise;
+  bit bvalid_last;
+  int axi_reset_edge;
+
+  // Link mask tests
+  int mask_offer_latency;
+  int mask_response_latency;
+  int mask_read_latency;
+  int isolated_tile;
+  int isolated_link;
+  mask_expect_t mask_expects [$];
+  int mask_offsets [int];
+  int unsigned counter_snapshot [TILES][11];
 
   // Errors
   function automatic void fail(string message);
@@ -284,6 +306,21 @@
         endcase
       end
 
+      // One marker per link and event with an ET above every other word, crossing west or east. Other words stay
+      // inside the sector until the last six, so the markers' copies always fit under the seam caps.
+      PROFILE_MASK: begin
+        valid = chance(valid_percent);
+        et = random_range(16, 12000);
+        phi = (word_index >= WORDS - 6 && t != isolated_tile) ? random_range(0, 255) : phi_inside();
+        if (t == isolated_tile && l == isolated_link) phi = phi_crossing(word_index % 2 == 0 ? WEST : EAST);
+        if (word_index == 2 + 11 * l + t) begin
+          valid = 1'b1;
+          et = 15000 + 37 * (LINKS * t + l) + event_id % 16;
+          if (t != isolated_tile) phi = phi_crossing((l + event_id) % 2 == 0 ? WEST : EAST);
+          if (t == isolated_tile && l == isolated_link) phi = phi_crossing(EAST);
+        end
+      end
+
       PROFILE_PLAN: begin
         index = event_id - traffic_first;
         valid = 1'b0;
@@ -423,6 +460,7 @@
       outcome.data = '0;
       outcome.accept_cycle = 0;
       outcome.response_cycle = 0;
+      outcome.response_start = 0;
       taken = 1'b0;
 
       // address and data
@@ -472,6 +510,12 @@
           if (seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== outcome.response))
             fail("AXI write response changed before it was taken");
           if (s_axi_bvalid === 1'b1) begin
+            // Apply the write when its response first shows, since a LINK_MASK write counts from that cycle
+            if (!seen) begin
+              outcome.response_start = bvalid_rise;
+              if (request.checked)
+                expected = model.write(request.address, request.data, request.strobe, cycle, bvalid_rise);
+            end
             seen = 1'b1;
             outcome.response = s_axi_bresp;
             outcome.response_cycle = cycle;
@@ -485,7 +529,6 @@
           fail($sformatf("AXI write to %04h got no response", request.address));
         end
         if (request.checked && !outcome.aborted) begin
-          expected = model.write(request.address, request.data, request.strobe, cycle);
           if (outcome.response !== expected)
             fail($sformatf("MISMATCH write %04h = %08h strobe %h: response %0d, expected %0d", request.address, request.data,
                            request.strobe, outcome.response, expected));
@@ -517,6 +560,7 @@
       outcome.data = '0;
       outcome.accept_cycle = 0;
       outcome.response_cycle = 0;
+      outcome.response_start = 0;
       taken = 1'b0;
 
       // address
@@ -590,6 +634,13 @@
     if (axi_clk === 1'b0) check_axi();
   end
 
+  // Note the first cycle of each write response
+  always @(negedge clk) begin
+    #0.001;
+    if (s_axi_bvalid === 1'b1 && !bvalid_last) bvalid_rise = cycle;
+    bvalid_last = s_axi_bvalid === 1'b1;
+  end
+
   // Reset pipelines may hold the old state for a cycle or two, so readies are judged a few samples into a reset
   function automatic void check_axi();
     bit address_taken;
@@ -744,10 +795,12 @@
     tile_accesses = 0;
   endtask
 
+  // The first axi_clk edge that samples axi_rst_n low is two cycles after the drive point
   task automatic axi_reset_pulse(int length);
     axi_drive_point();
     axi_rst_n = 1'b0;
-    model.axi_reset();
+    axi_reset_edge = cycle + 2;
+    model.axi_reset(axi_reset_edge);
     repeat (length) axi_drive_point();
     axi_rst_n = 1'b1;
     tile_accesses = 0;
@@ -1124,6 +1177,8 @@
     start_traffic(PROFILE_QUIET, 80);
     wait_list_done(traffic_first + 2);
     stop_traffic();
+
+    test_mask_core_reset();
   endtask
 
   task automatic test_reset_axi();
@@ -1187,6 +1242,8 @@
     reg_check('h0008);
     wait_list_done((cycle - model.frame_base) / WORDS + 1);
     stop_traffic();
+
+    test_mask_axi_reset();
   endtask
 
   task automatic test_slot0();
@@ -1292,6 +1349,7 @@
     ticket = issue_read('h0004);
     ticket = issue_read('h0008);
     ticket = issue_read('h000C);
+    ticket = issue_read(LINK_MASK_ADDRESS);
     /*verilator unroll_disable*/
     for (int t = 0; t < TILES; t++) begin
       for (int a = 0; a < 'h24; a++) ticket = issue_read(tile_address(t, a));
@@ -1324,7 +1382,7 @@
     reg_write('h0008, 32'hFFFF_FFFF);
     reg_write('h000C, 32'hFFFF_FFFF);
     reg_check('h000C);
-    unmapped = '{'h0010, 'h0014, 'h4000, 'h7FFC, 'hA000, 'hFFFC};
+    unmapped = '{'h0014, 'h0018, 'h4000, 'h7FFC, 'hA000, 'hFFFC};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_check(unmapped[i]);
@@ -1388,6 +1446,8 @@
     ticket = issue_read('h000C);
     ticket = issue_read('h0008);
     wait_read(ticket);
+
+    test_link_mask();
   endtask
 
   // Offer a write and a read in one cycle, and expect the write first
@@ -1507,6 +1567,447 @@
     $display("bench: %0d fill levels and full-list ties not met", missing);
   endtask
 
+  // Link mask helpers
+  function automatic int axi_edge_from(int from);
+    int base;
+    base = axi_clk === 1'b1 ? cycle : cycle + 1;
+    return ((from - base) & 1) == 0 ? from : from + 1;
+  endfunction
+
+  // Measure the LINK_MASK latencies from an offer at an axi_clk edge while the slave is idle
+  task automatic measure_mask_access();
+    int ticket;
+    int offer;
+    axi_drive_point();
+    offer = cycle;
+    ticket = issue_write(LINK_MASK_ADDRESS, model.link_mask, 4'hF, 1'b1, 1'b1);
+    wait_write(ticket);
+    mask_offer_latency = write_outcome[ticket].accept_cycle - offer;
+    mask_response_latency = write_outcome[ticket].response_start - offer;
+    axi_drive_point();
+    offer = cycle;
+    ticket = issue_read(LINK_MASK_ADDRESS, 1'b1, 1'b1);
+    wait_read(ticket);
+    mask_read_latency = read_outcome[ticket].accept_cycle - offer;
+    $display("bench: LINK_MASK write taken %0d and answered %0d cycles after its offer, read taken after %0d",
+             mask_offer_latency, mask_response_latency, mask_read_latency);
+  endtask
+
+  // Offer a LINK_MASK write at the axi_clk edge that starts its response nearest a target cycle, never before it
+  task automatic mask_write_at(bit [31:0] value, int target, output int response_start);
+    int ticket;
+    while (cycle + mask_response_latency < target || axi_clk !== 1'b1) @(negedge clk);
+    ticket = issue_write(LINK_MASK_ADDRESS, value, 4'hF, 1'b1, 1'b1);
+    wait_write(ticket);
+    response_start = write_outcome[ticket].response_start;
+  endtask
+
+  function automatic void expect_mask(int serial, bit [31:0] mask, bit [31:0] watched, string what);
+    mask_expect_t entry;
+    entry.serial = serial;
+    entry.mask = mask;
+    entry.watched = watched;
+    entry.what = what;
+    mask_expects.push_back(entry);
+  endfunction
+
+  // Check each noted event once its lists are out
+  function automatic void check_mask_expects();
+    mask_expect_t entry;
+    bit [31:0] seen;
+    foreach (mask_expects[i]) begin
+      entry = mask_expects[i];
+      if (!model.event_mask.exists(entry.serial) || !model.link_seen.exists(entry.serial)) begin
+        fail($sformatf("%s: event %0d was never sorted", entry.what, entry.serial % 1000000));
+        continue;
+      end
+      if (model.event_mask[entry.serial] !== entry.mask)
+        fail($sformatf("%s: model took LINK_MASK %08h for event %0d, expected %08h", entry.what,
+                       model.event_mask[entry.serial], entry.serial % 1000000, entry.mask));
+      seen = model.link_seen[entry.serial];
+      if ((seen & entry.watched) !== entry.watched)
+        fail($sformatf("%s: links %08h of event %0d show in no list, masked or not", entry.what, entry.watched & ~seen,
+                       entry.serial % 1000000));
+    end
+    $display("bench: %0d events checked against the mask that they must use", mask_expects.size());
+    mask_expects.delete();
+  endfunction
+
+  // Aim a LINK_MASK write at an offset from the next word 0, and note the mask of the events on either side
+  task automatic mask_boundary(bit [31:0] value, int offset);
+    bit [31:0] previous;
+    bit [31:0] changed;
+    int event_id;
+    int start;
+    int response_start;
+    int serial;
+    string what;
+    event_id = next_event_after(mask_response_latency - offset + 4);
+    start = model.event_start(event_id);
+    serial = model.event_serial(event_id);
+    previous = model.link_mask;
+    changed = previous ^ value;
+    mask_write_at(value, start + offset, response_start);
+    reg_check(LINK_MASK_ADDRESS);
+    offset = response_start - start;
+    if (!mask_offsets.exists(offset)) mask_offsets[offset] = 0;
+    mask_offsets[offset]++;
+    what = $sformatf("LINK_MASK %08h answered %0d cycles from word 0", value, offset);
+    $display("bench: cycle %0d, %s of event %0d", cycle, what, event_id);
+    if (event_id > 0) expect_mask(serial - 1, previous, changed, what);
+    expect_mask(serial, offset <= -1 ? value : previous, changed, what);
+    expect_mask(serial + 1, value, changed, what);
+
+    // Leave the next event alone, so that the next write is aimed at the one after
+    while (cycle < start + WORDS + 30) @(negedge clk);
+  endtask
+
+  function automatic void report_offsets();
+    string text;
+    text = "";
+    foreach (mask_offsets[offset]) text = {text, $sformatf(" %0d", offset)};
+    $display("bench: LINK_MASK responses met word 0 at offsets%s", text);
+  endfunction
+
+  // Offer LINK_MASK accesses in the first cycle in which the slave is ready after a reset
+  task automatic mask_access_at_ready(int ready, bit with_write, bit [31:0] value, int reset_end, output int response_start);
+    string what;
+    int write_ticket;
+    int read_ticket;
+    what = with_write ? "write and read" : "read";
+    if (cycle > ready) fail($sformatf("first ready cycle %0d already passed", ready));
+    while (cycle < ready) @(negedge clk);
+    if (axi_clk !== 1'b1) fail($sformatf("first ready cycle %0d starts no axi_clk cycle", ready));
+    $display("bench: cycle %0d, LINK_MASK %s offered in the first ready cycle", cycle, what);
+    response_start = -1;
+    write_ticket = 0;
+    if (with_write) write_ticket = issue_write(LINK_MASK_ADDRESS, value, 4'hF, 1'b1, 1'b1);
+    read_ticket = issue_read(LINK_MASK_ADDRESS, 1'b1, 1'b1);
+    if (with_write) begin
+      wait_write(write_ticket);
+      check_first_transfer(write_outcome[write_ticket], reset_end, "LINK_MASK write");
+      response_start = write_outcome[write_ticket].response_start;
+      if (write_outcome[write_ticket].accept_cycle - ready != mask_offer_latency)
+        fail($sformatf("LINK_MASK write offered in the first ready cycle taken after %0d cycles, %0d when idle",
+                       write_outcome[write_ticket].accept_cycle - ready, mask_offer_latency));
+    end
+    wait_read(read_ticket);
+    if (with_write) begin
+      if (read_outcome[read_ticket].accept_cycle < write_outcome[write_ticket].response_cycle)
+        fail("LINK_MASK read offered with a write was taken before the write's response");
+    end else begin
+      check_first_transfer(read_outcome[read_ticket], reset_end, "LINK_MASK read");
+      if (read_outcome[read_ticket].accept_cycle - ready != mask_read_latency)
+        fail($sformatf("LINK_MASK read offered in the first ready cycle taken after %0d cycles, %0d when idle",
+                       read_outcome[read_ticket].accept_cycle - ready, mask_read_latency));
+    end
+  endtask
+
+  // Pulse axi_rst_n so that a given axi_clk edge is the first to sample it low
+  task automatic axi_reset_at(int edge_cycle, int length);
+    while (cycle < edge_cycle - 3) @(negedge clk);
+    axi_reset_pulse(length);
+    if (axi_reset_edge != edge_cycle) fail($sformatf("AXI reset first sampled in cycle %0d, not %0d", axi_reset_edge, edge_cycle));
+  endtask
+
+  // Counters since a snapshot of the model
+  function automatic void snapshot_counters();
+    for (int t = 0; t < TILES; t++)
+      for (int a = 'h31; a < 'h3C; a++) counter_snapshot[t][a - 'h31] = model.tile_register(t, a);
+  endfunction
+
+  function automatic void expect_no_count(int t, int index, string what);
+    int unsigned delta;
+    delta = model.tile_register(t, index) - counter_snapshot[t][index - 'h31];
+    if (delta != 0) fail($sformatf("%s: model counted %0d in tile %0d register %02h", what, delta, t, index));
+  endfunction
+
+  function automatic void expect_count(int t, int index, string what);
+    if (model.tile_register(t, index) == counter_snapshot[t][index - 'h31])
+      fail($sformatf("%s: model counted nothing in tile %0d register %02h", what, t, index));
+  endfunction
+
+  task automatic check_counters(int t);
+    int ticket;
+    for (int a = 'h31; a < 'h3C; a++) ticket = issue_read(tile_address(t, a));
+    wait_read(ticket);
+  endtask
+
+  // Run events under one mask between quiet links
+  task automatic mask_stint(bit [31:0] value, int count, bit [31:0] watched, string what);
+    $display("bench: %s, LINK_MASK %08h", what, value);
+    snapshot_counters();
+    reg_write(LINK_MASK_ADDRESS, value);
+    reg_check(LINK_MASK_ADDRESS);
+    run_events(count);
+    wait_cycles(QUIET_CYCLES);
+    for (int e = traffic_first; e <= traffic_last; e++) expect_mask(model.event_serial(e), value, watched, what);
+  endtask
+
+  task automatic plan_limits(int t, int link_cap, int west_fanin, int east_fanin);
+    int link_caps [4];
+    link_caps = '{link_cap, link_cap, link_cap, link_cap};
+    write_tile_limits(t, PLAN_WEST_BOUND, PLAN_EAST_BOUND, 6, 6, link_caps, west_fanin, east_fanin);
+  endtask
+
+  // Link mask tests without resets
+  task automatic test_link_mask();
+    bit [31:0] pattern;
+    bit [31:0] value;
+    int strobes [4];
+    int link_caps [4];
+    int checked;
+    model.track_links = 1'b1;
+
+    $display("bench: LINK_MASK register");
+    reg_check(LINK_MASK_ADDRESS);
+    reg_write(LINK_MASK_ADDRESS, 32'hA5C3_0F69);
+    reg_check(LINK_MASK_ADDRESS);
+    reg_check(LINK_MASK_ADDRESS + 3);
+    strobes = '{4'h0, 4'h7, 4'hE, 4'h8};
+    foreach (strobes[i]) begin
+      reg_write(LINK_MASK_ADDRESS, 32'h5A3C_F096, 4'(strobes[i]));
+      reg_check(LINK_MASK_ADDRESS);
+    end
+    reg_write('h0004, 32'd1);
+    reg_write(LINK_MASK_ADDRESS + 1, 32'h0000_FFFF);
+    reg_check(LINK_MASK_ADDRESS);
+    reg_write('h0004, 32'd0);
+    reg_check('h0004);
+
+    // Copies of the masked link cross both edges, and the west neighbour refuses every copy that it would get
+    configure_plan_limits();
+    link_caps = '{63, 2, 63, 63};
+    write_tile_limits(2, PLAN_WEST_BOUND, PLAN_EAST_BOUND, 6, 6, link_caps, 63, 63);
+    plan_limits(1, 63, 63, 0);
+    isolated_tile = 2;
+    isolated_link = 1;
+    profile = PROFILE_MASK;
+    valid_percent = 30;
+    mask_stint(32'h0000_0200, 2, 32'h0000_0200, "one link masked");
+    for (int a = 'h35; a < 'h39; a++) expect_no_count(2, a, "one link masked");
+    expect_no_count(2, 'h32, "one link masked");
+    expect_no_count(2, 'h3B, "one link masked");
+    expect_no_count(1, 'h3A, "one link masked");
+    expect_no_count(1, 'h3B, "one link masked");
+    expect_no_count(3, 'h39, "one link masked");
+    for (int e = traffic_first; e <= traffic_last; e++)
+      if (!model.link_seen_seam[model.event_serial(e)][9]) fail($sformatf("event %0d: no masked copy would reach a list", e));
+    for (int t = 1; t < 4; t++) check_counters(t);
+
+    mask_stint(32'h0000_0000, 1, 32'h0000_0200, "link unmasked again");
+    expect_count(2, 'h32, "link unmasked again");
+    expect_count(2, 'h35, "link unmasked again");
+    expect_count(2, 'h36, "link unmasked again");
+    expect_count(2, 'h3B, "link unmasked again");
+    expect_count(1, 'h3A, "link unmasked again");
+    expect_count(1, 'h3B, "link unmasked again");
+    expect_count(3, 'h39, "link unmasked again");
+    for (int t = 1; t < 4; t++) check_counters(t);
+    isolated_tile = -1;
+    isolated_link = -1;
+
+    // Fan-in caps of the masked tile and of its neighbours' seams would refuse most of its newcomers
+    for (int t = 1; t < 4; t++) plan_limits(t, 63, 63, 63);
+    plan_limits(4, 63, 63, 0);
+    plan_limits(5, 1, 63, 63);
+    plan_limits(6, 63, 0, 63);
+    mask_stint(32'h00F0_0000, 2, 32'h00F0_0000, "four links of tile 5 masked");
+    for (int a = 'h31; a < 'h39; a++) expect_no_count(5, a, "four links of tile 5 masked");
+    expect_no_count(5, 'h3B, "four links of tile 5 masked");
+    expect_no_count(4, 'h3A, "four links of tile 5 masked");
+    expect_no_count(4, 'h3B, "four links of tile 5 masked");
+    expect_no_count(6, 'h39, "four links of tile 5 masked");
+    expect_no_count(6, 'h3B, "four links of tile 5 masked");
+    expect_count(5, 'h39, "four links of tile 5 masked");
+    expect_count(5, 'h3A, "four links of tile 5 masked");
+    for (int t = 4; t < 7; t++) check_counters(t);
+
+    for (int t = 4; t < 7; t++) plan_limits(t, 63, 63, 63);
+    mask_stint(32'hFFFF_FFFF, 1, 32'hFFFF_FFFF, "all links masked");
+    for (int t = 0; t < TILES; t++)
+      for (int a = 'h31; a < 'h3C; a++) expect_no_count(t, a, "all links masked");
+    for (int t = 0; t < TILES; t++) check_counters(t);
+    check_mask_expects();
+
+    // Writes whose responses fall around word 0, and two in the middle of an event
+    $display("bench: LINK_MASK writes around event boundaries");
+    pattern = 32'h8000_4201;
+    reg_write(LINK_MASK_ADDRESS, 32'h0000_0000);
+    start_traffic(PROFILE_MASK, 30);
+    measure_mask_access();
+    value = pattern;
+    for (int offset = -3; offset <= 3; offset++) begin
+      mask_boundary(value, offset);
+      value ^= pattern;
+    end
+    mask_boundary(value, 20);
+    value ^= pattern;
+    mask_boundary(value, 20);
+    stop_traffic();
+    check_mask_expects();
+    report_offsets();
+    for (int t = 0; t < TILES; t++) check_counters(t);
+
+    // Count the events in which a masked link would have shown in a list
+    checked = 0;
+    foreach (model.event_mask[serial])
+      if (model.link_seen.exists(serial) && (model.event_mask[serial] & model.link_seen[serial]) != 0 && !bad_event.exists(serial))
+        checked++;
+    $display("FIGURE mask_events_checked %0d", checked);
+  endtask
+
+  // Link mask through core resets alone
+  task automatic test_mask_core_reset();
+    bit [31:0] kept;
+    bit [31:0] second;
+    bit [31:0] third;
+    bit [31:0] pattern;
+    bit [31:0] value;
+    int reset_end;
+    int response_start;
+    int offer;
+    int ticket;
+    int serial;
+    kept = 32'h0301_8044;
+    second = 32'h4010_2208;
+    third = 32'h0C00_0190;
+    pattern = 32'h8000_4201;
+    $display("bench: link mask through core resets");
+    model.track_links = 1'b1;
+    configure_plan_limits();
+    reg_write(LINK_MASK_ADDRESS, kept);
+    start_traffic(PROFILE_MASK, 30);
+    measure_mask_access();
+
+    // Core reset with a mask set, then a read offered in the first ready cycle
+    while ((cycle - model.frame_base) % WORDS != 20) @(negedge clk);
+    $display("bench: cycle %0d, core reset with LINK_MASK %08h", cycle, kept);
+    core_reset_pulse(2, 1);
+    reset_end = cycle;
+    mask_access_at_ready(axi_edge_from(reset_end + 12), 1'b0, '0, reset_end, response_start);
+    serial = model.event_serial(0);
+    expect_mask(serial, kept, kept, "first event after a core reset");
+    expect_mask(serial + 1, kept, kept, "second event after a core reset");
+
+    // Core reset, then a write and a read offered together in the first ready cycle
+    while (cycle < model.event_start(2) + 20) @(negedge clk);
+    $display("bench: cycle %0d, core reset before a new LINK_MASK", cycle);
+    core_reset_pulse(1, 1);
+    reset_end = cycle;
+    mask_access_at_ready(axi_edge_from(reset_end + 12), 1'b1, second, reset_end, response_start);
+    serial = model.event_serial(0);
+    if (response_start > model.event_start(1) - 1) fail("LINK_MASK write after the core reset answered too late for event 1");
+    expect_mask(serial, kept, kept ^ second, "first event after a core reset, before the write");
+    expect_mask(serial + 1, second, kept ^ second, "second event after a core reset, after the write");
+
+    // A write taken just before the slave sees a core reset is answered during the reset, and the first event uses it
+    while (cycle < model.event_start(2) + 20) @(negedge clk);
+    axi_drive_point();
+    offer = cycle;
+    $display("bench: cycle %0d, LINK_MASK write and a one-cycle core reset behind it", cycle);
+    ticket = issue_write(LINK_MASK_ADDRESS, third, 4'hF, 1'b1, 1'b1);
+    while (cycle < offer + mask_offer_latency - 1) @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(1);
+    rst_n = 1'b1;
+    tile_accesses = 0;
+    reset_end = cycle;
+    wait_write(ticket);
+    response_start = write_outcome[ticket].response_start;
+    $display("bench: LINK_MASK write answered %0d cycles after the core reset ended", response_start - reset_end);
+    wait_running();
+    serial = model.event_serial(0);
+    expect_mask(serial, response_start <= reset_end + FRAME_DELAY - 1 ? third : second, second ^ third,
+                "first event after a core reset with a write answered in it");
+
+    // Boundaries in the frame phase that this reset left
+    while (cycle < model.event_start(1) + 30) @(negedge clk);
+    value = third ^ pattern;
+    for (int offset = -2; offset <= 2; offset++) begin
+      mask_boundary(value, offset);
+      value ^= pattern;
+    end
+    stop_traffic();
+    check_mask_expects();
+    report_offsets();
+    for (int t = 0; t < TILES; t += 3) check_counters(t);
+  endtask
+
+  // Pulse axi_rst_n with its first low sample at an offset from the next word 0, then offer LINK_MASK accesses in the
+  // first ready cycle, and note the mask of the events on either side
+  task automatic mask_axi_reset(int offset, int length, bit with_write, bit [31:0] value);
+    bit [31:0] previous;
+    int event_id;
+    int start;
+    int reset_end;
+    int response_start;
+    int serial;
+    string what;
+    event_id = next_event_after(8);
+    start = model.event_start(event_id);
+    serial = model.event_serial(event_id);
+    previous = model.link_mask;
+    what = $sformatf("AXI reset first sampled %0d cycles from word 0", offset);
+    $display("bench: cycle %0d, %s of event %0d, LINK_MASK %08h", cycle, what, event_id, previous);
+    axi_reset_at(start + offset, length);
+    reset_end = cycle;
+    mask_access_at_ready(reset_end + 12, with_write, value, reset_end, response_start);
+    if (with_write && response_start > start + WORDS - 1) fail("LINK_MASK write after the AXI reset answered too late");
+    expect_mask(serial - 1, previous, previous, what);
+    expect_mask(serial, offset >= 0 ? previous : '0, previous, what);
+    expect_mask(serial + 1, with_write ? value : '0, previous | value, what);
+
+    // Set the next mask once the event after the reset has started
+    while (cycle < start + WORDS + 10) @(negedge clk);
+  endtask
+
+  // Link mask through AXI resets alone
+  task automatic test_mask_axi_reset();
+    int reset_end;
+    int ready;
+    int seen_edge;
+    int ticket;
+    $display("bench: link mask through AXI resets");
+    model.track_links = 1'b1;
+    configure_plan_limits();
+    reg_write(LINK_MASK_ADDRESS, 32'h1200_0C81);
+    start_traffic(PROFILE_MASK, 30);
+    measure_mask_access();
+
+    // Word 0 on an axi_clk edge
+    mask_axi_reset(0, 1, 1'b0, '0);
+    reg_write(LINK_MASK_ADDRESS, 32'h0048_2110);
+    wait_cycles(WORDS);
+    mask_axi_reset(-2, 3, 1'b1, 32'h2005_0402);
+    wait_cycles(WORDS);
+
+    // Move word 0 off the axi_clk edges with a core reset. A write offered once the slave has seen the reset must
+    // wait for the first ready edge, whose readies it meets in the cycle after.
+    $display("bench: cycle %0d, core reset with LINK_MASK %08h", cycle, model.link_mask);
+    core_reset_pulse(1, 1);
+    reset_end = cycle;
+    ready = axi_edge_from(reset_end + 12);
+    seen_edge = axi_edge_from(reset_end + 2);
+    while (cycle <= seen_edge) @(negedge clk);
+    ticket = issue_write(LINK_MASK_ADDRESS, model.link_mask, 4'hF, 1'b1, 1'b1);
+    wait_write(ticket);
+    if (write_outcome[ticket].accept_cycle != ready + 1)
+      fail($sformatf("LINK_MASK write offered in cycle %0d of a core reset taken at edge %0d, first ready edge %0d",
+                     seen_edge + 1, write_outcome[ticket].accept_cycle + 1, ready));
+    expect_mask(model.event_serial(0), model.link_mask, model.link_mask, "first event after a core reset");
+    while (cycle < model.event_start(1) + 10) @(negedge clk);
+
+    // Word 0 between axi_clk edges
+    mask_axi_reset(-1, 1, 1'b0, '0);
+    reg_write(LINK_MASK_ADDRESS, 32'h0830_1024);
+    wait_cycles(WORDS);
+    mask_axi_reset(1, 2, 1'b1, 32'h4102_8018);
+    stop_traffic();
+    check_mask_expects();
+    for (int t = 0; t < TILES; t += 2) check_counters(t);
+  endtask
+
   // Run
   initial begin
     cycle = 0;
@@ -1536,6 +2037,14 @@
     axi_low_samples = 0;
     core_low_run = 0;
     tile_accesses = 0;
+    bvalid_rise = 0;
+    bvalid_last = 1'b0;
+    axi_reset_edge = 0;
+    mask_offer_latency = 0;
+    mask_response_latency = 0;
+    mask_read_latency = 0;
+    isolated_tile = -1;
+    isolated_link = -1;
     for (int i = 0; i < 8; i++) trk_history[i] = '0;
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
