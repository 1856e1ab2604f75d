// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam int EXTRA_CYCLES = 256;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: the top selects scan_clk with test_mode and its functional
  // clocks stay low. Every other input is left open, so unknown values
  // that reach a chain show at scan_out.
`ifdef SCAN_TOP
  grs_top dut (
    .clk       (1'b0),
    .axi_clk   (1'b0),
    .scan_clk  (clock),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  grs_tile dut (
    .clk      (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int                length [CHAINS];
  bit                parity [CHAINS];
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                unknown [CHAINS];
  int                first_wrong [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] received;
  logic              expected;
  string             path;
  int                file;
  int                chain;
  int                chain_length;
  int                chain_parity;
  int                longest;
  int                cycles;
  int                seed;
  int                failed;
  int                simulated;

  initial begin
    // Read the traced chains
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      parity[k] = 1'b0;
      compared[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
      first_wrong[k] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("tb: no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb: cannot open %s", path);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) == 3) begin
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);

    // Fill the longest chain, then shift on until every chain has passed
    // at least EXTRA_CYCLES bits of the pattern to scan_out
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("tb: %0d cycles are more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("tb: shifting %0d cycles", cycles);
    $fflush();

    // Sample scan_out ahead of each rising edge, against the bit sent one
    // chain length earlier and inverted by the chain's parity
    seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      received = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 || cycle < length[k]) continue;
        expected = sent[cycle - length[k]][k] ^ parity[k];
        compared[k]++;
        if (received[k] !== expected) begin
          wrong[k]++;
          if (received[k] !== 1'b0 && received[k] !== 1'b1) unknown[k]++;
          if (first_wrong[k] < 0) first_wrong[k] = cycle;
        end
      end
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #2.5 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("tb: cycle %0d", cycle + 1);
        $fflush();
      end
    end

    // Report each chain
    failed = 0;
    simulated = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) simulated++;
      if (length[k] == 0) begin
        $display("tb: chain %0d not simulated, no trace", k);
      end else if (wrong[k] > 0) begin
        $display("tb: chain %0d mismatch in %0d of %0d bits (%0d unknown), first at cycle %0d",
                 k, wrong[k], compared[k], unknown[k], first_wrong[k]);
        failed++;
      end else begin
        $display("tb: chain %0d matches in %0d bits", k, compared[k]);
      end
    end
    $display("tb: %0d of %0d chains mismatch", failed, simulated);
    $finish;
  end

endmodule
