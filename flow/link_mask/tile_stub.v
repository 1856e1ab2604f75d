// Tile ports as a black box

(* blackbox *)
module grs_tile (
  input          clk,
  input          rst_n,
  input          frame_start,
  input  [255:0] cal_data,
  input  [3:0]   cal_valid,
  input  [255:0] trk_in,
  output [255:0] trk_out,
  output [39:0]  seam_w_out_data,
  output         seam_w_out_valid,
  output [39:0]  seam_e_out_data,
  output         seam_e_out_valid,
  input  [39:0]  seam_w_in_data,
  input          seam_w_in_valid,
  input  [39:0]  seam_e_in_data,
  input          seam_e_in_valid,
  output [39:0]  list_data,
  output         list_valid,
  output         list_first,
  input          cfg_valid,
  input          cfg_write,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output [31:0]  cfg_rdata,
  output         cfg_rvalid,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);
endmodule
