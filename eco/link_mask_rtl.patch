diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -16,4 +16,5 @@
 rtl/top/grs_seam_ring.sv
 rtl/top/grs_axi_slave.sv
 rtl/top/grs_cfg_fanout.sv
+rtl/top/grs_link_mask.sv
 rtl/top/grs_top.sv
diff -ruN a/rtl/top/grs_axi_slave.sv b/rtl/top/grs_axi_slave.sv
--- a/rtl/top/grs_axi_slave.sv
+++ b/rtl/top/grs_axi_slave.sv
@@ -33,10 +33,13 @@
   output logic [31:0] request_wdata,
   input  logic        answer_toggle,
   input  logic [31:0] answer_rdata,
-  input  logic        core_busy
+  input  logic        core_busy,
+
+  output logic [31:0] link_mask
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4752_5301;
+  localparam logic [15:2] LINK_MASK_ADDRESS = 14'h0004;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -71,10 +74,12 @@
   logic        read_taken;
   logic        address_global;
   logic        address_tile;
+  logic        address_mask;
   logic [1:0]  global_index;
   logic        access_error;
   logic        to_core;
   logic        control_write;
+  logic        mask_write;
   logic [31:0] local_rdata;
   logic        executing;
   logic        launch;
@@ -98,9 +103,10 @@
   assign address_global = (access_address[15:4] == '0);
   assign address_tile = (access_address[15:13] == 3'b100);
   assign global_index = access_address[3:2];
+  assign address_mask = (access_address == LINK_MASK_ADDRESS);
 
   always_comb begin
-    access_error = !(address_global || address_tile);
+    access_error = !(address_global || address_tile || address_mask);
     if (access_write && !access_strobe_full) begin
       access_error = 1'b1;
     end
@@ -118,6 +124,7 @@
   end
 
   assign control_write = access_write && !access_error && address_global && (global_index == 2'd1);
+  assign mask_write = access_write && !access_error && address_mask;
 
   always_comb begin
     local_rdata = '0;
@@ -127,6 +134,9 @@
     if (!access_error && address_global && (global_index == 2'd1)) begin
       local_rdata = {31'd0, broadcast};
     end
+    if (!access_error && address_mask) begin
+      local_rdata = link_mask;
+    end
   end
 
   // sort the outcome of each state
@@ -222,6 +232,15 @@
     end
   end
 
+  // keep the link mask, which the core end takes at event boundaries
+  always_ff @(posedge axi_clk) begin
+    if (slave_reset) begin
+      link_mask <= '0;
+    end else if (local_answer && mask_write) begin
+      link_mask <= access_wdata;
+    end
+  end
+
   // toggle the request, held in reset while either domain is in reset
   always_ff @(posedge axi_clk) begin
     if (slave_reset || core_in_reset) begin
diff -ruN a/rtl/top/grs_frame_counter.sv b/rtl/top/grs_frame_counter.sv
--- a/rtl/top/grs_frame_counter.sv
+++ b/rtl/top/grs_frame_counter.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   output logic [7:0]  frame_start,
+  output logic [7:0]  frame_last,
   output logic [5:0]  frame_slot,
   output logic [31:0] frame_count,
   output logic        frame_running
@@ -21,6 +22,7 @@
   logic       west_band_frame_start;
   logic       east_band_frame_start;
   logic [7:0] tile_band_frame_start;
+  logic [7:0] tile_band_frame_last;
 
   // count slots
   always_ff @(posedge clk) begin
@@ -64,4 +66,16 @@
 
   assign frame_start = tile_band_frame_start;
 
+  // mark the cycle before frame_start next to each tile
+  // Each copy is a block of its own, so that synthesis keeps eight
+  // registers of the same input apart, one beside each tile.
+  for (genvar t = 0; t < 8; t++) begin : g_frame_last
+    always_ff @(posedge clk) begin
+      tile_band_frame_last[t] <= launch;
+    end
+  end
+
+  assign frame_last = tile_band_frame_last;
+
+
 endmodule
diff -ruN a/rtl/top/grs_link_mask.sv b/rtl/top/grs_link_mask.sv
--- a/rtl/top/grs_link_mask.sv
+++ b/rtl/top/grs_link_mask.sv
@@ -0,0 +1,30 @@
+// Calorimeter link mask
+
+module grs_link_mask (
+  input  logic        clk,
+  input  logic [7:0]  tile_rst_n,
+  input  logic [7:0]  frame_last,
+  input  logic [31:0] link_mask,
+  input  logic [31:0] cal_valid,
+  output logic [31:0] tile_cal_valid
+);
+
+  logic [31:0] link_masked;
+
+  // take the register in the last cycle of each event
+  // link_mask is held in the axi_clk domain, whose edges are clk edges of a
+  // fixed phase, so it is sampled directly and timed as one clk period.
+  always_ff @(posedge clk) begin
+    for (int t = 0; t < 8; t++) begin
+      if (!tile_rst_n[t]) begin
+        link_masked[4*t +: 4] <= '0;
+      end else if (frame_last[t]) begin
+        link_masked[4*t +: 4] <= link_mask[4*t +: 4];
+      end
+    end
+  end
+
+  // clear the valid of every masked link
+  assign tile_cal_valid = cal_valid & ~link_masked;
+
+endmodule
diff -ruN a/rtl/top/grs_top.sv b/rtl/top/grs_top.sv
--- a/rtl/top/grs_top.sv
+++ b/rtl/top/grs_top.sv
@@ -47,6 +47,7 @@
   logic             axi_rst_n_q;
 
   logic [7:0]       frame_start;
+  logic [7:0]       frame_last;
   logic [5:0]       frame_slot;
   logic [31:0]      frame_count;
   logic             frame_running;
@@ -61,6 +62,8 @@
   logic             answer_toggle;
   logic [31:0]      answer_rdata;
   logic             core_busy;
+  logic [31:0]      link_mask;
+  logic [31:0]      tile_cal_valid;
 
   logic [7:0]       cfg_valid;
   logic [7:0]       cfg_write;
@@ -111,6 +114,7 @@
     .clk           (core_clk),
     .rst_n         (core_rst_n),
     .frame_start   (frame_start),
+    .frame_last    (frame_last),
     .frame_slot    (frame_slot),
     .frame_count   (frame_count),
     .frame_running (frame_running)
@@ -148,7 +152,18 @@
     .request_wdata     (request_wdata),
     .answer_toggle     (answer_toggle),
     .answer_rdata      (answer_rdata),
-    .core_busy         (core_busy)
+    .core_busy         (core_busy),
+    .link_mask         (link_mask)
+  );
+
+  // mask calorimeter links at event boundaries
+  grs_link_mask u_link_mask (
+    .clk            (core_clk),
+    .tile_rst_n     (tile_rst_n),
+    .frame_last     (frame_last),
+    .link_mask      (link_mask),
+    .cal_valid      (cal_valid),
+    .tile_cal_valid (tile_cal_valid)
   );
 
   // carry accesses to the tiles
@@ -202,7 +217,7 @@
     .rst_n            (tile_rst_n[0]),
     .frame_start      (frame_start[0]),
     .cal_data         (cal_data[0*256 +: 256]),
-    .cal_valid        (cal_valid[0*4 +: 4]),
+    .cal_valid        (tile_cal_valid[0*4 +: 4]),
     .trk_in           (trk_in[0*256 +: 256]),
     .trk_out          (trk_out[0*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[0]),
@@ -232,7 +247,7 @@
     .rst_n            (tile_rst_n[1]),
     .frame_start      (frame_start[1]),
     .cal_data         (cal_data[1*256 +: 256]),
-    .cal_valid        (cal_valid[1*4 +: 4]),
+    .cal_valid        (tile_cal_valid[1*4 +: 4]),
     .trk_in           (trk_in[1*256 +: 256]),
     .trk_out          (trk_out[1*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[1]),
@@ -262,7 +277,7 @@
     .rst_n            (tile_rst_n[2]),
     .frame_start      (frame_start[2]),
     .cal_data         (cal_data[2*256 +: 256]),
-    .cal_valid        (cal_valid[2*4 +: 4]),
+    .cal_valid        (tile_cal_valid[2*4 +: 4]),
     .trk_in           (trk_in[2*256 +: 256]),
     .trk_out          (trk_out[2*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[2]),
@@ -292,7 +307,7 @@
     .rst_n            (tile_rst_n[3]),
     .frame_start      (frame_start[3]),
     .cal_data         (cal_data[3*256 +: 256]),
-    .cal_valid        (cal_valid[3*4 +: 4]),
+    .cal_valid        (tile_cal_valid[3*4 +: 4]),
     .trk_in           (trk_in[3*256 +: 256]),
     .trk_out          (trk_out[3*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[3]),
@@ -322,7 +337,7 @@
     .rst_n            (tile_rst_n[4]),
     .frame_start      (frame_start[4]),
     .cal_data         (cal_data[4*256 +: 256]),
-    .cal_valid        (cal_valid[4*4 +: 4]),
+    .cal_valid        (tile_cal_valid[4*4 +: 4]),
     .trk_in           (trk_in[4*256 +: 256]),
     .trk_out          (trk_out[4*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[4]),
@@ -352,7 +367,7 @@
     .rst_n            (tile_rst_n[5]),
     .frame_start      (frame_start[5]),
     .cal_data         (cal_data[5*256 +: 256]),
-    .cal_valid        (cal_valid[5*4 +: 4]),
+    .cal_valid        (tile_cal_valid[5*4 +: 4]),
     .trk_in           (trk_in[5*256 +: 256]),
     .trk_out          (trk_out[5*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[5]),
@@ -382,7 +397,7 @@
     .rst_n            (tile_rst_n[6]),
     .frame_start      (frame_start[6]),
     .cal_data         (cal_data[6*256 +: 256]),
-    .cal_valid        (cal_valid[6*4 +: 4]),
+    .cal_valid        (tile_cal_valid[6*4 +: 4]),
     .trk_in           (trk_in[6*256 +: 256]),
     .trk_out          (trk_out[6*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[6]),
@@ -412,7 +427,7 @@
     .rst_n            (tile_rst_n[7]),
     .frame_start      (frame_start[7]),
     .cal_data         (cal_data[7*256 +: 256]),
-    .cal_valid        (cal_valid[7*4 +: 4]),
+    .cal_valid        (tile_cal_valid[7*4 +: 4]),
     .trk_in           (trk_in[7*256 +: 256]),
     .trk_out          (trk_out[7*256 +: 256]),
     .seam_w_out_data  (seam_w_out_data[7]),
