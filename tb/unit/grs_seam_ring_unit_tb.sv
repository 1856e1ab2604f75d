// Seam ring unit bench

`timescale 1ps/1ps

module grs_seam_ring_unit_tb;

  logic            clk;
  logic [7:0]      tile_rst_n;
  logic [7:0][39:0] seam_e_out_data;
  logic [7:0]       seam_e_out_valid;
  logic [7:0][39:0] seam_w_out_data;
  logic [7:0]       seam_w_out_valid;
  logic [7:0][39:0] seam_w_in_data;
  logic [7:0]       seam_w_in_valid;
  logic [7:0][39:0] seam_e_in_data;
  logic [7:0]       seam_e_in_valid;

  int cycle;
  int errors;
  int checks;

  // history of what the tiles sent, by cycle
  logic [7:0][39:0] sent_e_data [0:511];
  logic [7:0]       sent_e_valid [0:511];
  logic [7:0][39:0] sent_w_data [0:511];
  logic [7:0]       sent_w_valid [0:511];
  logic [7:0]       reset_history [0:511];

  grs_seam_ring dut (
    .clk              (clk),
    .tile_rst_n       (tile_rst_n),
    .seam_e_out_data  (seam_e_out_data),
    .seam_e_out_valid (seam_e_out_valid),
    .seam_w_out_data  (seam_w_out_data),
    .seam_w_out_valid (seam_w_out_valid),
    .seam_w_in_data   (seam_w_in_data),
    .seam_w_in_valid  (seam_w_in_valid),
    .seam_e_in_data   (seam_e_in_data),
    .seam_e_in_valid  (seam_e_in_valid)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #470;
      clk = 1'b1;
      #470;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive random copies at the falling edge and record them
  always @(negedge clk) begin
    for (int t = 0; t < 8; t++) begin
      seam_e_out_data[t] = {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
      // keep phi bit 9 of a west copy at zero, as the format has it
      seam_w_out_data[t] = {$urandom, $urandom} & 40'hFE_FFFF_FFFF;
    end
    seam_e_out_valid = 8'($urandom);
    seam_w_out_valid = 8'($urandom);
    sent_e_data[cycle] = seam_e_out_data;
    sent_e_valid[cycle] = seam_e_out_valid;
    sent_w_data[cycle] = seam_w_out_data;
    sent_w_valid[cycle] = seam_w_out_valid;
  end

  // check every link two cycles later, the wrap included
  // A tile's pin reset flushes the ring: a valid is delivered only if the
  // reset copy was high in both cycles in which the copy passed the stages.
  always @(negedge clk) begin
    #1;
    reset_history[cycle] = tile_rst_n;
    if (cycle >= 4) begin
      for (int t = 0; t < 8; t++) begin
        int west;
        int east;
        logic expect_w_valid;
        logic expect_e_valid;
        west = (t + 7) % 8;
        east = (t + 1) % 8;
        expect_w_valid = sent_e_valid[cycle - 2][west] && (reset_history[cycle - 2] == 8'hFF) && (reset_history[cycle - 1] == 8'hFF);
        expect_e_valid = sent_w_valid[cycle - 2][east] && (reset_history[cycle - 2] == 8'hFF) && (reset_history[cycle - 1] == 8'hFF);
        checks++;
        if (seam_w_in_valid[t] !== expect_w_valid) begin
          $display("ERROR cycle %0d tile %0d west input valid %b, expected %b", cycle, t, seam_w_in_valid[t], expect_w_valid);
          errors++;
        end
        if (seam_e_in_valid[t] !== expect_e_valid) begin
          $display("ERROR cycle %0d tile %0d east input valid %b, expected %b", cycle, t, seam_e_in_valid[t], expect_e_valid);
          errors++;
        end
        if (expect_w_valid && (seam_w_in_data[t] !== sent_e_data[cycle - 2][west])) begin
          $display("ERROR cycle %0d tile %0d west input data %h, expected %h", cycle, t, seam_w_in_data[t], sent_e_data[cycle - 2][west]);
          errors++;
        end
        if (expect_e_valid && (seam_e_in_data[t] !== sent_w_data[cycle - 2][east])) begin
          $display("ERROR cycle %0d tile %0d east input data %h, expected %h", cycle, t, seam_e_in_data[t], sent_w_data[cycle - 2][east]);
          errors++;
        end
      end
    end
  end

  // run traffic, then one-cycle and longer resets
  initial begin
    tile_rst_n = 8'h00;
    repeat (5) @(negedge clk);
    tile_rst_n = 8'hFF;
    $display("ring: random traffic on all 16 links");
    repeat (200) @(negedge clk);
    $display("ring: one-cycle reset");
    tile_rst_n = 8'h00;
    @(negedge clk);
    tile_rst_n = 8'hFF;
    repeat (50) @(negedge clk);
    $display("ring: three-cycle reset");
    tile_rst_n = 8'h00;
    repeat (3) @(negedge clk);
    tile_rst_n = 8'hFF;
    repeat (100) @(negedge clk);
    if (errors == 0) begin
      $display("ring: %0d link checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
