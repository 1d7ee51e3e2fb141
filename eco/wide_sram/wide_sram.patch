diff -ruN a/rtl/cle_front.sv b/rtl/cle_front.sv
--- a/rtl/cle_front.sv	2026-12-24 21:02:47.871384424 +0000
+++ b/rtl/cle_front.sv	2026-12-24 21:32:16.009502597 +0000
@@ -24,7 +24,7 @@
   localparam int E = LAG_ENGINES;
 
   logic gclk_front;
-  logic gclk_slice [6];
+  logic gclk_pair [3];
 
   logic       start_q;
   logic       lock_busy;
@@ -68,47 +68,26 @@
     .gclk    (gclk_front)
   );
 
-  cle_clock_gate u_cg_slice0 (
+  cle_clock_gate u_cg_pair0 (
     .clk     (clk),
     .enable  (slice_req | (tail_slice != 4'd0)),
     .force_on(rst),
     .scan_en (scan_en),
-    .gclk    (gclk_slice[0])
+    .gclk    (gclk_pair[0])
   );
-  cle_clock_gate u_cg_slice1 (
+  cle_clock_gate u_cg_pair1 (
     .clk     (clk),
     .enable  (slice_req | (tail_slice != 4'd0)),
     .force_on(rst),
     .scan_en (scan_en),
-    .gclk    (gclk_slice[1])
+    .gclk    (gclk_pair[1])
   );
-  cle_clock_gate u_cg_slice2 (
+  cle_clock_gate u_cg_pair2 (
     .clk     (clk),
     .enable  (slice_req | (tail_slice != 4'd0)),
     .force_on(rst),
     .scan_en (scan_en),
-    .gclk    (gclk_slice[2])
-  );
-  cle_clock_gate u_cg_slice3 (
-    .clk     (clk),
-    .enable  (slice_req | (tail_slice != 4'd0)),
-    .force_on(rst),
-    .scan_en (scan_en),
-    .gclk    (gclk_slice[3])
-  );
-  cle_clock_gate u_cg_slice4 (
-    .clk     (clk),
-    .enable  (slice_req | (tail_slice != 4'd0)),
-    .force_on(rst),
-    .scan_en (scan_en),
-    .gclk    (gclk_slice[4])
-  );
-  cle_clock_gate u_cg_slice5 (
-    .clk     (clk),
-    .enable  (slice_req | (tail_slice != 4'd0)),
-    .force_on(rst),
-    .scan_en (scan_en),
-    .gclk    (gclk_slice[5])
+    .gclk    (gclk_pair[2])
   );
   // capture and lock
   logic [335:0] cap_data;
@@ -318,7 +297,7 @@
   );
 
   cle_avg_slice #(.G(0), .LAG_ENGINES(E)) u_avg_slice0 (
-    .clk       (gclk_slice[0]),
+    .clk       (gclk_pair[0]),
     .rst       (rst),
     .q_ce_a    (band_q[0][3]),
     .q_we_a    (band_q[0][2]),
@@ -349,30 +328,16 @@
     .psum      (slice_psum[0])
   );
 
-  cle_sram_256x128 u_avg_ram_a0 (
-    .clk (gclk_slice[0]),
-    .ce  (ram0_ce_a),
-    .we  (ram0_we_a),
-    .addr(ram0_addr_a),
-    .wd  (ram0_wd),
-    .rd  (ram0_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b0 (
-    .clk (gclk_slice[0]),
-    .ce  (ram0_ce_b),
-    .we  (ram0_we_b),
-    .addr(ram0_addr_b),
-    .wd  (ram0_wd),
-    .rd  (ram0_rd_b)
-  );
   // slice 1
+  // the pair's macros take their controls from slice 0, so these are unloaded
+  /* verilator lint_off UNUSEDSIGNAL */
   logic         ram1_ce_a;
   logic         ram1_we_a;
   logic         ram1_ce_b;
   logic         ram1_we_b;
   logic [7:0]   ram1_addr_a;
   logic [7:0]   ram1_addr_b;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [127:0] ram1_wd;
   logic [127:0] ram1_rd_a;
   logic [127:0] ram1_rd_b;
@@ -388,7 +353,7 @@
   );
 
   cle_avg_slice #(.G(1), .LAG_ENGINES(E)) u_avg_slice1 (
-    .clk       (gclk_slice[1]),
+    .clk       (gclk_pair[0]),
     .rst       (rst),
     .q_ce_a    (band_q[1][3]),
     .q_we_a    (band_q[1][2]),
@@ -419,23 +384,25 @@
     .psum      (slice_psum[1])
   );
 
-  cle_sram_256x128 u_avg_ram_a1 (
-    .clk (gclk_slice[1]),
-    .ce  (ram1_ce_a),
-    .we  (ram1_we_a),
-    .addr(ram1_addr_a),
-    .wd  (ram1_wd),
-    .rd  (ram1_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b1 (
-    .clk (gclk_slice[1]),
-    .ce  (ram1_ce_b),
-    .we  (ram1_we_b),
-    .addr(ram1_addr_b),
-    .wd  (ram1_wd),
-    .rd  (ram1_rd_b)
+  // column groups 0 and 1 share a macro of each set; slice 0 drives its controls
+  cle_sram_256x256 u_avg_ram_a0 (
+    .clk (gclk_pair[0]),
+    .ce  (ram0_ce_a),
+    .we  (ram0_we_a),
+    .addr(ram0_addr_a),
+    .wd  ({ram1_wd, ram0_wd}),
+    .rd  ({ram1_rd_a, ram0_rd_a})
   );
+
+  cle_sram_256x256 u_avg_ram_b0 (
+    .clk (gclk_pair[0]),
+    .ce  (ram0_ce_b),
+    .we  (ram0_we_b),
+    .addr(ram0_addr_b),
+    .wd  ({ram1_wd, ram0_wd}),
+    .rd  ({ram1_rd_b, ram0_rd_b})
+  );
+
   // slice 2
   logic         ram2_ce_a;
   logic         ram2_we_a;
@@ -458,7 +425,7 @@
   );
 
   cle_avg_slice #(.G(2), .LAG_ENGINES(E)) u_avg_slice2 (
-    .clk       (gclk_slice[2]),
+    .clk       (gclk_pair[1]),
     .rst       (rst),
     .q_ce_a    (band_q[2][3]),
     .q_we_a    (band_q[2][2]),
@@ -489,30 +456,16 @@
     .psum      (slice_psum[2])
   );
 
-  cle_sram_256x128 u_avg_ram_a2 (
-    .clk (gclk_slice[2]),
-    .ce  (ram2_ce_a),
-    .we  (ram2_we_a),
-    .addr(ram2_addr_a),
-    .wd  (ram2_wd),
-    .rd  (ram2_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b2 (
-    .clk (gclk_slice[2]),
-    .ce  (ram2_ce_b),
-    .we  (ram2_we_b),
-    .addr(ram2_addr_b),
-    .wd  (ram2_wd),
-    .rd  (ram2_rd_b)
-  );
   // slice 3
+  // the pair's macros take their controls from slice 2, so these are unloaded
+  /* verilator lint_off UNUSEDSIGNAL */
   logic         ram3_ce_a;
   logic         ram3_we_a;
   logic         ram3_ce_b;
   logic         ram3_we_b;
   logic [7:0]   ram3_addr_a;
   logic [7:0]   ram3_addr_b;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [127:0] ram3_wd;
   logic [127:0] ram3_rd_a;
   logic [127:0] ram3_rd_b;
@@ -528,7 +481,7 @@
   );
 
   cle_avg_slice #(.G(3), .LAG_ENGINES(E)) u_avg_slice3 (
-    .clk       (gclk_slice[3]),
+    .clk       (gclk_pair[1]),
     .rst       (rst),
     .q_ce_a    (band_q[3][3]),
     .q_we_a    (band_q[3][2]),
@@ -559,23 +512,25 @@
     .psum      (slice_psum[3])
   );
 
-  cle_sram_256x128 u_avg_ram_a3 (
-    .clk (gclk_slice[3]),
-    .ce  (ram3_ce_a),
-    .we  (ram3_we_a),
-    .addr(ram3_addr_a),
-    .wd  (ram3_wd),
-    .rd  (ram3_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b3 (
-    .clk (gclk_slice[3]),
-    .ce  (ram3_ce_b),
-    .we  (ram3_we_b),
-    .addr(ram3_addr_b),
-    .wd  (ram3_wd),
-    .rd  (ram3_rd_b)
+  // column groups 2 and 3 share a macro of each set; slice 2 drives its controls
+  cle_sram_256x256 u_avg_ram_a1 (
+    .clk (gclk_pair[1]),
+    .ce  (ram2_ce_a),
+    .we  (ram2_we_a),
+    .addr(ram2_addr_a),
+    .wd  ({ram3_wd, ram2_wd}),
+    .rd  ({ram3_rd_a, ram2_rd_a})
+  );
+
+  cle_sram_256x256 u_avg_ram_b1 (
+    .clk (gclk_pair[1]),
+    .ce  (ram2_ce_b),
+    .we  (ram2_we_b),
+    .addr(ram2_addr_b),
+    .wd  ({ram3_wd, ram2_wd}),
+    .rd  ({ram3_rd_b, ram2_rd_b})
   );
+
   // slice 4
   logic         ram4_ce_a;
   logic         ram4_we_a;
@@ -598,7 +553,7 @@
   );
 
   cle_avg_slice #(.G(4), .LAG_ENGINES(E)) u_avg_slice4 (
-    .clk       (gclk_slice[4]),
+    .clk       (gclk_pair[2]),
     .rst       (rst),
     .q_ce_a    (band_q[4][3]),
     .q_we_a    (band_q[4][2]),
@@ -629,30 +584,16 @@
     .psum      (slice_psum[4])
   );
 
-  cle_sram_256x128 u_avg_ram_a4 (
-    .clk (gclk_slice[4]),
-    .ce  (ram4_ce_a),
-    .we  (ram4_we_a),
-    .addr(ram4_addr_a),
-    .wd  (ram4_wd),
-    .rd  (ram4_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b4 (
-    .clk (gclk_slice[4]),
-    .ce  (ram4_ce_b),
-    .we  (ram4_we_b),
-    .addr(ram4_addr_b),
-    .wd  (ram4_wd),
-    .rd  (ram4_rd_b)
-  );
   // slice 5
+  // the pair's macros take their controls from slice 4, so these are unloaded
+  /* verilator lint_off UNUSEDSIGNAL */
   logic         ram5_ce_a;
   logic         ram5_we_a;
   logic         ram5_ce_b;
   logic         ram5_we_b;
   logic [7:0]   ram5_addr_a;
   logic [7:0]   ram5_addr_b;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [127:0] ram5_wd;
   logic [127:0] ram5_rd_a;
   logic [127:0] ram5_rd_b;
@@ -668,7 +609,7 @@
   );
 
   cle_avg_slice #(.G(5), .LAG_ENGINES(E)) u_avg_slice5 (
-    .clk       (gclk_slice[5]),
+    .clk       (gclk_pair[2]),
     .rst       (rst),
     .q_ce_a    (band_q[5][3]),
     .q_we_a    (band_q[5][2]),
@@ -699,23 +640,25 @@
     .psum      (slice_psum[5])
   );
 
-  cle_sram_256x128 u_avg_ram_a5 (
-    .clk (gclk_slice[5]),
-    .ce  (ram5_ce_a),
-    .we  (ram5_we_a),
-    .addr(ram5_addr_a),
-    .wd  (ram5_wd),
-    .rd  (ram5_rd_a)
-  );
-
-  cle_sram_256x128 u_avg_ram_b5 (
-    .clk (gclk_slice[5]),
-    .ce  (ram5_ce_b),
-    .we  (ram5_we_b),
-    .addr(ram5_addr_b),
-    .wd  (ram5_wd),
-    .rd  (ram5_rd_b)
+  // column groups 4 and 5 share a macro of each set; slice 4 drives its controls
+  cle_sram_256x256 u_avg_ram_a2 (
+    .clk (gclk_pair[2]),
+    .ce  (ram4_ce_a),
+    .we  (ram4_we_a),
+    .addr(ram4_addr_a),
+    .wd  ({ram5_wd, ram4_wd}),
+    .rd  ({ram5_rd_a, ram4_rd_a})
+  );
+
+  cle_sram_256x256 u_avg_ram_b2 (
+    .clk (gclk_pair[2]),
+    .ce  (ram4_ce_b),
+    .we  (ram4_we_b),
+    .addr(ram4_addr_b),
+    .wd  ({ram5_wd, ram4_wd}),
+    .rd  ({ram5_rd_b, ram4_rd_b})
   );
+
   // final adders, accumulators and results
   cle_corr_accum #(.LAG_ENGINES(E)) u_corr_accum (
     .clk        (gclk_front),
diff -ruN a/rtl/cle_sram_256x128.sv b/rtl/cle_sram_256x128.sv
--- a/rtl/cle_sram_256x128.sv	2026-12-24 21:02:47.871926560 +0000
+++ b/rtl/cle_sram_256x128.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,19 +0,0 @@
-module cle_sram_256x128 (
-  input  logic         clk,
-  input  logic         ce,
-  input  logic         we,
-  input  logic [7:0]   addr,
-  input  logic [127:0] wd,
-  output logic [127:0] rd
-);
-
-  fakeram_256x128 u_macro (
-    .clk    (clk),
-    .ce_in  (ce),
-    .we_in  (we),
-    .addr_in(addr),
-    .wd_in  (wd),
-    .rd_out (rd)
-  );
-
-endmodule
diff -ruN a/rtl/cle_sram_256x256.sv b/rtl/cle_sram_256x256.sv
--- a/rtl/cle_sram_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cle_sram_256x256.sv	2026-12-24 21:02:52.168503400 +0000
@@ -0,0 +1,19 @@
+module cle_sram_256x256 (
+  input  logic         clk,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wd,
+  output logic [255:0] rd
+);
+
+  fakeram7_256x256 u_macro (
+    .clk    (clk),
+    .ce_in  (ce),
+    .we_in  (we),
+    .addr_in(addr),
+    .wd_in  (wd),
+    .rd_out (rd)
+  );
+
+endmodule
