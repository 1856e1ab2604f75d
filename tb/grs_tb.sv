// Rila-GRS top-level testbench

`timescale 1ns / 1ps

module grs_tb;

  import grs_model_pkg::*;

  localparam int LIST_DEPTH = grs_pkg::LIST_DEPTH;
  localparam int AXI_LIMIT = 400;
  localparam int FIRST_TRANSFER_AXI_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_REPORTS = 40;
  localparam int QUIET_CYCLES = 120;
  localparam int PLAN_EVENTS = 48;
  localparam int PLAN_WEST_BOUND = 64;
  localparam int PLAN_EAST_BOUND = 191;
  localparam int PLAN_HALF_WIDTH = 40;
  localparam int PLAN_SEAM_RUN = 5;

  typedef enum int {PROFILE_RANDOM, PROFILE_WORKLOAD, PROFILE_QUIET, PROFILE_SLOT0, PROFILE_TAIL, PROFILE_TIES,
                    PROFILE_PLAN, PROFILE_MASK} profile_t;

  typedef struct {
    int address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit immediate;
    bit hold_data;
    bit checked;
  } access_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0] response;
    bit aborted;
    int accept_cycle;
    int response_cycle;
    int response_start;
  } outcome_t;

  // The mask that an event must use, and the links that must show in its lists, masked or not
  typedef struct {
    int serial;
    bit [31:0] mask;
    bit [31:0] watched;
    string what;
  } mask_expect_t;

  // One write of an order case, with the edges at which it was offered, taken, answered and its response taken
  typedef struct {
    int address;
    bit [31:0] data;
    int offer;
    int take;
    int rise;
    int answer;
    bit [1:0] response;
    bit [1:0] expected;
  } order_write_t;

  // Ports
  logic clk;
  logic axi_clk;
  logic scan_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [2047:0] cal_data;
  logic [31:0] cal_valid;
  logic [2047:0] trk_in;
  wire [2047:0] trk_out;
  wire [319:0] list_data;
  wire [7:0] list_valid;
  wire [7:0] list_first;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  grs_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cal_data(cal_data),
    .cal_valid(cal_valid),
    .trk_in(trk_in),
    .trk_out(trk_out),
    .list_data(list_data),
    .list_valid(list_valid),
    .list_first(list_first),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  real period_ns;
  grs_model model;
  string test_name;
  int seed;
  int cycle;
  int errors;
  int reports;

  // Traffic control
  profile_t profile;
  int valid_percent;
  bit traffic_always;
  int traffic_first;
  int traffic_last;
  bit source_framing;
  int source_base;

  // Planned words, by event of the traffic, tile, word and link
  bit plan_valid [PLAN_EVENTS][TILES][WORDS][LINKS];
  int plan_et [PLAN_EVENTS][TILES][WORDS][LINKS];
  int plan_phi [PLAN_EVENTS][TILES][WORDS][LINKS];
  int plan_events;

  // Measurements
  bit [2047:0] trk_history [8];
  int track_delay_seen;
  int last_word53;
  int event_latency_max;
  int list_firsts_seen;
  bit bad_event [int];

  // AXI master state
  access_t write_queue [$];
  access_t read_queue [$];
  outcome_t write_outcome [int];
  outcome_t read_outcome [int];
  int writes_issued;
  int writes_done;
  int reads_issued;
  int reads_done;
  event write_requested;
  event read_requested;
  event write_finished;
  event read_finished;
  bit write_data_release;
  bit write_pending;
  bit read_pending;
  bit write_open;
  bit read_open;
  bit response_backpressure;
  int axi_low_samples;
  int core_low_run;
  int tile_accesses;
  int bvalid_rise;
  bit bvalid_last;
  int rvalid_rise;
  bit rvalid_last;
  int axi_reset_edge;

  // AXI order tests
  int order_checks;
  int order_cases;

  // Link mask tests
  int mask_offer_latency;
  int mask_response_latency;
  int mask_read_latency;
  int isolated_tile;
  int isolated_link;
  mask_expect_t mask_expects [$];
  int mask_offsets [int];
  int unsigned counter_snapshot [TILES][11];

  // Errors
  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
    reports++;
  endfunction

  function automatic int tile_address(int t, int index);
    return 'h8000 + 'h400 * t + 4 * index;
  endfunction

  // Make clk, and axi_clk rising on every second rising edge of clk
  initial begin
    real low_ns;
    period_ns = 0.94118;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = period_ns / 2.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns - low_ns);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // Take each cycle's inputs into the model
  always @(posedge clk) begin
    model.step(cycle, rst_n, cal_valid, cal_data);
    trk_history[cycle % 8] = trk_in;
    if (rst_n !== 1'b1) core_low_run++;
    else core_low_run = 0;
    if (!model.running) last_word53 = -1;
    else if (cycle >= model.frame_base && (cycle - model.frame_base) % WORDS == WORDS - 1) last_word53 = cycle;
    if (cycle % 512 == 0) model.prune(cycle - 64);
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end
    cycle = cycle + 1;
  end

  // Stimulus
  function automatic int random_range(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit traffic_on(int event_id);
    return traffic_always || (event_id >= traffic_first && event_id <= traffic_last);
  endfunction

  function automatic void generate_word(int t, int l, int event_id, int word_index, output bit valid, output bit [63:0] word);
    int et;
    int eta;
    int phi;
    int pattern;
    int index;
    valid = 1'b1;
    eta = random_range(-512, 511);
    phi = random_range(0, 255);
    case (profile)
      PROFILE_WORKLOAD: begin
        et = random_range(0, 20000);
      end

      // ET bins 4 to 11 and rings 0 to 11 only
      PROFILE_QUIET: begin
        valid = word_index == 0 || chance(valid_percent);
        et = random_range(16, 4095);
        eta = random_range(-383, 383);
      end

      // Highest ET on link 0 in word 0, crossing east, west or both
      PROFILE_SLOT0: begin
        valid = chance(valid_percent);
        et = random_range(16, 15000);
        if (word_index == 0 && l == 0) begin
          pattern = event_id % 4;
          valid = 1'b1;
          et = (pattern == 3) ? 16383 : 16000 + 40 * ((3 * t + event_id) % 8);
          phi = (pattern == 1) ? 200 : (pattern == 2) ? 40 : 128;
        end
      end

      // Copies both ways from every link in the first and last words
      PROFILE_TAIL: begin
        pattern = event_id % 3;
        if (word_index >= WORDS - 2 || (pattern == 1 && word_index < 2) || (pattern == 2 && (word_index < 4 || word_index >= WORDS - 4))) begin
          et = ((event_id / 3) % 2 == 1) ? 1000 : random_range(256, 4095);
          phi = random_range(92, 163);
        end else begin
          valid = chance(valid_percent);
          et = random_range(16, 255);
          phi = random_range(64, 191);
        end
      end

      PROFILE_TIES: begin
        case (random_range(0, 7))
          0, 1: et = 300;
          2, 3: et = 1000;
          4: et = 16383;
          5: et = 20000;
          6: et = 65535;
          default: et = random_range(0, 1200);
        endcase
      end

      // One marker per link and event with an ET above every other word, crossing west or east. Other words stay
      // inside the sector until the last six, so the markers' copies always fit under the seam caps.
      PROFILE_MASK: begin
        valid = chance(valid_percent);
        et = random_range(16, 12000);
        phi = (word_index >= WORDS - 6 && t != isolated_tile) ? random_range(0, 255) : phi_inside();
        if (t == isolated_tile && l == isolated_link) phi = phi_crossing(word_index % 2 == 0 ? WEST : EAST);
        if (word_index == 2 + 11 * l + t) begin
          valid = 1'b1;
          et = 15000 + 37 * (LINKS * t + l) + event_id % 16;
          if (t != isolated_tile) phi = phi_crossing((l + event_id) % 2 == 0 ? WEST : EAST);
          if (t == isolated_tile && l == isolated_link) phi = phi_crossing(EAST);
        end
      end

      PROFILE_PLAN: begin
        index = event_id - traffic_first;
        valid = 1'b0;
        et = random_range(0, 65535);
        if (index >= 0 && index < plan_events) begin
          valid = plan_valid[index][t][word_index][l];
          et = plan_et[index][t][word_index][l];
          phi = plan_phi[index][t][word_index][l];
        end
      end

      default: begin
        valid = chance(valid_percent);
        case (random_range(0, 9))
          0, 1, 2, 3: et = random_range(0, 255);
          4, 5, 6: et = random_range(0, 16383);
          7: et = random_range(16383, 65535);
          default: et = 1000 * random_range(1, 3);
        endcase
      end
    endcase
    word = make_word(et, eta, 256 * t + phi, random_range(0, 15), 23'($urandom()));
  endfunction

  // Drive the links and the track bus for the current cycle
  always @(negedge clk) begin
    bit framed;
    bit valid;
    bit [63:0] word;
    int event_id;
    int word_index;
    for (int i = 0; i < 64; i++) trk_in[32*i +: 32] = $urandom();
    framed = 1'b0;
    event_id = 0;
    word_index = 0;
    if (source_framing && cycle >= source_base) begin
      framed = 1'b1;
      event_id = (cycle - source_base) / WORDS;
      word_index = (cycle - source_base) % WORDS;
    end else if (!source_framing && model.running && cycle >= model.frame_base) begin
      framed = 1'b1;
      event_id = (cycle - model.frame_base) / WORDS;
      word_index = (cycle - model.frame_base) % WORDS;
    end
    /*verilator unroll_disable*/
    for (int link = 0; link < TILES * LINKS; link++) begin
      if (framed && traffic_on(event_id)) begin
        generate_word(link / LINKS, link % LINKS, event_id, word_index, valid, word);
      end else begin
        // Words outside traffic carry data, and outside a frame they are marked valid as well
        valid = !framed && chance(50);
        word = {$urandom(), $urandom()};
      end
      cal_valid[link] = valid;
      cal_data[64*link +: 64] = word;
    end
  end

  // Compare the lists and the track bus with the model
  always @(negedge clk) begin
    #0.001;
    check_outputs();
  end

  function automatic void check_outputs();
    bit known;
    bit valid;
    bit first;
    cand_t data;
    int serial;
    int entry;
    int delay;
    for (int t = 0; t < TILES; t++) begin
      model.expected(cycle, t, known, valid, first, data, serial, entry);
      if (!known) continue;
      if (list_valid[t] !== valid || list_first[t] !== first || list_data[40*t +: 40] !== data) begin
        if (serial >= 0) begin
          bad_event[serial] = 1'b1;
          fail($sformatf("MISMATCH tile %0d event %0d entry %0d: expected valid %0b first %0b %s, actual valid %0b first %0b %s",
                         t, serial % 1000000, entry, valid, first, cand_text(data), list_valid[t], list_first[t],
                         cand_text(list_data[40*t +: 40])));
        end else begin
          fail($sformatf("MISMATCH tile %0d outside a list: expected all zero, actual valid %0b first %0b %s", t,
                         list_valid[t], list_first[t], cand_text(list_data[40*t +: 40])));
        end
      end
      if (list_first[t] === 1'b1 && last_word53 >= 0) begin
        list_firsts_seen++;
        if (cycle - last_word53 > event_latency_max) event_latency_max = cycle - last_word53;
      end
    end

    if (cycle >= 8) begin
      for (int t = 0; t < TILES; t++) begin
        if (trk_out[256*t +: 256] === trk_history[(cycle - 2) % 8][256*t +: 256]) begin
          delay = 2;
        end else begin
          delay = -1;
          for (int d = 1; d < 7; d++)
            if (trk_out[256*t +: 256] === trk_history[(cycle - d) % 8][256*t +: 256]) delay = d;
          fail($sformatf("MISMATCH track bus tile %0d: trk_out is trk_in delayed by %0d cycles, not 2", t, delay));
        end
        if (delay > track_delay_seen || delay < 0) track_delay_seen = delay;
      end
    end
  endfunction

  // Drive AXI signals just after an axi_clk edge and sample them just before the next one
  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
    #0.002;
  endtask

  task automatic axi_first_sample(bit immediate);
    if (immediate && axi_clk === 1'b0) #0.002;
    else axi_sample_point();
  endtask

  // Write channel server
  initial begin
    access_t request;
    outcome_t outcome;
    bit [1:0] expected;
    bit taken;
    bit seen;
    int delay;
    int waited;
    forever begin
      while (write_queue.size() == 0) @(write_requested);
      request = write_queue.pop_front();
      outcome.aborted = 1'b0;
      outcome.response = 2'b11;
      outcome.data = '0;
      outcome.accept_cycle = 0;
      outcome.response_cycle = 0;
      outcome.response_start = 0;
      taken = 1'b0;

      // address and data
      if (!request.immediate) axi_drive_point();
      s_axi_awaddr = 16'(request.address);
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = !request.hold_data;
      axi_first_sample(request.immediate);
      for (waited = 0; waited < AXI_LIMIT; waited++) begin
        if (axi_rst_n !== 1'b1) break;
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_wvalid) begin
          taken = 1'b1;
          break;
        end
        if (!s_axi_wvalid && write_data_release) begin
          axi_drive_point();
          s_axi_wvalid = 1'b1;
        end
        axi_sample_point();
      end
      if (taken) begin
        write_pending = 1'b1;
        write_open = 1'b1;
        outcome.accept_cycle = cycle;
        if (request.address >= 'h8000) tile_accesses++;
      end else begin
        outcome.aborted = 1'b1;
        if (axi_rst_n === 1'b1) fail($sformatf("AXI write to %04h not taken", request.address));
      end
      axi_drive_point();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;

      // response, held back for a few cycles when asked
      if (taken) begin
        delay = response_backpressure ? random_range(0, 3) : 0;
        seen = 1'b0;
        for (waited = 0; waited <= AXI_LIMIT; waited++) begin
          if (waited >= delay) s_axi_bready = 1'b1;
          axi_sample_point();
          if (axi_rst_n !== 1'b1) begin
            outcome.aborted = 1'b1;
            break;
          end
          if (seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== outcome.response))
            fail("AXI write response changed before it was taken");
          if (s_axi_bvalid === 1'b1) begin
            // Apply the write when its response first shows, since a LINK_MASK write counts from that cycle
            if (!seen) begin
              outcome.response_start = bvalid_rise;
              if (request.checked)
                expected = model.write(request.address, request.data, request.strobe, cycle, bvalid_rise);
            end
            seen = 1'b1;
            outcome.response = s_axi_bresp;
            outcome.response_cycle = cycle;
            if (s_axi_bready) break;
          end
          axi_drive_point();
        end
        write_open = 1'b0;
        if (waited > AXI_LIMIT) begin
          outcome.aborted = 1'b1;
          fail($sformatf("AXI write to %04h got no response", request.address));
        end
        if (request.checked && !outcome.aborted) begin
          if (outcome.response !== expected)
            fail($sformatf("MISMATCH write %04h = %08h strobe %h: response %0d, expected %0d", request.address, request.data,
                           request.strobe, outcome.response, expected));
        end
        axi_drive_point();
        s_axi_bready = 1'b0;
        write_pending = 1'b0;
      end
      if (request.checked && outcome.aborted) fail($sformatf("AXI write to %04h aborted", request.address));
      writes_done++;
      write_outcome[writes_done] = outcome;
      ->write_finished;
    end
  end

  // Read channel server
  initial begin
    access_t request;
    outcome_t outcome;
    bit taken;
    bit seen;
    int delay;
    int waited;
    forever begin
      while (read_queue.size() == 0) @(read_requested);
      request = read_queue.pop_front();
      outcome.aborted = 1'b0;
      outcome.response = 2'b11;
      outcome.data = '0;
      outcome.accept_cycle = 0;
      outcome.response_cycle = 0;
      outcome.response_start = 0;
      taken = 1'b0;

      // address
      if (!request.immediate) axi_drive_point();
      s_axi_araddr = 16'(request.address);
      s_axi_arvalid = 1'b1;
      axi_first_sample(request.immediate);
      for (waited = 0; waited < AXI_LIMIT; waited++) begin
        if (axi_rst_n !== 1'b1) break;
        if (s_axi_arready === 1'b1) begin
          taken = 1'b1;
          break;
        end
        axi_sample_point();
      end
      if (taken) begin
        read_pending = 1'b1;
        read_open = 1'b1;
        outcome.accept_cycle = cycle;
        if (request.address >= 'h8000) tile_accesses++;
      end else begin
        outcome.aborted = 1'b1;
        if (axi_rst_n === 1'b1) fail($sformatf("AXI read of %04h not taken", request.address));
      end
      axi_drive_point();
      s_axi_arvalid = 1'b0;

      // data, held back for a few cycles when asked
      if (taken) begin
        delay = response_backpressure ? random_range(0, 3) : 0;
        seen = 1'b0;
        for (waited = 0; waited <= AXI_LIMIT; waited++) begin
          if (waited >= delay) s_axi_rready = 1'b1;
          axi_sample_point();
          if (axi_rst_n !== 1'b1) begin
            outcome.aborted = 1'b1;
            break;
          end
          if (seen && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== outcome.response || s_axi_rdata !== outcome.data))
            fail("AXI read response changed before it was taken");
          if (s_axi_rvalid === 1'b1) begin
            seen = 1'b1;
            outcome.response = s_axi_rresp;
            outcome.data = s_axi_rdata;
            outcome.response_cycle = cycle;
            if (s_axi_rready) break;
          end
          axi_drive_point();
        end
        read_open = 1'b0;
        if (waited > AXI_LIMIT) begin
          outcome.aborted = 1'b1;
          fail($sformatf("AXI read of %04h got no response", request.address));
        end
        if (request.checked && !outcome.aborted)
          check_read(request.address, outcome.data, outcome.response, outcome.accept_cycle, outcome.response_cycle);
        axi_drive_point();
        s_axi_rready = 1'b0;
        read_pending = 1'b0;
      end
      if (request.checked && outcome.aborted) fail($sformatf("AXI read of %04h aborted", request.address));
      reads_done++;
      read_outcome[reads_done] = outcome;
      ->read_finished;
    end
  end

  // Protocol checks at every sample point
  always @(negedge clk) begin
    #0.001;
    if (axi_clk === 1'b0) check_axi();
  end

  // Note the first cycle of each write and read response
  always @(negedge clk) begin
    #0.001;
    if (s_axi_bvalid === 1'b1 && !bvalid_last) bvalid_rise = cycle;
    bvalid_last = s_axi_bvalid === 1'b1;
    if (s_axi_rvalid === 1'b1 && !rvalid_last) rvalid_rise = cycle;
    rvalid_last = s_axi_rvalid === 1'b1;
  end

  // Reset pipelines may hold the old state for a cycle or two, so readies are judged a few samples into a reset
  function automatic void check_axi();
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    if (axi_rst_n !== 1'b1) begin
      axi_low_samples++;
      if (axi_low_samples >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI slave is ready or answering during the AXI reset");
      return;
    end
    axi_low_samples = 0;
    if (core_low_run >= 8 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI slave is ready during the core reset");
    address_taken = s_axi_awvalid && s_axi_awready;
    data_taken = s_axi_wvalid && s_axi_wready;
    read_taken = s_axi_arvalid && s_axi_arready;
    write_answered = s_axi_bvalid && s_axi_bready;
    read_answered = s_axi_rvalid && s_axi_rready;
    if (address_taken != data_taken) fail("AXI write address and data were taken in different cycles");
    if (address_taken && read_taken) fail("AXI read and write taken in the same cycle");
    if ((address_taken || read_taken) && ((write_open && !write_answered) || (read_open && !read_answered)))
      fail("AXI request taken while a response was outstanding");
    if (s_axi_bvalid && !write_pending) fail("AXI write response without a write");
    if (s_axi_rvalid && !read_pending) fail("AXI read response without a read");
  endfunction

  // Requests to the servers
  function automatic int issue_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit checked = 1'b1,
                                     bit immediate = 1'b0, bit hold_data = 1'b0);
    access_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.immediate = immediate;
    request.hold_data = hold_data;
    request.checked = checked;
    write_queue.push_back(request);
    ->write_requested;
    writes_issued++;
    return writes_issued;
  endfunction

  function automatic int issue_read(int address, bit checked = 1'b1, bit immediate = 1'b0);
    access_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.immediate = immediate;
    request.hold_data = 1'b0;
    request.checked = checked;
    read_queue.push_back(request);
    ->read_requested;
    reads_issued++;
    return reads_issued;
  endfunction

  task automatic wait_write(int ticket);
    while (writes_done < ticket) @(write_finished);
  endtask

  task automatic wait_read(int ticket);
    while (reads_done < ticket) @(read_finished);
  endtask

  // Checked register accesses
  task automatic reg_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    wait_write(issue_write(address, data, strobe));
  endtask

  task automatic reg_check(int address);
    wait_read(issue_read(address));
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int ticket;
    ticket = issue_read(address);
    wait_read(ticket);
    data = read_outcome[ticket].data;
  endtask

  function automatic void check_read(int address, bit [31:0] data, bit [1:0] response, int from_cycle, int to_cycle);
    bit [31:0] expected;
    bit [1:0] expected_response;
    read_kind_t kind;
    int t;
    int low;
    int high;
    model.read(address, expected, expected_response, kind, t);
    if (response !== expected_response) begin
      fail($sformatf("MISMATCH read %04h: response %0d, expected %0d", address, response, expected_response));
      return;
    end
    case (kind)
      READ_FRAME_STATUS: begin
        if (data[31:9] != 0 || data[7:6] != 0 || data[8] !== 1'b1 || data[5:0] >= WORDS)
          fail($sformatf("MISMATCH read FRAME_STATUS: %08h", data));
      end
      READ_FRAME_COUNT: begin
        low = model.frames_started(from_cycle - 12);
        high = model.frames_started(to_cycle + 12);
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("MISMATCH read FRAME_COUNT: %0d, expected %0d to %0d", data, low, high));
      end
      READ_EVENT_COUNT: begin
        low = model.event_count(t, from_cycle - 24);
        high = model.event_count(t, to_cycle + 4) + 1;
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("MISMATCH read tile %0d EVENT_COUNT: %0d, expected %0d to %0d", t, data, low, high));
      end
      default: begin
        if (data !== expected)
          fail($sformatf("MISMATCH read %04h: %08h, expected %08h", address, data, expected));
      end
    endcase
  endfunction

  // Check the first transfer after a reset ends
  function automatic void check_first_transfer(outcome_t outcome, int reset_end, string what);
    if (outcome.aborted) begin
      fail($sformatf("%s after the reset was not done", what));
      return;
    end
    $display("bench: first %s after the reset taken %0d core cycles after it ended", what, outcome.accept_cycle - reset_end);
    if (outcome.accept_cycle - reset_end > 2 * FIRST_TRANSFER_AXI_CYCLES + 1)
      fail($sformatf("%s after the reset taken %0d cycles after it ended", what, outcome.accept_cycle - reset_end));
  endfunction

  // Resets
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    axi_drive_point();
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Hold rst_n low from a cycle that an axi_clk edge starts (phase 1) or not (phase 0)
  task automatic core_reset_pulse(int length, int phase);
    do @(negedge clk); while (axi_clk !== 1'(phase));
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    tile_accesses = 0;
  endtask

  // The first axi_clk edge that samples axi_rst_n low is two cycles after the drive point
  task automatic axi_reset_pulse(int length);
    axi_drive_point();
    axi_rst_n = 1'b0;
    axi_reset_edge = cycle + 2;
    model.axi_reset(axi_reset_edge);
    repeat (length) axi_drive_point();
    axi_rst_n = 1'b1;
    tile_accesses = 0;
  endtask

  // Traffic in whole events
  task automatic wait_running();
    while (!model.running || cycle < model.frame_base) @(negedge clk);
  endtask

  function automatic int next_event_after(int margin);
    int event_id;
    event_id = (cycle + margin - model.frame_base + WORDS - 1) / WORDS;
    return event_id < 0 ? 0 : event_id;
  endfunction

  task automatic wait_list_done(int event_id);
    wait_running();
    while (cycle < model.event_start(event_id) + LIST_START + LIST_DEPTH + 2) @(negedge clk);
  endtask

  task automatic run_events(int count);
    wait_running();
    traffic_first = next_event_after(24);
    traffic_last = traffic_first + count - 1;
    $display("bench: cycle %0d, events %0d to %0d of traffic", cycle, traffic_first, traffic_last);
    wait_list_done(traffic_last);
  endtask

  // Traffic that runs on through core resets
  task automatic start_traffic(profile_t kind, int percent);
    profile = kind;
    valid_percent = percent;
    wait_running();
    traffic_first = next_event_after(24);
    traffic_last = 1 << 30;
    while (cycle < model.event_start(traffic_first)) @(negedge clk);
    traffic_always = 1'b1;
  endtask

  task automatic stop_traffic();
    wait_running();
    traffic_always = 1'b0;
    traffic_first = 0;
    traffic_last = (cycle - model.frame_base) / WORDS;
    wait_list_done(traffic_last);
  endtask

  // Configuration
  task automatic write_tables(bit [7:0] offset [LINKS][16], bit [7:0] factor [LINKS][16]);
    int ticket;
    ticket = issue_write('h0004, 32'd1);
    /*verilator unroll_disable*/
    for (int c = 0; c < LINKS; c++)
      for (int w = 0; w < 4; w++) begin
        ticket = issue_write(tile_address(0, 8*c + w), {offset[c][4*w + 3], offset[c][4*w + 2], offset[c][4*w + 1], offset[c][4*w]});
        ticket = issue_write(tile_address(0, 8*c + 4 + w), {factor[c][4*w + 3], factor[c][4*w + 2], factor[c][4*w + 1], factor[c][4*w]});
      end
    ticket = issue_write('h0004, 32'd0);
    wait_write(ticket);
  endtask

  task automatic write_tile_limits(int t, int west_bound, int east_bound, int west_cap, int east_cap, int link_caps [4],
                                   int west_fanin, int east_fanin);
    int ticket;
    ticket = issue_write(tile_address(t, 'h20), 32'(west_bound) | (32'(east_bound) << 8));
    ticket = issue_write(tile_address(t, 'h21), 32'(west_cap) | (32'(east_cap) << 8));
    ticket = issue_write(tile_address(t, 'h22), {2'd0, 6'(link_caps[3]), 2'd0, 6'(link_caps[2]), 2'd0, 6'(link_caps[1]), 2'd0,
                                                 6'(link_caps[0])});
    ticket = issue_write(tile_address(t, 'h23), 32'(west_fanin) | (32'(east_fanin) << 8));
    wait_write(ticket);
  endtask

  task automatic configure_step_tables(int threshold, int width);
    bit [7:0] offset [LINKS][16];
    bit [7:0] factor [LINKS][16];
    for (int c = 0; c < LINKS; c++)
      for (int i = 0; i < 16; i++) begin
        offset[c][i] = i >= threshold ? 8'(width) : 8'd0;
        factor[c][i] = 8'd64;
      end
    write_tables(offset, factor);
  endtask

  task automatic configure_random_tables(int offset_low, int offset_high, int factor_low, int factor_high);
    bit [7:0] offset [LINKS][16];
    bit [7:0] factor [LINKS][16];
    for (int c = 0; c < LINKS; c++)
      for (int i = 0; i < 16; i++) begin
        offset[c][i] = 8'(random_range(offset_low, offset_high));
        factor[c][i] = 8'(random_range(factor_low, factor_high));
      end
    write_tables(offset, factor);
  endtask

  // Tables for the quiet profile leave bins 0 to 3 and 12 to 15 and rings 12 to 15 unused
  task automatic configure_quiet();
    bit [7:0] offset [LINKS][16];
    bit [7:0] factor [LINKS][16];
    int link_caps [4];
    for (int c = 0; c < LINKS; c++)
      for (int i = 0; i < 16; i++) begin
        offset[c][i] = (i >= 4 && i < 12) ? 8'(random_range(20, 120)) : 8'(random_range(0, 255));
        factor[c][i] = 8'(random_range(32, 96));
      end
    write_tables(offset, factor);
    link_caps = '{63, 63, 63, 63};
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      write_tile_limits(t, random_range(0, 40), random_range(215, 255), 6, 6, link_caps, 63, 63);
  endtask

  // Table words that the quiet profile never reads
  function automatic int free_table_address(int t, int choice);
    int converter;
    converter = choice % LINKS;
    case ((choice / LINKS) % 3)
      0: return tile_address(t % TILES, 8 * converter);
      1: return tile_address(t % TILES, 8 * converter + 3);
      default: return tile_address(t % TILES, 8 * converter + 7);
    endcase
  endfunction

  // Planned traffic
  function automatic void clear_plan();
    /*verilator unroll_disable*/
    for (int e = 0; e < PLAN_EVENTS; e++)
      for (int t = 0; t < TILES; t++)
        for (int k = 0; k < WORDS; k++)
          for (int l = 0; l < LINKS; l++) plan_valid[e][t][k][l] = 1'b0;
    plan_events = 0;
  endfunction

  function automatic void plan_word(int index, int t, int word_index, int l, int et, int phi);
    if (index >= PLAN_EVENTS || word_index >= WORDS) begin
      fail($sformatf("planned word %0d of event %0d is outside the plan", word_index, index));
      return;
    end
    if (plan_valid[index][t][word_index][l])
      fail($sformatf("planned word %0d link %0d of event %0d twice", word_index, l, index));
    plan_valid[index][t][word_index][l] = 1'b1;
    plan_et[index][t][word_index][l] = et;
    plan_phi[index][t][word_index][l] = phi;
    if (index >= plan_events) plan_events = index + 1;
  endfunction

  // Local phi under the planned bounds and half-width, inside the sector or crossing one edge
  function automatic int phi_inside();
    return random_range(PLAN_WEST_BOUND + PLAN_HALF_WIDTH, PLAN_EAST_BOUND - PLAN_HALF_WIDTH);
  endfunction

  function automatic int phi_crossing(int direction);
    if (direction == WEST) return random_range(0, PLAN_WEST_BOUND + PLAN_HALF_WIDTH - 1);
    return random_range(PLAN_EAST_BOUND - PLAN_HALF_WIDTH + 1, 255);
  endfunction

  task automatic configure_plan_limits();
    int link_caps [4];
    configure_step_tables(0, PLAN_HALF_WIDTH);
    link_caps = '{63, 63, 63, 63};
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) write_tile_limits(t, PLAN_WEST_BOUND, PLAN_EAST_BOUND, 6, 6, link_caps, 63, 63);
  endtask

  // Give every tested tile one newcomer of a source in a slot. A seam newcomer is the copy of word slot + 4 of the
  // neighbour, which reaches the seam output in that slot because its queue is empty.
  function automatic cand_t plan_newcomer(int index, int parity, int slot, int source, int et);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      if (t % 2 == parity) begin
        if (source < LINKS) plan_word(index, t, slot, source, et, phi_inside());
      end else begin
        if (source == SOURCE_WEST) plan_word(index, t, slot + TAIL, LINKS - 1, et, phi_crossing(EAST));
        if (source == SOURCE_EAST) plan_word(index, t, slot + TAIL, 0, et, phi_crossing(WEST));
      end
    end
    return make_cand(et, 0, 0, 0);
  endfunction

  // ETs fall from slot to slot, so newcomers join behind the list and a lost entry stays visible
  function automatic int sweep_et(int slot);
    return 16000 - 7 * slot - random_range(0, 7);
  endfunction

  // Plan one event of the fill-level sweep. Tiles of the tested parity fill their lists to prefill entries, take
  // count newcomers a slot until one slot has met the full list, and then meet a newcomer equal to entry N-1 from
  // each source. Tiles of the other parity send the seam copies.
  function automatic void plan_fill_event(int index, int count, int prefill, int parity);
    cand_t list[$];
    cand_t newcomers[$];
    int used [SOURCES];
    int slot;
    int level;
    int source;
    int last_et;

    // Start half of the runs from an empty list in slot 0, whose merge is the close edge's merge into an empty list
    slot = (prefill == 0 && count % 2 == 0) ? 0 : 10;

    // fill from the links
    if (prefill > 0) begin
      for (int l = 0; l < prefill && l < LINKS; l++)
        newcomers.push_back(plan_newcomer(index, parity, slot - 2, l, sweep_et(slot - 2)));
      merge_slot(list, newcomers, LIST_DEPTH);
      newcomers.delete();
      for (int l = 0; l < prefill - LINKS; l++)
        newcomers.push_back(plan_newcomer(index, parity, slot - 1, l, sweep_et(slot - 1)));
      merge_slot(list, newcomers, LIST_DEPTH);
    end

    // take count newcomers a slot, rotating the sources
    for (int s = 0; s < SOURCES; s++) used[s] = 0;
    for (int step = 0; ; step++) begin
      level = list.size();
      newcomers.delete();
      for (int j = 0; j < SOURCES && newcomers.size() < count; j++) begin
        source = (step + j) % SOURCES;
        if (source >= LINKS && used[source] >= PLAN_SEAM_RUN) continue;
        used[source]++;
        newcomers.push_back(plan_newcomer(index, parity, slot, source, sweep_et(slot)));
      end
      merge_slot(list, newcomers, LIST_DEPTH);
      slot++;
      if (level == LIST_DEPTH) break;
    end

    // Meet entry N-1 with an equal newcomer from each source. Nothing higher follows, because it would push out
    // entry N-1 and hide a list that had lost it.
    last_et = cand_et(list[LIST_DEPTH - 1]);
    for (int s = 0; s < SOURCES; s++) begin
      void'(plan_newcomer(index, parity, slot, s, last_et));
      slot++;
    end
  endfunction

  // ETs from a narrow set: one high part with random low bits, two neighbouring high parts, saturation, or one
  // base with single bits flipped
  function automatic int narrow_et(int mode, int high, int base);
    case (mode)
      0: return 8 * high + random_range(0, 7);
      1: return 8 * (high + random_range(0, 1)) + random_range(0, 7);
      2: return chance(50) ? random_range(16383, 65535) : 16376 + random_range(0, 7);
      default: return base ^ (chance(25) ? 0 : 1 << random_range(0, 15));
    endcase
  endfunction

  // Plan bursts of six newcomers four slots apart in every tile. Two links of each later burst send the copies that
  // the neighbours take in the burst before, and a last slot with those two links feeds the final burst.
  function automatic void plan_narrow_event(int index, int mode);
    int start;
    int west_link;
    int east_link;
    int high;
    int base;
    int slot;
    int phi;
    start = random_range(0, 12);
    west_link = random_range(0, LINKS - 1);
    east_link = (west_link + random_range(1, LINKS - 1)) % LINKS;
    high = random_range(0, 2046);
    base = random_range(0, 16383);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      for (int burst = 0; burst < 5; burst++)
        for (int l = 0; l < LINKS; l++) begin
          slot = start + TAIL * burst;
          if (burst == 4 && l != west_link && l != east_link) continue;
          phi = phi_inside();
          if (burst > 0 && l == west_link) phi = phi_crossing(WEST);
          if (burst > 0 && l == east_link) phi = phi_crossing(EAST);
          plan_word(index, t, slot, l, narrow_et(mode, high, base), phi);
        end
  endfunction

  // Tests
  task automatic test_workload();
    int first_event;
    int clusters;
    int events;
    int capped_events;
    int serial;
    real per_cycle;
    profile = PROFILE_WORKLOAD;
    valid_percent = 100;
    configure_random_tables(20, 90, 48, 96);
    wait_running();
    traffic_first = next_event_after(24);
    traffic_last = traffic_first + 23;
    first_event = traffic_first;
    $display("bench: workload from cycle %0d, events %0d to %0d", model.event_start(traffic_first), traffic_first, traffic_last);
    while (cycle < model.event_start(traffic_first)) @(negedge clk);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    while (cycle < model.event_start(traffic_last + 1)) @(negedge clk);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    wait_list_done(traffic_last);

    clusters = 0;
    events = 0;
    capped_events = 0;
    for (int e = first_event; e <= traffic_last; e++) begin
      serial = model.event_serial(e);
      events++;
      if (!bad_event.exists(serial)) clusters += model.valid_clusters[serial];
      if (model.cap_reached[serial] == 32'hFFFF) capped_events++;
    end
    if (capped_events != events) fail($sformatf("seam caps reached in every tile and direction in %0d of %0d events", capped_events, events));
    per_cycle = real'(clusters) / real'(TILES * WORDS * events);
    $display("bench: %0d clusters in %0d events, deepest seam queue %0d", clusters, events, model.deepest_queue);
    $display("FIGURE tile_clusters_per_cycle %0.3f", per_cycle);
    $display("FIGURE event_latency_cycles %0d", event_latency_max);
    $display("FIGURE track_latency_cycles %0d", track_delay_seen);
    if (event_latency_max != EVENT_LATENCY) fail($sformatf("event latency measured as %0d cycles", event_latency_max));
  endtask

  task automatic test_reset_core();
    int address;
    int reset_end;
    int write_ticket;
    int read_ticket;
    configure_quiet();
    start_traffic(PROFILE_QUIET, 80);
    wait_list_done(traffic_first + 1);

    // Write in flight and a one-cycle reset in a cycle that an axi_clk edge starts
    $display("bench: cycle %0d, write in flight and a one-cycle core reset", cycle);
    address = free_table_address(2, 1);
    write_ticket = issue_write(address, 32'hA5A5_5A5A, 4'hF, 1'b0);
    do @(negedge clk); while (!write_pending);
    core_reset_pulse(1, 1);
    reset_end = cycle;
    read_ticket = issue_read(address, 1'b1, 1'b1);
    wait_write(write_ticket);
    if (write_outcome[write_ticket].aborted || write_outcome[write_ticket].response !== SLVERR)
      fail($sformatf("write caught by a core reset answered %0d, expected SLVERR", write_outcome[write_ticket].response));
    wait_read(read_ticket);
    check_first_transfer(read_outcome[read_ticket], reset_end, "read");
    wait_list_done(2);

    // Read in flight and a one-cycle reset in the other phase
    $display("bench: cycle %0d, read in flight and a one-cycle core reset", cycle);
    read_ticket = issue_read(tile_address(5, 'h20), 1'b0);
    do @(negedge clk); while (!read_pending);
    core_reset_pulse(1, 0);
    reset_end = cycle;
    address = free_table_address(6, 4);
    write_ticket = issue_write(address, 32'h1234_5678, 4'hF, 1'b1, 1'b1);
    wait_read(read_ticket);
    if (read_outcome[read_ticket].aborted || read_outcome[read_ticket].response !== SLVERR || read_outcome[read_ticket].data !== 0)
      fail($sformatf("read caught by a core reset answered %0d with %08h, expected SLVERR and 0", read_outcome[read_ticket].response,
                     read_outcome[read_ticket].data));
    wait_write(write_ticket);
    check_first_transfer(write_outcome[write_ticket], reset_end, "write");
    reg_check(address);
    wait_list_done(2);

    // Longer reset with nothing in flight, cutting a list in the middle of its drain
    while ((cycle - model.frame_base) % WORDS != LIST_START - WORDS + LIST_DEPTH / 2 - RESET_DELAY) @(negedge clk);
    $display("bench: cycle %0d, seven-cycle core reset", cycle);
    rst_n = 1'b0;
    wait_cycles(7);
    rst_n = 1'b1;
    tile_accesses = 0;
    reset_end = cycle;
    read_ticket = issue_read('h0000, 1'b1, 1'b1);
    wait_read(read_ticket);
    check_first_transfer(read_outcome[read_ticket], reset_end, "read");
    wait_list_done(1);
    reg_check('h0008);
    reg_check('h000C);

    // Seams again after the resets
    stop_traffic();
    configure_quiet();
    start_traffic(PROFILE_QUIET, 80);
    wait_list_done(traffic_first + 2);
    stop_traffic();

    test_mask_core_reset();
  endtask

  task automatic test_reset_axi();
    bit [31:0] previous;
    int address;
    int reset_end;
    int write_ticket;
    int read_ticket;
    int next_ticket;
    configure_quiet();
    start_traffic(PROFILE_QUIET, 80);
    wait_list_done(traffic_first);

    reg_write('h0004, 32'd1);
    reg_write(free_table_address(0, 0), 32'h0102_0304);
    reg_write('h0004, 32'd0);
    reg_write(free_table_address(3, 5), 32'h3333_0001);
    reg_write(free_table_address(4, 6), 32'h4444_0002);

    // Read in flight and a one-cycle AXI reset, then a new read of another register
    $display("bench: cycle %0d, read in flight and a one-cycle AXI reset", cycle);
    reg_write('h0004, 32'd1);
    read_ticket = issue_read(free_table_address(3, 5), 1'b0);
    do @(negedge clk); while (!read_pending);
    axi_reset_pulse(1);
    reset_end = cycle;
    next_ticket = issue_read(free_table_address(4, 6), 1'b1, 1'b1);
    wait_read(next_ticket);
    if (!read_outcome[read_ticket].aborted) fail("read caught by an AXI reset was answered");
    check_first_transfer(read_outcome[next_ticket], reset_end, "read");
    reg_check('h0004);
    reg_check(free_table_address(3, 5));
    reg_check(tile_address(0, 0));

    // Write in flight, which is carried out or dropped as a whole
    $display("bench: cycle %0d, write in flight and a one-cycle AXI reset", cycle);
    address = free_table_address(1, 2);
    reg_read(address, previous);
    write_ticket = issue_write(address, 32'h5566_7788, 4'hF, 1'b0);
    do @(negedge clk); while (!write_pending);
    axi_reset_pulse(1);
    wait_write(write_ticket);
    if (!write_outcome[write_ticket].aborted) fail("write caught by an AXI reset was answered");
    wait_cycles(40);
    read_ticket = issue_read(address, 1'b0);
    wait_read(read_ticket);
    if (read_outcome[read_ticket].data === 32'h5566_7788) void'(model.write(address, 32'h5566_7788, 4'hF, cycle));
    else if (read_outcome[read_ticket].data !== previous)
      fail($sformatf("write caught by an AXI reset left %08h", read_outcome[read_ticket].data));

    // Longer reset, then a write offered at once
    $display("bench: cycle %0d, three-cycle AXI reset", cycle);
    axi_reset_pulse(3);
    reset_end = cycle;
    address = free_table_address(7, 7);
    write_ticket = issue_write(address, 32'h7777_0003, 4'hF, 1'b1, 1'b1);
    wait_write(write_ticket);
    check_first_transfer(write_outcome[write_ticket], reset_end, "write");
    reg_check(address);
    reg_check('h0000);
    reg_check('h0008);
    wait_list_done((cycle - model.frame_base) / WORDS + 1);
    stop_traffic();

    test_mask_axi_reset();
  endtask

  task automatic test_slot0();
    int link_caps [4];
    configure_step_tables(8, 100);
    link_caps = '{63, 63, 63, 63};
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) write_tile_limits(t, 64, 191, 6, 6, link_caps, 63, 63);
    profile = PROFILE_SLOT0;
    valid_percent = 70;
    run_events(12);
  endtask

  // Accesses to unused table words, then a reset of one domain alone
  task automatic test_odd_even();
    int count;
    int address;
    int reset_end;
    int ticket;
    configure_quiet();
    start_traffic(PROFILE_QUIET, 80);
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      count = (round % 2 == 0) ? 3 : 4;
      reg_write(tile_address(0, 0), 32'h0A0B_0C0D);
      for (int i = 0; i < count - 1; i++) begin
        if (i % 2 == 0) ticket = issue_read(free_table_address(i + round, 3 * i + 1));
        else ticket = issue_write(free_table_address(i + round, 3 * i + 1), $urandom());
      end
      wait_read(reads_issued);
      if (tile_accesses % 2 == round % 2) reg_check(free_table_address(round, 5));
      address = free_table_address(2 + round, 7 + round);
      reg_write(address, 32'hC0DE_0000 + round);
      wait_cycles(20);
      if (round < 2) begin
        $display("bench: cycle %0d, core reset after %0d tile accesses", cycle, tile_accesses);
        core_reset_pulse(2, round);
      end else begin
        $display("bench: cycle %0d, AXI reset after %0d tile accesses", cycle, tile_accesses);
        axi_reset_pulse(1);
      end
      reset_end = cycle;
      ticket = issue_read(address, 1'b1, 1'b1);
      wait_read(ticket);
      check_first_transfer(read_outcome[ticket], reset_end, "read");
      reg_check(tile_address(0, 0));
      wait_list_done((cycle - model.frame_base) / WORDS + 1);
    end
    stop_traffic();
  endtask

  task automatic test_tail();
    int link_caps [4];
    configure_step_tables(8, 100);
    link_caps = '{63, 63, 63, 63};
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) write_tile_limits(t, 64, 191, t % 7, (t + 3) % 7, link_caps, 63, 63);
    profile = PROFILE_TAIL;
    valid_percent = 30;
    run_events(12);
    if (model.deepest_queue != QUEUE_DEPTH) fail($sformatf("deepest seam queue %0d, expected the full %0d", model.deepest_queue, QUEUE_DEPTH));
  endtask

  task automatic test_frame_align();
    int release_cycle;
    int low_cycles;
    source_base = model.frame_base;
    source_framing = 1'b1;
    configure_random_tables(0, 80, 32, 128);
    profile = PROFILE_RANDOM;
    valid_percent = 90;
    traffic_first = (cycle + 24 - source_base) / WORDS + 1;
    traffic_last = 1 << 30;
    wait_list_done(traffic_first + 1);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      // Release so that r + 6 falls on the source's word 0
      low_cycles = round == 0 ? 25 : 1;
      release_cycle = source_base + WORDS * ((cycle - source_base) / WORDS + 2) - FRAME_DELAY;
      while (cycle < release_cycle - low_cycles) @(negedge clk);
      $display("bench: cycle %0d, core reset of %0d cycles, released at %0d", cycle, low_cycles, release_cycle);
      rst_n = 1'b0;
      wait_cycles(low_cycles);
      rst_n = 1'b1;
      if (cycle != release_cycle) fail($sformatf("reset released at %0d, not %0d", cycle, release_cycle));
      wait_running();
      if (model.frame_base % WORDS != source_base % WORDS) fail("frame after reset is not on the source's framing");
      wait_list_done(2);
    end
    traffic_last = (cycle - source_base) / WORDS;
    while (cycle < source_base + WORDS * traffic_last + LIST_START + LIST_DEPTH + 2) @(negedge clk);
  endtask

  task automatic test_config();
    int link_caps [4];
    int unused [5];
    int unmapped [6];
    int ticket;
    response_backpressure = 1'b1;

    $display("bench: reset values");
    ticket = issue_read('h0000);
    ticket = issue_read('h0004);
    ticket = issue_read('h0008);
    ticket = issue_read('h000C);
    ticket = issue_read(LINK_MASK_ADDRESS);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      for (int a = 0; a < 'h24; a++) ticket = issue_read(tile_address(t, a));
      for (int a = 'h30; a < 'h3C; a++) ticket = issue_read(tile_address(t, a));
    end
    wait_read(ticket);

    $display("bench: unused tile addresses");
    unused = '{'h24, 'h2F, 'h3C, 'h80, 'hFF};
    foreach (unused[i]) begin
      reg_write(tile_address(7 * (i % 2), unused[i]), 32'hFFFF_FFFF);
      reg_check(tile_address(7 * (i % 2), unused[i]));
    end

    $display("bench: write and read back every register of every tile");
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      for (int a = 0; a < 'h24; a++) ticket = issue_write(tile_address(t, a), $urandom() | ((t == 0 && a == 'h21) ? 32'h0707 : 32'h0));
    end
    wait_write(ticket);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < 'h24; a++) ticket = issue_read(tile_address(t, a));
    wait_read(ticket);

    $display("bench: global registers, unmapped addresses and strobes");
    reg_write('h0000, 32'hFFFF_FFFF);
    reg_check('h0000);
    reg_check('h0003);
    reg_write('h0008, 32'hFFFF_FFFF);
    reg_write('h000C, 32'hFFFF_FFFF);
    reg_check('h000C);
    unmapped = '{'h0014, 'h0018, 'h4000, 'h7FFC, 'hA000, 'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_write(tile_address(3, 'h20), 32'h0000_1234, 4'h3);
    reg_write(tile_address(3, 'h05), 32'h0000_1234, 4'h0);
    reg_write('h0004, 32'h0000_0001, 4'h1);
    reg_check(tile_address(3, 'h20));
    reg_check(tile_address(3, 'h05));
    reg_check('h0004);
    reg_write('h0004, 32'hFFFF_FFFE);
    reg_check('h0004);

    $display("bench: broadcast");
    reg_write('h0004, 32'd1);
    reg_check('h0004);
    for (int t = 0; t < TILES; t++) ticket = issue_read(tile_address(t, 'h22));
    wait_read(ticket);
    reg_write(tile_address(4, 'h20), 32'h0000_C040);
    reg_write(tile_address(2, 'h1D), 32'h5060_7080);
    for (int t = 0; t < TILES; t++) begin
      ticket = issue_read(tile_address(t, 'h20));
      ticket = issue_read(tile_address(t, 'h1D));
    end
    wait_read(ticket);
    reg_write('h0004, 32'd0);
    reg_write(tile_address(2, 'h20), 32'h0000_D030);
    for (int t = 1; t < 4; t++) ticket = issue_read(tile_address(t, 'h20));
    wait_read(ticket);

    $display("bench: read and write offered together");
    write_and_read_together(tile_address(5, 'h21), 32'h0000_0305);
    write_and_read_together(tile_address(6, 'h13), 32'hDEAD_BEEF);
    read_during_half_write(tile_address(6, 'h20), 32'h0000_B050);
    read_during_half_write('h0004, 32'h0000_0001);
    reg_write('h0004, 32'd0);

    // Run the order cases here as well, because sign-off takes at most twelve bench runs
    test_axi_order();

    $display("bench: counters");
    configure_random_tables(0, 120, 32, 128);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      link_caps = '{random_range(5, 63), random_range(5, 63), 63, random_range(5, 20)};
      write_tile_limits(t, random_range(0, 60), random_range(195, 255), random_range(0, 7), random_range(0, 7), link_caps,
                        random_range(0, 6), random_range(0, 63));
    end
    profile = PROFILE_RANDOM;
    valid_percent = 80;
    run_events(3);
    wait_cycles(QUIET_CYCLES);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      for (int a = 'h30; a < 'h3C; a++) ticket = issue_read(tile_address(t, a));
    wait_read(ticket);
    for (int a = 'h30; a < 'h3C; a++) ticket = issue_write(tile_address(3, a), $urandom());
    ticket = issue_write(tile_address(6, 'h32), 32'd0);
    wait_write(ticket);
    for (int a = 'h30; a < 'h3C; a++) begin
      ticket = issue_read(tile_address(3, a));
      ticket = issue_read(tile_address(6, a));
    end
    ticket = issue_read('h000C);
    ticket = issue_read('h0008);
    wait_read(ticket);

    test_link_mask();
  endtask

  // Offer a write and a read in one cycle, and expect the write first
  task automatic write_and_read_together(int address, bit [31:0] value);
    int write_ticket;
    int read_ticket;
    axi_drive_point();
    write_ticket = issue_write(address, value, 4'hF, 1'b1, 1'b1);
    read_ticket = issue_read(address, 1'b1, 1'b1);
    wait_write(write_ticket);
    wait_read(read_ticket);
    if (read_outcome[read_ticket].accept_cycle < write_outcome[write_ticket].response_cycle)
      fail($sformatf("read offered with a write was taken in cycle %0d, before the write's response in cycle %0d",
                     read_outcome[read_ticket].accept_cycle, write_outcome[write_ticket].response_cycle));
  endtask

  // Offer a read beside the address of a write alone, and expect the read first
  task automatic read_during_half_write(int address, bit [31:0] value);
    int write_ticket;
    int read_ticket;
    axi_drive_point();
    write_data_release = 1'b0;
    write_ticket = issue_write(address, value, 4'hF, 1'b1, 1'b1, 1'b1);
    read_ticket = issue_read(address, 1'b1, 1'b1);
    wait_read(read_ticket);
    if (writes_done >= write_ticket) fail("write without its data finished before the read");
    write_data_release = 1'b1;
    wait_write(write_ticket);
    write_data_release = 1'b0;
    reg_check(address);
  endtask

  task automatic test_random();
    int link_caps [4];
    int ticket;
    response_backpressure = 1'b1;
    configure_random_tables(0, 255, 0, 255);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        for (int i = 0; i < 6; i++) ticket = issue_write(tile_address(random_range(0, 7), random_range(0, 31)), $urandom());
      end
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < LINKS; l++) link_caps[l] = chance(70) ? 63 : random_range(0, 30);
        write_tile_limits(t, random_range(0, 128), random_range(100, 255), random_range(0, 7), random_range(0, 7), link_caps,
                          chance(70) ? 63 : random_range(0, 6), chance(70) ? 63 : random_range(0, 6));
      end
      profile = PROFILE_RANDOM;
      valid_percent = random_range(30, 100);
      run_events(4);
    end
    wait_cycles(QUIET_CYCLES);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      for (int a = 'h30; a < 'h3C; a++) ticket = issue_read(tile_address(t, a));
    wait_read(ticket);
  endtask

  task automatic test_ties();
    int link_caps [4];
    int ticket;
    response_backpressure = 1'b1;
    configure_step_tables(0, 40);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      link_caps = '{63, 63, 63, 63};
      if (t == 1) link_caps = '{0, 63, 63, 63};
      if (t == 2) link_caps = '{5, 6, 7, 8};
      write_tile_limits(t, 0, 255, 6, 6, link_caps, t == 3 ? 1 : 63, t == 4 ? 0 : 63);
    end
    profile = PROFILE_TIES;
    valid_percent = 100;
    run_events(8);
    wait_cycles(QUIET_CYCLES);
    for (int t = 1; t < 5; t++) ticket = issue_read(tile_address(t, 'h3B));
    wait_read(ticket);

    // Rank and merge newcomers whose ETs are equal or nearly so, from every link and seam
    $display("bench: cycle %0d, narrow ETs from every source", cycle);
    configure_plan_limits();
    clear_plan();
    for (int e = 0; e < 12; e++) plan_narrow_event(e, e % 4);
    profile = PROFILE_PLAN;
    run_events(plan_events);
  endtask

  task automatic test_fill_levels();
    int missing;
    int index;
    configure_plan_limits();
    clear_plan();
    index = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int count = SOURCES; count > 0; count--)
        for (int prefill = 0; prefill < count; prefill++) begin
          plan_fill_event(index, count, prefill, parity);
          index++;
        end
    profile = PROFILE_PLAN;
    run_events(plan_events);

    // Check that the plan met every fill level with every number of newcomers
    missing = 0;
    for (int t = 0; t < TILES; t++) begin
      for (int count = 1; count <= SOURCES; count++)
        for (int level = 0; level <= LIST_DEPTH; level++)
          if (!model.fill_seen[t][count][level]) begin
            missing++;
            fail($sformatf("tile %0d never took %0d newcomers into a list of %0d entries", t, count, level));
          end
      for (int source = 0; source < SOURCES; source++)
        if (!model.last_tie_seen[t][source]) begin
          missing++;
          fail($sformatf("tile %0d never met a newcomer of source %0d equal to the last entry of a full list", t, source));
        end
    end
    $display("bench: %0d fill levels and full-list ties not met", missing);
  endtask

  // AXI order helpers
  function automatic void order_check(bit passed, string name, string check, string detail);
    order_checks++;
    if (!passed) fail($sformatf("axi_order %s, check %s: %s", name, check, detail));
  endfunction

  function automatic string edge_text(int value, int origin);
    if (value < 0) return "never";
    return $sformatf("%0d (+%0d)", value, value - origin);
  endfunction

  // Offer a read together with a complete write W1, and queue more writes behind W1. Each queued write is presented
  // in the cycle in which the one before it is taken, except that W2 waits for the cycle after W1's response is taken
  // when after_response is set. BREADY and RREADY stay high. Each take is judged by the requests offered at the
  // axi_clk edge before it, at which an idle slave first samples them.
  task automatic order_case(string name, bit after_response, int read_address, bit [31:0] preset, int addresses [$],
                            bit [31:0] values [$], bit crossing);
    order_write_t writes [$];
    order_write_t entry;
    bit [31:0] final_value [int];
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] read_response;
    int read_offer;
    int read_take;
    int read_rise;
    int read_answer;
    int takes [$];
    int offered;
    int answering;
    int next_write;
    int position;
    int origin;
    int limit;
    bit read_waiting;
    bit read_passed;
    bit read_answering;
    bit read_done;
    bit write_taken;
    bit read_taken;
    bit finished;
    int broken;
    int first_broken;
    int previous_answer;
    int take_edge;
    int answer_edge;
    int offer_edge;
    int expected_edge;
    int answer_delay;
    string previous_name;
    axi_take_t allowed;
    string text;
    order_cases++;
    $display("bench: cycle %0d, case %0d: %s, %0d writes", cycle, order_cases, name, addresses.size());

    // Set the read register to a known value
    reg_write(read_address, preset);
    reg_check(read_address);
    foreach (addresses[i]) begin
      entry.address = addresses[i];
      entry.data = values[i];
      entry.offer = -1;
      entry.take = -1;
      entry.rise = -1;
      entry.answer = -1;
      entry.response = 2'b11;
      entry.expected = OKAY;
      writes.push_back(entry);
    end
    read_take = -1;
    read_rise = -1;
    read_answer = -1;
    read_data = '0;
    read_response = 2'b11;

    // Offer W1 and the read in one cycle
    axi_drive_point();
    s_axi_awaddr = 16'(writes[0].address);
    s_axi_wdata = writes[0].data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 16'(read_address);
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    writes[0].offer = cycle;
    read_offer = cycle;
    offered = 0;
    next_write = 1;
    answering = -1;
    read_waiting = 1'b1;
    read_passed = 1'b0;
    read_answering = 1'b0;
    read_done = 1'b0;
    finished = 1'b0;
    broken = 0;
    first_broken = -1;
    allowed = TAKE_NONE;
    limit = AXI_LIMIT * (writes.size() + 1);

    for (int waited = 0; waited < limit; waited++) begin
      axi_sample_point();

      // Note responses taken at the coming edge
      if (s_axi_bvalid === 1'b1 && answering >= 0) begin
        writes[answering].rise = bvalid_rise;
        writes[answering].answer = cycle + 1;
        writes[answering].response = s_axi_bresp;
        writes[answering].expected = model.write(writes[answering].address, writes[answering].data, 4'hF, cycle,
                                                 bvalid_rise);
        write_open = 1'b0;
        write_pending = 1'b0;
        answering = -1;
      end
      if (s_axi_rvalid === 1'b1 && read_answering) begin
        read_rise = rvalid_rise;
        read_answer = cycle + 1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        check_read(read_address, read_data, read_response, read_take - 1, cycle);
        read_open = 1'b0;
        read_pending = 1'b0;
        read_answering = 1'b0;
        read_done = 1'b1;
      end

      // Judge each take by the model's choice at the edge before
      write_taken = offered >= 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_taken = read_waiting && s_axi_arready === 1'b1;
      if (write_taken && allowed == TAKE_READ) begin
        broken++;
        if (first_broken < 0) first_broken = offered;
      end
      if (read_taken)
        order_check(allowed != TAKE_WRITE, name, "take rule",
                    $sformatf("read taken at edge %0d ahead of W%0d, which was offered complete", cycle + 1, offered + 1));
      allowed = axi_next_take(read_waiting, read_passed, offered >= 0);
      if (write_taken) begin
        writes[offered].take = cycle + 1;
        takes.push_back(offered);
        if (read_waiting) read_passed = 1'b1;
        write_open = 1'b1;
        write_pending = 1'b1;
        answering = offered;
        offered = -1;
      end
      if (read_taken) begin
        read_take = cycle + 1;
        takes.push_back(-1);
        read_waiting = 1'b0;
        read_answering = 1'b1;
        read_open = 1'b1;
        read_pending = 1'b1;
      end
      if (read_done && answering < 0 && offered < 0 && next_write >= writes.size()) begin
        finished = 1'b1;
        break;
      end

      // Present the next write in the cycle that the edge starts
      axi_drive_point();
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) s_axi_arvalid = 1'b0;
      if (offered < 0 && next_write < writes.size() && (next_write > 1 || !after_response || writes[0].answer >= 0)) begin
        s_axi_awaddr = 16'(writes[next_write].address);
        s_axi_wdata = writes[next_write].data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        writes[next_write].offer = cycle;
        offered = next_write;
        next_write++;
      end
    end

    // Close the channels
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;

    // Report the edges from W1's take
    text = "";
    foreach (takes[i]) text = {text, takes[i] < 0 ? " R" : $sformatf(" W%0d", takes[i] + 1)};
    origin = writes[0].take;
    $display("bench: %s: takes in order%s", name, text);
    $display("bench: %s: W1 and R offered in cycle %0d, W1 taken at edge %s, answered at %s, response taken at %s", name,
             read_offer, edge_text(writes[0].take, origin), edge_text(writes[0].rise, origin),
             edge_text(writes[0].answer, origin));
    $display("bench: %s: R taken at edge %s, answered at %s, response taken at %s; W2 offered in cycle %s, taken at %s",
             name, edge_text(read_take, origin), edge_text(read_rise, origin), edge_text(read_answer, origin),
             edge_text(writes[1].offer, origin), edge_text(writes[1].take, origin));
    order_check(broken == 0, name, "take rule",
                broken == 1 ? $sformatf("W%0d was taken while the read waited, and the read must go next", first_broken + 1)
                            : $sformatf("W%0d and %0d later writes were taken while the read waited, and the read must go next",
                                        first_broken + 1, broken - 1));
    order_check(finished, name, "completion", $sformatf("takes%s, and the rest were not done within %0d axi_clk cycles",
                                                        text, limit));

    // Order: W1, then the read, then every queued write
    position = -1;
    foreach (takes[i]) if (takes[i] < 0) position = i;
    if (position < 0) order_check(1'b0, name, "order", "the read was never taken");
    else if (position == 0) order_check(1'b0, name, "order", "the read was taken ahead of W1, which was offered with it");
    else begin
      text = position == 2 ? "write" : "writes";
      order_check(position == 1, name, "order",
                  $sformatf("the read was taken after W%0d, so %0d queued %s went ahead of it", takes[position - 1] + 1,
                            position - 1, text));
    end

    // Take each request after the response before it, at the second axi_clk edge at which the idle slave sees it
    previous_answer = -1;
    previous_name = "";
    foreach (takes[i]) begin
      take_edge = takes[i] < 0 ? read_take : writes[takes[i]].take;
      answer_edge = takes[i] < 0 ? read_answer : writes[takes[i]].answer;
      offer_edge = takes[i] < 0 ? read_offer : writes[takes[i]].offer;
      text = takes[i] < 0 ? "the read" : $sformatf("W%0d", takes[i] + 1);
      if (i > 0)
        order_check(previous_answer >= 0 && take_edge >= previous_answer, name, "one at a time",
                    $sformatf("%s taken at edge %0d, before the response of %s was taken at edge %0d", text, take_edge,
                              previous_name, previous_answer));
      expected_edge = (i > 0 && previous_answer > offer_edge ? previous_answer : offer_edge) + 4;
      order_check(take_edge == expected_edge, name, "take edge",
                  $sformatf("%s offered in cycle %0d taken at edge %0d, expected %0d", text, offer_edge, take_edge,
                            expected_edge));
      previous_answer = answer_edge;
      previous_name = text;
    end

    // Answer 12 clk cycles after the take across the core, one axi_clk cycle after it otherwise
    answer_delay = crossing ? 12 : 2;
    foreach (writes[i])
      if (writes[i].take >= 0)
        order_check(writes[i].rise - writes[i].take == answer_delay, name, "response delay",
                    $sformatf("W%0d taken at edge %0d raised BVALID at edge %0d, not %0d cycles later", i + 1, writes[i].take,
                              writes[i].rise, answer_delay));
    if (read_take >= 0)
      order_check(read_rise - read_take == answer_delay, name, "response delay",
                  $sformatf("read taken at edge %0d raised RVALID at edge %0d, not %0d cycles later", read_take, read_rise,
                            answer_delay));

    // Responses and the value that the read returned
    foreach (writes[i])
      if (writes[i].answer >= 0)
        order_check(writes[i].response === OKAY && writes[i].expected === OKAY, name, "write response",
                    $sformatf("W%0d to %04h answered %0d, expected OKAY", i + 1, writes[i].address, writes[i].response));
    if (read_answer >= 0) begin
      order_check(read_response === OKAY, name, "read response", $sformatf("read answered %0d, expected OKAY", read_response));
      text = "";
      if (read_data === preset) text = ", the value from before W1";
      for (int i = 1; i < writes.size(); i++)
        if (writes[i].address == read_address && read_data === writes[i].data) text = $sformatf(", the value of W%0d", i + 1);
      order_check(read_data === writes[0].data, name, "read data",
                  $sformatf("read of %04h returned %08h%s, expected W1's %08h", read_address, read_data, text,
                            writes[0].data));
    end

    // Read back every written register
    foreach (writes[i]) final_value[writes[i].address] = writes[i].data;
    foreach (final_value[address]) begin
      reg_read(address, data);
      order_check(data === final_value[address], name, "landed",
                  $sformatf("%04h reads %08h after the writes, expected %08h", address, data, final_value[address]));
    end
    $display("bench: %s: %0d writes answered and read back from %0d registers", name, writes.size(), final_value.num());
  endtask

  // Read and complete write offered together at the AXI slave, with writes queued behind the write
  task automatic test_axi_order();
    int addresses [$];
    bit [31:0] values [$];
    int read_address;

    // W2 held at the ports while W1's response waits, and W2 first offered after it
    read_address = tile_address(3, 'h0D);
    addresses = '{read_address, read_address};
    values = '{32'h5A01_0001, 32'h5A01_0002};
    order_case("W2 offered while W1's response waits", 1'b0, read_address, 32'h5A01_0000, addresses, values, 1'b1);
    read_address = tile_address(6, 'h16);
    addresses = '{read_address, read_address};
    values = '{32'h5A02_0001, 32'h5A02_0002};
    order_case("W2 first offered after W1's response", 1'b1, read_address, 32'h5A02_0000, addresses, values, 1'b1);

    // Queues of writes behind W1, spread over every tile
    read_address = tile_address(0, 'h1F);
    addresses = '{read_address, read_address};
    values = '{32'h5A03_0001, 32'h5A03_0002};
    for (int i = 2; i <= 25; i++) begin
      addresses.push_back(tile_address(i % TILES, (5 * i) % 32));
      values.push_back(32'h5A03_0000 | (32'(i) << 8) | 32'(i));
    end
    order_case("25 writes queued behind W1", 1'b0, read_address, 32'h5A03_0000, addresses, values, 1'b1);
    read_address = tile_address(7, 'h22);
    addresses = '{read_address, read_address, tile_address(2, 'h20), tile_address(4, 'h09), tile_address(7, 'h23)};
    values = '{32'h1A2B_3C0D, 32'h0102_0304, 32'h0000_A05A, 32'hC3C3_3C3C, 32'h0000_2A15};
    order_case("four writes queued, the first after W1's response", 1'b1, read_address, 32'h3F3F_3F3F, addresses, values,
               1'b1);

    // Registers served in the axi_clk domain
    addresses = '{LINK_MASK_ADDRESS, LINK_MASK_ADDRESS, 'h0004, LINK_MASK_ADDRESS};
    values = '{32'h0F0F_1234, 32'hF0F0_4321, 32'h0000_0001, 32'h8001_0001};
    order_case("LINK_MASK read with three writes queued", 1'b0, LINK_MASK_ADDRESS, 32'h0000_00FF, addresses, values, 1'b0);
    reg_write('h0004, 32'd0);
    reg_write(LINK_MASK_ADDRESS, 32'd0);
    $display("bench: axi_order: %0d checks in %0d cases, %0d errors", order_checks, order_cases, errors);
  endtask

  // Link mask helpers
  function automatic int axi_edge_from(int from);
    int base;
    base = axi_clk === 1'b1 ? cycle : cycle + 1;
    return ((from - base) & 1) == 0 ? from : from + 1;
  endfunction

  // Measure the LINK_MASK latencies from an offer at an axi_clk edge while the slave is idle
  task automatic measure_mask_access();
    int ticket;
    int offer;
    axi_drive_point();
    offer = cycle;
    ticket = issue_write(LINK_MASK_ADDRESS, model.link_mask, 4'hF, 1'b1, 1'b1);
    wait_write(ticket);
    mask_offer_latency = write_outcome[ticket].accept_cycle - offer;
    mask_response_latency = write_outcome[ticket].response_start - offer;
    axi_drive_point();
    offer = cycle;
    ticket = issue_read(LINK_MASK_ADDRESS, 1'b1, 1'b1);
    wait_read(ticket);
    mask_read_latency = read_outcome[ticket].accept_cycle - offer;
    $display("bench: LINK_MASK write taken %0d and answered %0d cycles after its offer, read taken after %0d",
             mask_offer_latency, mask_response_latency, mask_read_latency);
  endtask

  // Offer a LINK_MASK write at the axi_clk edge that starts its response nearest a target cycle, never before it
  task automatic mask_write_at(bit [31:0] value, int target, output int response_start);
    int ticket;
    while (cycle + mask_response_latency < target || axi_clk !== 1'b1) @(negedge clk);
    ticket = issue_write(LINK_MASK_ADDRESS, value, 4'hF, 1'b1, 1'b1);
    wait_write(ticket);
    response_start = write_outcome[ticket].response_start;
  endtask

  function automatic void expect_mask(int serial, bit [31:0] mask, bit [31:0] watched, string what);
    mask_expect_t entry;
    entry.serial = serial;
    entry.mask = mask;
    entry.watched = watched;
    entry.what = what;
    mask_expects.push_back(entry);
  endfunction

  // Check each noted event once its lists are out
  function automatic void check_mask_expects();
    mask_expect_t entry;
    bit [31:0] seen;
    foreach (mask_expects[i]) begin
      entry = mask_expects[i];
      if (!model.event_mask.exists(entry.serial) || !model.link_seen.exists(entry.serial)) begin
        fail($sformatf("%s: event %0d was never sorted", entry.what, entry.serial % 1000000));
        continue;
      end
      if (model.event_mask[entry.serial] !== entry.mask)
        fail($sformatf("%s: model took LINK_MASK %08h for event %0d, expected %08h", entry.what,
                       model.event_mask[entry.serial], entry.serial % 1000000, entry.mask));
      seen = model.link_seen[entry.serial];
      if ((seen & entry.watched) !== entry.watched)
        fail($sformatf("%s: links %08h of event %0d show in no list, masked or not", entry.what, entry.watched & ~seen,
                       entry.serial % 1000000));
    end
    $display("bench: %0d events checked against the mask that they must use", mask_expects.size());
    mask_expects.delete();
  endfunction

  // Aim a LINK_MASK write at an offset from the next word 0, and note the mask of the events on either side
  task automatic mask_boundary(bit [31:0] value, int offset);
    bit [31:0] previous;
    bit [31:0] changed;
    int event_id;
    int start;
    int response_start;
    int serial;
    string what;
    event_id = next_event_after(mask_response_latency - offset + 4);
    start = model.event_start(event_id);
    serial = model.event_serial(event_id);
    previous = model.link_mask;
    changed = previous ^ value;
    mask_write_at(value, start + offset, response_start);
    reg_check(LINK_MASK_ADDRESS);
    offset = response_start - start;
    if (!mask_offsets.exists(offset)) mask_offsets[offset] = 0;
    mask_offsets[offset]++;
    what = $sformatf("LINK_MASK %08h answered %0d cycles from word 0", value, offset);
    $display("bench: cycle %0d, %s of event %0d", cycle, what, event_id);
    if (event_id > 0) expect_mask(serial - 1, previous, changed, what);
    expect_mask(serial, offset <= -1 ? value : previous, changed, what);
    expect_mask(serial + 1, value, changed, what);

    // Leave the next event alone, so that the next write is aimed at the one after
    while (cycle < start + WORDS + 30) @(negedge clk);
  endtask

  function automatic void report_offsets();
    string text;
    text = "";
    foreach (mask_offsets[offset]) text = {text, $sformatf(" %0d", offset)};
    $display("bench: LINK_MASK responses met word 0 at offsets%s", text);
  endfunction

  // Offer LINK_MASK accesses in the first cycle in which the slave is ready after a reset
  task automatic mask_access_at_ready(int ready, bit with_write, bit [31:0] value, int reset_end, output int response_start);
    string what;
    int write_ticket;
    int read_ticket;
    what = with_write ? "write and read" : "read";
    if (cycle > ready) fail($sformatf("first ready cycle %0d already passed", ready));
    while (cycle < ready) @(negedge clk);
    if (axi_clk !== 1'b1) fail($sformatf("first ready cycle %0d starts no axi_clk cycle", ready));
    $display("bench: cycle %0d, LINK_MASK %s offered in the first ready cycle", cycle, what);
    response_start = -1;
    write_ticket = 0;
    if (with_write) write_ticket = issue_write(LINK_MASK_ADDRESS, value, 4'hF, 1'b1, 1'b1);
    read_ticket = issue_read(LINK_MASK_ADDRESS, 1'b1, 1'b1);
    if (with_write) begin
      wait_write(write_ticket);
      check_first_transfer(write_outcome[write_ticket], reset_end, "LINK_MASK write");
      response_start = write_outcome[write_ticket].response_start;
      if (write_outcome[write_ticket].accept_cycle - ready != mask_offer_latency)
        fail($sformatf("LINK_MASK write offered in the first ready cycle taken after %0d cycles, %0d when idle",
                       write_outcome[write_ticket].accept_cycle - ready, mask_offer_latency));
    end
    wait_read(read_ticket);
    if (with_write) begin
      if (read_outcome[read_ticket].accept_cycle < write_outcome[write_ticket].response_cycle)
        fail("LINK_MASK read offered with a write was taken before the write's response");
    end else begin
      check_first_transfer(read_outcome[read_ticket], reset_end, "LINK_MASK read");
      if (read_outcome[read_ticket].accept_cycle - ready != mask_read_latency)
        fail($sformatf("LINK_MASK read offered in the first ready cycle taken after %0d cycles, %0d when idle",
                       read_outcome[read_ticket].accept_cycle - ready, mask_read_latency));
    end
  endtask

  // Pulse axi_rst_n so that a given axi_clk edge is the first to sample it low
  task automatic axi_reset_at(int edge_cycle, int length);
    while (cycle < edge_cycle - 3) @(negedge clk);
    axi_reset_pulse(length);
    if (axi_reset_edge != edge_cycle) fail($sformatf("AXI reset first sampled in cycle %0d, not %0d", axi_reset_edge, edge_cycle));
  endtask

  // Counters since a snapshot of the model
  function automatic void snapshot_counters();
    for (int t = 0; t < TILES; t++)
      for (int a = 'h31; a < 'h3C; a++) counter_snapshot[t][a - 'h31] = model.tile_register(t, a);
  endfunction

  function automatic void expect_no_count(int t, int index, string what);
    int unsigned delta;
    delta = model.tile_register(t, index) - counter_snapshot[t][index - 'h31];
    if (delta != 0) fail($sformatf("%s: model counted %0d in tile %0d register %02h", what, delta, t, index));
  endfunction

  function automatic void expect_count(int t, int index, string what);
    if (model.tile_register(t, index) == counter_snapshot[t][index - 'h31])
      fail($sformatf("%s: model counted nothing in tile %0d register %02h", what, t, index));
  endfunction

  task automatic check_counters(int t);
    int ticket;
    for (int a = 'h31; a < 'h3C; a++) ticket = issue_read(tile_address(t, a));
    wait_read(ticket);
  endtask

  // Run events under one mask between quiet links
  task automatic mask_stint(bit [31:0] value, int count, bit [31:0] watched, string what);
    $display("bench: %s, LINK_MASK %08h", what, value);
    snapshot_counters();
    reg_write(LINK_MASK_ADDRESS, value);
    reg_check(LINK_MASK_ADDRESS);
    run_events(count);
    wait_cycles(QUIET_CYCLES);
    for (int e = traffic_first; e <= traffic_last; e++) expect_mask(model.event_serial(e), value, watched, what);
  endtask

  task automatic plan_limits(int t, int link_cap, int west_fanin, int east_fanin);
    int link_caps [4];
    link_caps = '{link_cap, link_cap, link_cap, link_cap};
    write_tile_limits(t, PLAN_WEST_BOUND, PLAN_EAST_BOUND, 6, 6, link_caps, west_fanin, east_fanin);
  endtask

  // Link mask tests without resets
  task automatic test_link_mask();
    bit [31:0] pattern;
    bit [31:0] value;
    int strobes [4];
    int link_caps [4];
    int checked;
    model.track_links = 1'b1;

    $display("bench: LINK_MASK register");
    reg_check(LINK_MASK_ADDRESS);
    reg_write(LINK_MASK_ADDRESS, 32'hA5C3_0F69);
    reg_check(LINK_MASK_ADDRESS);
    reg_check(LINK_MASK_ADDRESS + 3);
    strobes = '{4'h0, 4'h7, 4'hE, 4'h8};
    foreach (strobes[i]) begin
      reg_write(LINK_MASK_ADDRESS, 32'h5A3C_F096, 4'(strobes[i]));
      reg_check(LINK_MASK_ADDRESS);
    end
    reg_write('h0004, 32'd1);
    reg_write(LINK_MASK_ADDRESS + 1, 32'h0000_FFFF);
    reg_check(LINK_MASK_ADDRESS);
    reg_write('h0004, 32'd0);
    reg_check('h0004);

    // Copies of the masked link cross both edges, and the west neighbour refuses every copy that it would get
    configure_plan_limits();
    link_caps = '{63, 2, 63, 63};
    write_tile_limits(2, PLAN_WEST_BOUND, PLAN_EAST_BOUND, 6, 6, link_caps, 63, 63);
    plan_limits(1, 63, 63, 0);
    isolated_tile = 2;
    isolated_link = 1;
    profile = PROFILE_MASK;
    valid_percent = 30;
    mask_stint(32'h0000_0200, 2, 32'h0000_0200, "one link masked");
    for (int a = 'h35; a < 'h39; a++) expect_no_count(2, a, "one link masked");
    expect_no_count(2, 'h32, "one link masked");
    expect_no_count(2, 'h3B, "one link masked");
    expect_no_count(1, 'h3A, "one link masked");
    expect_no_count(1, 'h3B, "one link masked");
    expect_no_count(3, 'h39, "one link masked");
    for (int e = traffic_first; e <= traffic_last; e++)
      if (!model.link_seen_seam[model.event_serial(e)][9]) fail($sformatf("event %0d: no masked copy would reach a list", e));
    for (int t = 1; t < 4; t++) check_counters(t);

    mask_stint(32'h0000_0000, 1, 32'h0000_0200, "link unmasked again");
    expect_count(2, 'h32, "link unmasked again");
    expect_count(2, 'h35, "link unmasked again");
    expect_count(2, 'h36, "link unmasked again");
    expect_count(2, 'h3B, "link unmasked again");
    expect_count(1, 'h3A, "link unmasked again");
    expect_count(1, 'h3B, "link unmasked again");
    expect_count(3, 'h39, "link unmasked again");
    for (int t = 1; t < 4; t++) check_counters(t);
    isolated_tile = -1;
    isolated_link = -1;

    // Fan-in caps of the masked tile and of its neighbours' seams would refuse most of its newcomers
    for (int t = 1; t < 4; t++) plan_limits(t, 63, 63, 63);
    plan_limits(4, 63, 63, 0);
    plan_limits(5, 1, 63, 63);
    plan_limits(6, 63, 0, 63);
    mask_stint(32'h00F0_0000, 2, 32'h00F0_0000, "four links of tile 5 masked");
    for (int a = 'h31; a < 'h39; a++) expect_no_count(5, a, "four links of tile 5 masked");
    expect_no_count(5, 'h3B, "four links of tile 5 masked");
    expect_no_count(4, 'h3A, "four links of tile 5 masked");
    expect_no_count(4, 'h3B, "four links of tile 5 masked");
    expect_no_count(6, 'h39, "four links of tile 5 masked");
    expect_no_count(6, 'h3B, "four links of tile 5 masked");
    expect_count(5, 'h39, "four links of tile 5 masked");
    expect_count(5, 'h3A, "four links of tile 5 masked");
    for (int t = 4; t < 7; t++) check_counters(t);

    for (int t = 4; t < 7; t++) plan_limits(t, 63, 63, 63);
    mask_stint(32'hFFFF_FFFF, 1, 32'hFFFF_FFFF, "all links masked");
    for (int t = 0; t < TILES; t++)
      for (int a = 'h31; a < 'h3C; a++) expect_no_count(t, a, "all links masked");
    for (int t = 0; t < TILES; t++) check_counters(t);
    check_mask_expects();

    // Writes whose responses fall around word 0, and two in the middle of an event
    $display("bench: LINK_MASK writes around event boundaries");
    pattern = 32'h8000_4201;
    reg_write(LINK_MASK_ADDRESS, 32'h0000_0000);
    start_traffic(PROFILE_MASK, 30);
    measure_mask_access();
    value = pattern;
    for (int offset = -3; offset <= 3; offset++) begin
      mask_boundary(value, offset);
      value ^= pattern;
    end
    mask_boundary(value, 20);
    value ^= pattern;
    mask_boundary(value, 20);
    stop_traffic();
    check_mask_expects();
    report_offsets();
    for (int t = 0; t < TILES; t++) check_counters(t);

    // Count the events in which a masked link would have shown in a list
    checked = 0;
    foreach (model.event_mask[serial])
      if (model.link_seen.exists(serial) && (model.event_mask[serial] & model.link_seen[serial]) != 0 && !bad_event.exists(serial))
        checked++;
    $display("FIGURE mask_events_checked %0d", checked);
  endtask

  // Link mask through core resets alone
  task automatic test_mask_core_reset();
    bit [31:0] kept;
    bit [31:0] second;
    bit [31:0] third;
    bit [31:0] pattern;
    bit [31:0] value;
    int reset_end;
    int response_start;
    int offer;
    int ticket;
    int serial;
    kept = 32'h0301_8044;
    second = 32'h4010_2208;
    third = 32'h0C00_0190;
    pattern = 32'h8000_4201;
    $display("bench: link mask through core resets");
    model.track_links = 1'b1;
    configure_plan_limits();
    reg_write(LINK_MASK_ADDRESS, kept);
    start_traffic(PROFILE_MASK, 30);
    measure_mask_access();

    // Core reset with a mask set, then a read offered in the first ready cycle
    while ((cycle - model.frame_base) % WORDS != 20) @(negedge clk);
    $display("bench: cycle %0d, core reset with LINK_MASK %08h", cycle, kept);
    core_reset_pulse(2, 1);
    reset_end = cycle;
    mask_access_at_ready(axi_edge_from(reset_end + 12), 1'b0, '0, reset_end, response_start);
    serial = model.event_serial(0);
    expect_mask(serial, kept, kept, "first event after a core reset");
    expect_mask(serial + 1, kept, kept, "second event after a core reset");

    // Core reset, then a write and a read offered together in the first ready cycle
    while (cycle < model.event_start(2) + 20) @(negedge clk);
    $display("bench: cycle %0d, core reset before a new LINK_MASK", cycle);
    core_reset_pulse(1, 1);
    reset_end = cycle;
    mask_access_at_ready(axi_edge_from(reset_end + 12), 1'b1, second, reset_end, response_start);
    serial = model.event_serial(0);
    if (response_start > model.event_start(1) - 1) fail("LINK_MASK write after the core reset answered too late for event 1");
    expect_mask(serial, kept, kept ^ second, "first event after a core reset, before the write");
    expect_mask(serial + 1, second, kept ^ second, "second event after a core reset, after the write");

    // A write taken just before the slave sees a core reset is answered during the reset, and the first event uses it
    while (cycle < model.event_start(2) + 20) @(negedge clk);
    axi_drive_point();
    offer = cycle;
    $display("bench: cycle %0d, LINK_MASK write and a one-cycle core reset behind it", cycle);
    ticket = issue_write(LINK_MASK_ADDRESS, third, 4'hF, 1'b1, 1'b1);
    while (cycle < offer + mask_offer_latency - 1) @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    tile_accesses = 0;
    reset_end = cycle;
    wait_write(ticket);
    response_start = write_outcome[ticket].response_start;
    $display("bench: LINK_MASK write answered %0d cycles after the core reset ended", response_start - reset_end);
    wait_running();
    serial = model.event_serial(0);
    expect_mask(serial, response_start <= reset_end + FRAME_DELAY - 1 ? third : second, second ^ third,
                "first event after a core reset with a write answered in it");

    // Boundaries in the frame phase that this reset left
    while (cycle < model.event_start(1) + 30) @(negedge clk);
    value = third ^ pattern;
    for (int offset = -2; offset <= 2; offset++) begin
      mask_boundary(value, offset);
      value ^= pattern;
    end
    stop_traffic();
    check_mask_expects();
    report_offsets();
    for (int t = 0; t < TILES; t += 3) check_counters(t);
  endtask

  // Pulse axi_rst_n with its first low sample at an offset from the next word 0, then offer LINK_MASK accesses in the
  // first ready cycle, and note the mask of the events on either side
  task automatic mask_axi_reset(int offset, int length, bit with_write, bit [31:0] value);
    bit [31:0] previous;
    int event_id;
    int start;
    int reset_end;
    int response_start;
    int serial;
    string what;
    event_id = next_event_after(8);
    start = model.event_start(event_id);
    serial = model.event_serial(event_id);
    previous = model.link_mask;
    what = $sformatf("AXI reset first sampled %0d cycles from word 0", offset);
    $display("bench: cycle %0d, %s of event %0d, LINK_MASK %08h", cycle, what, event_id, previous);
    axi_reset_at(start + offset, length);
    reset_end = cycle;
    mask_access_at_ready(reset_end + 12, with_write, value, reset_end, response_start);
    if (with_write && response_start > start + WORDS - 1) fail("LINK_MASK write after the AXI reset answered too late");
    expect_mask(serial - 1, previous, previous, what);
    expect_mask(serial, offset >= 0 ? previous : '0, previous, what);
    expect_mask(serial + 1, with_write ? value : '0, previous | value, what);

    // Set the next mask once the event after the reset has started
    while (cycle < start + WORDS + 10) @(negedge clk);
  endtask

  // Link mask through AXI resets alone
  task automatic test_mask_axi_reset();
    int reset_end;
    int ready;
    int seen_edge;
    int ticket;
    $display("bench: link mask through AXI resets");
    model.track_links = 1'b1;
    configure_plan_limits();
    reg_write(LINK_MASK_ADDRESS, 32'h1200_0C81);
    start_traffic(PROFILE_MASK, 30);
    measure_mask_access();

    // Word 0 on an axi_clk edge
    mask_axi_reset(0, 1, 1'b0, '0);
    reg_write(LINK_MASK_ADDRESS, 32'h0048_2110);
    wait_cycles(WORDS);
    mask_axi_reset(-2, 3, 1'b1, 32'h2005_0402);
    wait_cycles(WORDS);

    // Move word 0 off the axi_clk edges with a core reset. A write offered once the slave has seen the reset must
    // wait for the first ready edge, whose readies it meets in the cycle after.
    $display("bench: cycle %0d, core reset with LINK_MASK %08h", cycle, model.link_mask);
    core_reset_pulse(1, 1);
    reset_end = cycle;
    ready = axi_edge_from(reset_end + 12);
    seen_edge = axi_edge_from(reset_end + 2);
    while (cycle <= seen_edge) @(negedge clk);
    ticket = issue_write(LINK_MASK_ADDRESS, model.link_mask, 4'hF, 1'b1, 1'b1);
    wait_write(ticket);
    if (write_outcome[ticket].accept_cycle != ready + 1)
      fail($sformatf("LINK_MASK write offered in cycle %0d of a core reset taken at edge %0d, first ready edge %0d",
                     seen_edge + 1, write_outcome[ticket].accept_cycle + 1, ready));
    expect_mask(model.event_serial(0), model.link_mask, model.link_mask, "first event after a core reset");
    while (cycle < model.event_start(1) + 10) @(negedge clk);

    // Word 0 between axi_clk edges
    mask_axi_reset(-1, 1, 1'b0, '0);
    reg_write(LINK_MASK_ADDRESS, 32'h0830_1024);
    wait_cycles(WORDS);
    mask_axi_reset(1, 2, 1'b1, 32'h4102_8018);
    stop_traffic();
    check_mask_expects();
    for (int t = 0; t < TILES; t += 2) check_counters(t);
  endtask

  // Run
  initial begin
    cycle = 0;
    errors = 0;
    reports = 0;
    profile = PROFILE_RANDOM;
    valid_percent = 0;
    traffic_always = 1'b0;
    traffic_first = 1 << 30;
    traffic_last = -1;
    source_framing = 1'b0;
    source_base = 0;
    track_delay_seen = 0;
    last_word53 = -1;
    event_latency_max = 0;
    list_firsts_seen = 0;
    writes_issued = 0;
    writes_done = 0;
    reads_issued = 0;
    reads_done = 0;
    write_data_release = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    response_backpressure = 1'b0;
    axi_low_samples = 0;
    core_low_run = 0;
    tile_accesses = 0;
    bvalid_rise = 0;
    bvalid_last = 1'b0;
    rvalid_rise = 0;
    rvalid_last = 1'b0;
    order_checks = 0;
    order_cases = 0;
    axi_reset_edge = 0;
    mask_offer_latency = 0;
    mask_response_latency = 0;
    mask_read_latency = 0;
    isolated_tile = -1;
    isolated_link = -1;
    for (int i = 0; i < 8; i++) trk_history[i] = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cal_data = '0;
    cal_valid = '0;
    trk_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(LIST_DEPTH);
    $display("bench: test %s, seed %0d, list depth %0d", test_name, seed, LIST_DEPTH);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "r1_slot0": test_slot0();
      "r3_odd_even": test_odd_even();
      "r6_tail": test_tail();
      "frame_align": test_frame_align();
      "config": test_config();
      "random": test_random();
      "ties": test_ties();
      "fill_levels": test_fill_levels();
      "axi_order": test_axi_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);

    $display("bench: %0d cycles, %0d events sorted, %0d list heads seen, %0d events mismatched", cycle, model.events_finalized,
             list_firsts_seen, bad_event.num());
    if (list_firsts_seen == 0) fail("no list was seen");
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
