// Rila-GRS top

module grs_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic [2047:0] cal_data,
  input  logic [31:0]   cal_valid,
  input  logic [2047:0] trk_in,
  output logic [2047:0] trk_out,
  output logic [319:0]  list_data,
  output logic [7:0]    list_valid,
  output logic [7:0]    list_first,

  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic             core_clk;
  logic             slave_clk;

  logic             core_rst_n;
  logic [7:0]       tile_rst_n;
  logic             axi_rst_n_q;

  logic [7:0]       frame_start;
  logic [7:0]       frame_last;
  logic [5:0]       frame_slot;
  logic [31:0]      frame_count;
  logic             frame_running;

  logic             request_toggle;
  logic             request_write;
  logic             request_frame;
  logic             request_broadcast;
  logic [2:0]       request_tile;
  logic [7:0]       request_register;
  logic [31:0]      request_wdata;
  logic             answer_toggle;
  logic [31:0]      answer_rdata;
  logic             core_busy;
  logic [31:0]      link_mask;
  logic [31:0]      tile_cal_valid;

  logic [7:0]       cfg_valid;
  logic [7:0]       cfg_write;
  logic [7:0][7:0]  cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       cfg_rvalid;

  logic [7:0][39:0] seam_w_out_data;
  logic [7:0]       seam_w_out_valid;
  logic [7:0][39:0] seam_e_out_data;
  logic [7:0]       seam_e_out_valid;
  logic [7:0][39:0] seam_w_in_data;
  logic [7:0]       seam_w_in_valid;
  logic [7:0][39:0] seam_e_in_data;
  logic [7:0]       seam_e_in_valid;

  logic [8:0][15:0] scan_link;

  // select scan_clk in test mode
  grs_clock_mux u_clk_mux (
    .functional_clk (clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  grs_clock_mux u_axi_clk_mux (
    .functional_clk (axi_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (slave_clk)
  );

  // distribute the resets
  grs_reset_pipe u_reset_pipe (
    .clk         (core_clk),
    .axi_clk     (slave_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .core_rst_n  (core_rst_n),
    .tile_rst_n  (tile_rst_n),
    .axi_rst_n_q (axi_rst_n_q)
  );

  // count event frames
  grs_frame_counter u_frame_counter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .frame_last    (frame_last),
    .frame_slot    (frame_slot),
    .frame_count   (frame_count),
    .frame_running (frame_running)
  );

  // serve the AXI4-Lite port
  grs_axi_slave u_axi_slave (
    .axi_clk           (slave_clk),
    .axi_rst_n         (axi_rst_n),
    .axi_rst_n_q       (axi_rst_n_q),
    .core_rst_n        (core_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_frame     (request_frame),
    .request_broadcast (request_broadcast),
    .request_tile      (request_tile),
    .request_register  (request_register),
    .request_wdata     (request_wdata),
    .answer_toggle     (answer_toggle),
    .answer_rdata      (answer_rdata),
    .core_busy         (core_busy),
    .link_mask         (link_mask)
  );

  // mask calorimeter links at event boundaries
  grs_link_mask u_link_mask (
    .clk            (core_clk),
    .tile_rst_n     (tile_rst_n),
    .frame_last     (frame_last),
    .link_mask      (link_mask),
    .cal_valid      (cal_valid),
    .tile_cal_valid (tile_cal_valid)
  );

  // carry accesses to the tiles
  grs_cfg_fanout u_cfg_fanout (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_rst_n_q),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_frame     (request_frame),
    .request_broadcast (request_broadcast),
    .request_tile      (request_tile),
    .request_register  (request_register),
    .request_wdata     (request_wdata),
    .answer_toggle     (answer_toggle),
    .answer_rdata      (answer_rdata),
    .busy              (core_busy),
    .frame_slot        (frame_slot),
    .frame_count       (frame_count),
    .frame_running     (frame_running),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_rvalid        (cfg_rvalid)
  );

  // join the seams, the wrap included
  grs_seam_ring u_seam_ring (
    .clk              (core_clk),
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

  // chain the tiles from west to east
  // Scan stitching joins the top's own flops into chain k on the link between the tiles they lie between.
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[8];

  // sector tiles, sector t in u_tile<t>
  grs_tile u_tile0 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[0]),
    .frame_start      (frame_start[0]),
    .cal_data         (cal_data[0*256 +: 256]),
    .cal_valid        (tile_cal_valid[0*4 +: 4]),
    .trk_in           (trk_in[0*256 +: 256]),
    .trk_out          (trk_out[0*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[0]),
    .seam_w_out_valid (seam_w_out_valid[0]),
    .seam_e_out_data  (seam_e_out_data[0]),
    .seam_e_out_valid (seam_e_out_valid[0]),
    .seam_w_in_data   (seam_w_in_data[0]),
    .seam_w_in_valid  (seam_w_in_valid[0]),
    .seam_e_in_data   (seam_e_in_data[0]),
    .seam_e_in_valid  (seam_e_in_valid[0]),
    .list_data        (list_data[0*40 +: 40]),
    .list_valid       (list_valid[0]),
    .list_first       (list_first[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_rvalid       (cfg_rvalid[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1])
  );

  grs_tile u_tile1 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[1]),
    .frame_start      (frame_start[1]),
    .cal_data         (cal_data[1*256 +: 256]),
    .cal_valid        (tile_cal_valid[1*4 +: 4]),
    .trk_in           (trk_in[1*256 +: 256]),
    .trk_out          (trk_out[1*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[1]),
    .seam_w_out_valid (seam_w_out_valid[1]),
    .seam_e_out_data  (seam_e_out_data[1]),
    .seam_e_out_valid (seam_e_out_valid[1]),
    .seam_w_in_data   (seam_w_in_data[1]),
    .seam_w_in_valid  (seam_w_in_valid[1]),
    .seam_e_in_data   (seam_e_in_data[1]),
    .seam_e_in_valid  (seam_e_in_valid[1]),
    .list_data        (list_data[1*40 +: 40]),
    .list_valid       (list_valid[1]),
    .list_first       (list_first[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_rvalid       (cfg_rvalid[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2])
  );

  grs_tile u_tile2 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[2]),
    .frame_start      (frame_start[2]),
    .cal_data         (cal_data[2*256 +: 256]),
    .cal_valid        (tile_cal_valid[2*4 +: 4]),
    .trk_in           (trk_in[2*256 +: 256]),
    .trk_out          (trk_out[2*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[2]),
    .seam_w_out_valid (seam_w_out_valid[2]),
    .seam_e_out_data  (seam_e_out_data[2]),
    .seam_e_out_valid (seam_e_out_valid[2]),
    .seam_w_in_data   (seam_w_in_data[2]),
    .seam_w_in_valid  (seam_w_in_valid[2]),
    .seam_e_in_data   (seam_e_in_data[2]),
    .seam_e_in_valid  (seam_e_in_valid[2]),
    .list_data        (list_data[2*40 +: 40]),
    .list_valid       (list_valid[2]),
    .list_first       (list_first[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_rvalid       (cfg_rvalid[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3])
  );

  grs_tile u_tile3 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[3]),
    .frame_start      (frame_start[3]),
    .cal_data         (cal_data[3*256 +: 256]),
    .cal_valid        (tile_cal_valid[3*4 +: 4]),
    .trk_in           (trk_in[3*256 +: 256]),
    .trk_out          (trk_out[3*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[3]),
    .seam_w_out_valid (seam_w_out_valid[3]),
    .seam_e_out_data  (seam_e_out_data[3]),
    .seam_e_out_valid (seam_e_out_valid[3]),
    .seam_w_in_data   (seam_w_in_data[3]),
    .seam_w_in_valid  (seam_w_in_valid[3]),
    .seam_e_in_data   (seam_e_in_data[3]),
    .seam_e_in_valid  (seam_e_in_valid[3]),
    .list_data        (list_data[3*40 +: 40]),
    .list_valid       (list_valid[3]),
    .list_first       (list_first[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_rvalid       (cfg_rvalid[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4])
  );

  grs_tile u_tile4 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[4]),
    .frame_start      (frame_start[4]),
    .cal_data         (cal_data[4*256 +: 256]),
    .cal_valid        (tile_cal_valid[4*4 +: 4]),
    .trk_in           (trk_in[4*256 +: 256]),
    .trk_out          (trk_out[4*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[4]),
    .seam_w_out_valid (seam_w_out_valid[4]),
    .seam_e_out_data  (seam_e_out_data[4]),
    .seam_e_out_valid (seam_e_out_valid[4]),
    .seam_w_in_data   (seam_w_in_data[4]),
    .seam_w_in_valid  (seam_w_in_valid[4]),
    .seam_e_in_data   (seam_e_in_data[4]),
    .seam_e_in_valid  (seam_e_in_valid[4]),
    .list_data        (list_data[4*40 +: 40]),
    .list_valid       (list_valid[4]),
    .list_first       (list_first[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_write        (cfg_write[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_wdata        (cfg_wdata[4]),
    .cfg_rdata        (cfg_rdata[4]),
    .cfg_rvalid       (cfg_rvalid[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[4]),
    .scan_out         (scan_link[5])
  );

  grs_tile u_tile5 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[5]),
    .frame_start      (frame_start[5]),
    .cal_data         (cal_data[5*256 +: 256]),
    .cal_valid        (tile_cal_valid[5*4 +: 4]),
    .trk_in           (trk_in[5*256 +: 256]),
    .trk_out          (trk_out[5*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[5]),
    .seam_w_out_valid (seam_w_out_valid[5]),
    .seam_e_out_data  (seam_e_out_data[5]),
    .seam_e_out_valid (seam_e_out_valid[5]),
    .seam_w_in_data   (seam_w_in_data[5]),
    .seam_w_in_valid  (seam_w_in_valid[5]),
    .seam_e_in_data   (seam_e_in_data[5]),
    .seam_e_in_valid  (seam_e_in_valid[5]),
    .list_data        (list_data[5*40 +: 40]),
    .list_valid       (list_valid[5]),
    .list_first       (list_first[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_write        (cfg_write[5]),
    .cfg_addr         (cfg_addr[5]),
    .cfg_wdata        (cfg_wdata[5]),
    .cfg_rdata        (cfg_rdata[5]),
    .cfg_rvalid       (cfg_rvalid[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[5]),
    .scan_out         (scan_link[6])
  );

  grs_tile u_tile6 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[6]),
    .frame_start      (frame_start[6]),
    .cal_data         (cal_data[6*256 +: 256]),
    .cal_valid        (tile_cal_valid[6*4 +: 4]),
    .trk_in           (trk_in[6*256 +: 256]),
    .trk_out          (trk_out[6*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[6]),
    .seam_w_out_valid (seam_w_out_valid[6]),
    .seam_e_out_data  (seam_e_out_data[6]),
    .seam_e_out_valid (seam_e_out_valid[6]),
    .seam_w_in_data   (seam_w_in_data[6]),
    .seam_w_in_valid  (seam_w_in_valid[6]),
    .seam_e_in_data   (seam_e_in_data[6]),
    .seam_e_in_valid  (seam_e_in_valid[6]),
    .list_data        (list_data[6*40 +: 40]),
    .list_valid       (list_valid[6]),
    .list_first       (list_first[6]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_write        (cfg_write[6]),
    .cfg_addr         (cfg_addr[6]),
    .cfg_wdata        (cfg_wdata[6]),
    .cfg_rdata        (cfg_rdata[6]),
    .cfg_rvalid       (cfg_rvalid[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[6]),
    .scan_out         (scan_link[7])
  );

  grs_tile u_tile7 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n[7]),
    .frame_start      (frame_start[7]),
    .cal_data         (cal_data[7*256 +: 256]),
    .cal_valid        (tile_cal_valid[7*4 +: 4]),
    .trk_in           (trk_in[7*256 +: 256]),
    .trk_out          (trk_out[7*256 +: 256]),
    .seam_w_out_data  (seam_w_out_data[7]),
    .seam_w_out_valid (seam_w_out_valid[7]),
    .seam_e_out_data  (seam_e_out_data[7]),
    .seam_e_out_valid (seam_e_out_valid[7]),
    .seam_w_in_data   (seam_w_in_data[7]),
    .seam_w_in_valid  (seam_w_in_valid[7]),
    .seam_e_in_data   (seam_e_in_data[7]),
    .seam_e_in_valid  (seam_e_in_valid[7]),
    .list_data        (list_data[7*40 +: 40]),
    .list_valid       (list_valid[7]),
    .list_first       (list_first[7]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_write        (cfg_write[7]),
    .cfg_addr         (cfg_addr[7]),
    .cfg_wdata        (cfg_wdata[7]),
    .cfg_rdata        (cfg_rdata[7]),
    .cfg_rvalid       (cfg_rvalid[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[7]),
    .scan_out         (scan_link[8])
  );

endmodule
