// Seam ring

module grs_seam_ring
  import grs_pkg::*;
(
  input  logic            clk,
  input  logic [7:0]      tile_rst_n,

  input  logic [7:0][39:0] seam_e_out_data,
  input  logic [7:0]       seam_e_out_valid,
  input  logic [7:0][39:0] seam_w_out_data,
  input  logic [7:0]       seam_w_out_valid,

  output logic [7:0][39:0] seam_w_in_data,
  output logic [7:0]       seam_w_in_valid,
  output logic [7:0][39:0] seam_e_in_data,
  output logic [7:0]       seam_e_in_valid
);

  // Valid bits are reset with the copy of rst_n that the tiles see, so a copy
  // sent before a core reset never reaches a tile after the reset ends.

  // short links, in the band above the channel between tile t and tile t+1
  logic [6:0][39:0] eastward_first_data;
  logic [6:0]       eastward_first_valid;
  logic [6:0][39:0] eastward_second_data;
  logic [6:0]       eastward_second_valid;
  logic [6:0][39:0] westward_first_data;
  logic [6:0]       westward_first_valid;
  logic [6:0][39:0] westward_second_data;
  logic [6:0]       westward_second_valid;

  // wrap from tile 7 east to tile 0 west, stages near two thirds and one third of the die width
  logic [39:0] wrap_westward_two_thirds_data;
  logic        wrap_westward_two_thirds_valid;
  logic [39:0] wrap_westward_one_third_data;
  logic        wrap_westward_one_third_valid;

  // wrap from tile 0 west to tile 7 east, stages near one third and two thirds of the die width
  logic [39:0] wrap_eastward_one_third_data;
  logic        wrap_eastward_one_third_valid;
  logic [39:0] wrap_eastward_two_thirds_data;
  logic        wrap_eastward_two_thirds_valid;

  // A west copy carries phi = phi_local + 256, so its top phi bit is zero.
  // The tile drives that output from a tie cell, which its timing model
  // gives no arc, so the ring carries the constant instead of registering it.
  localparam int WEST_ZERO_BIT = CAND_PHI_LSB + CAND_PHI_BITS - 1;
  logic [7:0][39:0] west_copy_data;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      west_copy_data[t] = seam_w_out_data[t] & ~(40'd1 << WEST_ZERO_BIT);
    end
  end

  // carry data along the short links
  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      eastward_first_data[t] <= seam_e_out_data[t];
      eastward_second_data[t] <= eastward_first_data[t];
      westward_first_data[t] <= west_copy_data[t + 1];
      westward_second_data[t] <= westward_first_data[t];
    end
  end

  // carry valid along the short links
  always_ff @(posedge clk) begin
    for (int t = 0; t < 7; t++) begin
      eastward_first_valid[t] <= tile_rst_n[t] & seam_e_out_valid[t];
      eastward_second_valid[t] <= tile_rst_n[t + 1] & eastward_first_valid[t];
      westward_first_valid[t] <= tile_rst_n[t + 1] & seam_w_out_valid[t + 1];
      westward_second_valid[t] <= tile_rst_n[t] & westward_first_valid[t];
    end
  end

  // carry the wrap westward
  always_ff @(posedge clk) begin
    wrap_westward_two_thirds_data <= seam_e_out_data[7];
    wrap_westward_one_third_data <= wrap_westward_two_thirds_data;
    wrap_westward_two_thirds_valid <= tile_rst_n[5] & seam_e_out_valid[7];
    wrap_westward_one_third_valid <= tile_rst_n[2] & wrap_westward_two_thirds_valid;
  end

  // carry the wrap eastward
  always_ff @(posedge clk) begin
    wrap_eastward_one_third_data <= west_copy_data[0];
    wrap_eastward_two_thirds_data <= wrap_eastward_one_third_data;
    wrap_eastward_one_third_valid <= tile_rst_n[2] & seam_w_out_valid[0];
    wrap_eastward_two_thirds_valid <= tile_rst_n[5] & wrap_eastward_one_third_valid;
  end

  // deliver to the west inputs
  always_comb begin
    seam_w_in_data[0] = wrap_westward_one_third_data;
    seam_w_in_valid[0] = wrap_westward_one_third_valid;
    for (int t = 1; t < 8; t++) begin
      seam_w_in_data[t] = eastward_second_data[t - 1];
      seam_w_in_valid[t] = eastward_second_valid[t - 1];
    end
  end

  // deliver to the east inputs
  always_comb begin
    for (int t = 0; t < 7; t++) begin
      seam_e_in_data[t] = westward_second_data[t];
      seam_e_in_valid[t] = westward_second_valid[t];
    end
    seam_e_in_data[7] = wrap_eastward_two_thirds_data;
    seam_e_in_valid[7] = wrap_eastward_two_thirds_valid;
  end

endmodule
