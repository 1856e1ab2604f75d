// Calorimeter link mask

module grs_link_mask (
  input  logic        clk,
  input  logic [7:0]  tile_rst_n,
  input  logic [7:0]  frame_last,
  input  logic [31:0] link_mask,
  input  logic [31:0] cal_valid,
  output logic [31:0] tile_cal_valid
);

  logic [31:0] link_masked;

  // take the register in the last cycle of each event
  // link_mask is held in the axi_clk domain, whose edges are clk edges of a
  // fixed phase, so it is sampled directly and timed as one clk period.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!tile_rst_n[t]) begin
        link_masked[4*t +: 4] <= '0;
      end else if (frame_last[t]) begin
        link_masked[4*t +: 4] <= link_mask[4*t +: 4];
      end
    end
  end

  // clear the valid of every masked link
  assign tile_cal_valid = cal_valid & ~link_masked;

endmodule
