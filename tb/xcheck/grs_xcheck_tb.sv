// Four-state reset check of grs_top

`timescale 1ns / 1ps

module grs_xcheck_tb;

  localparam real PERIOD_NS = 0.94118;
  localparam int AXI_LIMIT = 64;
  localparam int AXI_ACCESSES = 9;

  // Tiles drive list_* and the seams to 0 from cycle x + 6, where x is the
  // first cycle with rst_n low.
  localparam int TILE_RESET_DELAY = 6;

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

  // Run settings
  int seed;
  int random_state;
  int reset_cycles;
  int axi_reset_cycles;
  int check_cycles;

  // Run state
  int cycle;
  int check_start;
  int check_end;
  int reset_end;
  int failures;
  int list_first_seen [8];
  int list_valid_seen;
  int accesses_done;
  bit traffic_done;

  task automatic fail(string message);
    failures++;
    $display("xcheck: FAIL %s", message);
  endtask

  // Outputs checked in every cycle: the handshake outputs must be 0 or 1,
  // and each qualified output must be known while its valid is 1. trk_out
  // carries no valid bit and scan_out only shifts in mode shift, so neither
  // is checked.
  localparam int SIGNALS = 32;
  localparam int LIST_VALID = 0;
  localparam int LIST_FIRST = 8;
  localparam int AWREADY = 16;
  localparam int WREADY = 17;
  localparam int ARREADY = 18;
  localparam int BVALID = 19;
  localparam int RVALID = 20;
  localparam int LIST_DATA = 21;
  localparam int BRESP = 29;
  localparam int RRESP = 30;
  localparam int RDATA = 31;

  string signal_name [SIGNALS];
  int unknown_count [SIGNALS];
  int first_unknown [SIGNALS];

  initial begin
    for (int t = 0; t < 8; t++) begin
      signal_name[LIST_VALID + t] = $sformatf("list_valid[%0d]", t);
      signal_name[LIST_FIRST + t] = $sformatf("list_first[%0d]", t);
      signal_name[LIST_DATA + t] = $sformatf("list_data[%0d +: 40] while list_valid[%0d]", 40 * t, t);
    end
    signal_name[AWREADY] = "s_axi_awready";
    signal_name[WREADY] = "s_axi_wready";
    signal_name[ARREADY] = "s_axi_arready";
    signal_name[BVALID] = "s_axi_bvalid";
    signal_name[RVALID] = "s_axi_rvalid";
    signal_name[BRESP] = "s_axi_bresp while s_axi_bvalid";
    signal_name[RRESP] = "s_axi_rresp while s_axi_rvalid";
    signal_name[RDATA] = "s_axi_rdata while s_axi_rvalid";
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
  end

  // Make clk, and axi_clk rising on every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // Fill the data inputs with random words
  task automatic randomize_data();
    for (int word = 0; word < 64; word++) begin
      cal_data[word*32 +: 32] = $random(random_state);
      trk_in[word*32 +: 32] = $random(random_state);
    end
    cal_valid = $random(random_state);
  endtask

  // Record one control output that is not 0 or 1
  function automatic void note_unknown(int index, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_count[index] == 0) first_unknown[index] = cycle;
      unknown_count[index]++;
    end
  endfunction

  // Record a qualified output that is unknown while its valid is 1
  function automatic void note_unknown_data(int index, logic valid, logic [63:0] value);
    if (valid === 1'b1 && $isunknown(value)) note_unknown(index, 1'bx);
  endfunction

  // Check the outputs in the middle of every core cycle
  always @(negedge clk) begin
    cycle++;
    if (cycle >= check_start && cycle < check_end) begin
      for (int t = 0; t < 8; t++) begin
        note_unknown(LIST_VALID + t, list_valid[t]);
        note_unknown(LIST_FIRST + t, list_first[t]);
        note_unknown_data(LIST_DATA + t, list_valid[t], 64'(list_data[t*40 +: 40]));
        if (list_first[t] === 1'b1) list_first_seen[t]++;
        if (list_valid[t] === 1'b1) list_valid_seen++;
      end
      note_unknown(AWREADY, s_axi_awready);
      note_unknown(WREADY, s_axi_wready);
      note_unknown(ARREADY, s_axi_arready);
      note_unknown(BVALID, s_axi_bvalid);
      note_unknown(RVALID, s_axi_rvalid);
      note_unknown_data(BRESP, s_axi_bvalid, 64'(s_axi_bresp));
      note_unknown_data(RRESP, s_axi_rvalid, 64'(s_axi_rresp));
      note_unknown_data(RDATA, s_axi_rvalid, 64'(s_axi_rdata));
    end
  end

  // Drive the AXI inputs just after an axi_clk edge and look at the
  // outputs halfway to the next one
  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic axi_sample_point();
    @(negedge axi_clk);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    bit taken;
    bit answered;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !taken; waited++) begin
      axi_sample_point();
      taken = (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
    end
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("write to %04h not taken in %0d axi_clk cycles, cycle %0d", address, AXI_LIMIT, cycle));
      return;
    end
    answered = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !answered; waited++) begin
      axi_sample_point();
      answered = (s_axi_bvalid === 1'b1);
    end
    if (!answered) begin
      fail($sformatf("write to %04h not answered in %0d axi_clk cycles, cycle %0d", address, AXI_LIMIT, cycle));
      return;
    end
    $display("xcheck: cycle %0d write %04h = %08h strobe %h, response %b", cycle, address, data, strobe, s_axi_bresp);
    if (s_axi_bresp !== expected)
      fail($sformatf("write to %04h answered %b, not %b, cycle %0d", address, s_axi_bresp, expected, cycle));
    accesses_done++;
  endtask

  task automatic axi_read(logic [15:0] address, logic [1:0] expected);
    bit taken;
    bit answered;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !taken; waited++) begin
      axi_sample_point();
      taken = (s_axi_arready === 1'b1);
    end
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("read of %04h not taken in %0d axi_clk cycles, cycle %0d", address, AXI_LIMIT, cycle));
      return;
    end
    answered = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !answered; waited++) begin
      axi_sample_point();
      answered = (s_axi_rvalid === 1'b1);
    end
    if (!answered) begin
      fail($sformatf("read of %04h not answered in %0d axi_clk cycles, cycle %0d", address, AXI_LIMIT, cycle));
      return;
    end
    $display("xcheck: cycle %0d read %04h = %08h, response %b", cycle, address, s_axi_rdata, s_axi_rresp);
    if (s_axi_rresp !== expected)
      fail($sformatf("read of %04h answered %b, not %b, cycle %0d", address, s_axi_rresp, expected, cycle));
    accesses_done++;
  endtask

  // Random link and track words every cycle
  initial begin
    #0;
    randomize_data();
    forever begin
      @(negedge clk);
      randomize_data();
    end
  end

  // Reset, then traffic and AXI accesses
  initial begin
    seed = 1;
    reset_cycles = 1;
    axi_reset_cycles = 1;
    check_cycles = 600;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    random_state = seed;

    cycle = 0;
    failures = 0;
    accesses_done = 0;
    list_valid_seen = 0;
    foreach (list_first_seen[t]) list_first_seen[t] = 0;
    check_start = TILE_RESET_DELAY;
    check_end = 1 << 30;

    // Hold both resets from the first cycle, every other input known
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    $display("xcheck: seed %0d, rst_n low for %0d clk cycles, axi_rst_n low for %0d axi_clk cycles",
             seed, reset_cycles, axi_reset_cycles);
    $display("xcheck: outputs list_valid[7:0], list_first[7:0], s_axi_awready, s_axi_wready, s_axi_arready, %s",
             "s_axi_bvalid, s_axi_rvalid; list_data, s_axi_bresp, s_axi_rresp and s_axi_rdata while valid");

    // Release each reset after its own count
    fork
      begin
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_reset_cycles) axi_drive_point();
        axi_rst_n = 1'b1;
      end
    join
    #(PERIOD_NS / 8.0);
    reset_end = cycle;
    check_end = reset_end + check_cycles;
    $display("xcheck: both resets released in cycle %0d, checking cycles %0d to %0d", reset_end, check_start,
             check_end - 1);

    // Access the slave once the core is running
    repeat (40) @(negedge clk);
    axi_read(16'h0000, 2'b00);
    axi_write(16'h0004, 32'h0000_0001, 4'hF, 2'b00);
    axi_read(16'h0004, 2'b00);
    axi_write(16'h8000 + 16'h0400 * 3 + 16'h0004 * 16'h21, 32'h0000_0404, 4'hF, 2'b00);
    axi_read(16'h8000 + 16'h0400 * 5 + 16'h0004 * 16'h21, 2'b00);
    axi_read(16'h0008, 2'b00);
    axi_read(16'h8000 + 16'h0004 * 16'h31, 2'b00);
    axi_read(16'h0100, 2'b10);
    axi_write(16'h0004, 32'h0000_0000, 4'h3, 2'b10);

    // Run out the checked window
    while (cycle < check_end) @(negedge clk);
    traffic_done = 1'b1;
  end

  // Verdict
  initial begin
    traffic_done = 1'b0;
    fork
      wait (traffic_done);
      begin
        #(PERIOD_NS * 20000);
        fail("time-out before the end of the checked window");
      end
    join_any

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0)
        fail($sformatf("%s is unknown in %0d cycles, first in cycle %0d", signal_name[index], unknown_count[index],
                       first_unknown[index]));
    end
    for (int t = 0; t < 8; t++) begin
      if (list_first_seen[t] == 0) fail($sformatf("list_first[%0d] never rose, so the tile did not run", t));
    end
    if (list_valid_seen == 0) fail("no list_valid in the checked window");
    if (accesses_done != AXI_ACCESSES)
      fail($sformatf("%0d of %0d AXI accesses completed", accesses_done, AXI_ACCESSES));
    $display("xcheck: %0d cycles checked, %0d AXI accesses, list_first seen %0d times in tile 0, %0d list entries",
             check_end - check_start, accesses_done, list_first_seen[0], list_valid_seen);
    if (failures > 0) begin
      $display("xcheck: FAIL, %0d failures", failures);
      $finish(1);
    end
    $display("xcheck: PASS");
    $finish(0);
  end

endmodule
