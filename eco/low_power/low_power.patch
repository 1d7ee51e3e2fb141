diff -ruN a/rtl/cle_capture.sv b/rtl/cle_capture.sv
--- a/rtl/cle_capture.sv
+++ b/rtl/cle_capture.sv
@@ -1,5 +1,8 @@
 module cle_capture (
   input  logic         clk,
+  input  logic         rst,
+  input  logic         scan_en,
+  input  logic         enable,
   input  logic [335:0] adc_data,
   input  logic         adc_valid,
   output logic [335:0] cap_data,
@@ -7,17 +10,65 @@
   output logic [47:0]  cap_bits
 );
 
-  logic [335:0] stage1_data;
-  logic         stage1_valid;
+  // one register opens the isolation and both gates, an edge after enable and in reset
+  logic open_q;
 
-  // both stages run every edge, valid or not
   always_ff @(posedge clk) begin
-    stage1_data  <= adc_data;
-    stage1_valid <= adc_valid;
-    cap_data     <= stage1_data;
+    open_q <= enable | rst;
+  end
+
+  // isolation at the pins
+  logic [336:0] pins;
+  logic [336:0] iso;
+
+  assign pins = {adc_valid, adc_data};
+
+  for (genvar i = 0; i < 337; i++) begin : g_iso
+    AND2x2_ASAP7_75t_R u_and (
+      .A(pins[i]),
+      .B(open_q),
+      .Y(iso[i])
+    );
+  end
+
+  // gates for words 0 to 23, and for words 24 to 47 with the valid bit
+  logic gclk_low;
+  logic gclk_high;
+
+  ICGx1_ASAP7_75t_R u_icg_low (
+    .CLK (clk),
+    .ENA (open_q),
+    .SE  (scan_en),
+    .GCLK(gclk_low)
+  );
+
+  ICGx1_ASAP7_75t_R u_icg_high (
+    .CLK (clk),
+    .ENA (open_q),
+    .SE  (scan_en),
+    .GCLK(gclk_high)
+  );
+
+  logic [167:0] stage1_low;
+  logic [167:0] stage1_high;
+  logic         stage1_valid;
+  logic [167:0] cap_low;
+  logic [167:0] cap_high;
+
+  always_ff @(posedge gclk_low) begin
+    stage1_low <= iso[167:0];
+    cap_low    <= stage1_low;
+  end
+
+  always_ff @(posedge gclk_high) begin
+    stage1_high  <= iso[335:168];
+    stage1_valid <= iso[336];
+    cap_high     <= stage1_high;
     cap_valid    <= stage1_valid;
   end
 
+  assign cap_data = {cap_high, cap_low};
+
   // slicing
   always_comb begin
     for (int i = 0; i < 48; i++) begin
diff -ruN a/rtl/cle_front.sv b/rtl/cle_front.sv
--- a/rtl/cle_front.sv
+++ b/rtl/cle_front.sv
@@ -94,8 +94,16 @@
   logic         cap_valid;
   logic [47:0]  cap_bits;
 
+  // capture from the start until the lock and averager are done
+  logic cap_req;
+
+  assign cap_req = front_start | start_q | lock_busy | avg_busy;
+
   cle_capture u_capture (
     .clk      (clk),
+    .rst      (rst),
+    .scan_en  (scan_en),
+    .enable   (cap_req),
     .adc_data (adc_data),
     .adc_valid(adc_valid),
     .cap_data (cap_data),
