deliberate test bug: the isolation at the sample bus pins opens three edges after the capture's clock, so words 2 to 4 read as zero and the lock's first seed candidate is lost, and the bench must fail

--- a/eco/low_power/low_power.patch
+++ b/eco/low_power/low_power.patch
@@ -10,7 +10,7 @@
    input  logic [335:0] adc_data,
    input  logic         adc_valid,
    output logic [335:0] cap_data,
-@@ -7,17 +10,65 @@
+@@ -7,17 +10,71 @@
    output logic [47:0]  cap_bits
  );
  
@@ -18,13 +18,19 @@
 -  logic         stage1_valid;
 +  // one register opens the isolation and both gates, an edge after enable and in reset
 +  logic open_q;
++  logic iso_q;
++  logic iso_late;
++  logic iso_later;
  
 -  // both stages run every edge, valid or not
    always_ff @(posedge clk) begin
 -    stage1_data  <= adc_data;
 -    stage1_valid <= adc_valid;
 -    cap_data     <= stage1_data;
-+    open_q <= enable | rst;
++    open_q    <= enable | rst;
++    iso_q     <= open_q;
++    iso_late  <= iso_q;
++    iso_later <= iso_late;
 +  end
 +
 +  // isolation at the pins
@@ -36,7 +42,7 @@
 +  for (genvar i = 0; i < 337; i++) begin : g_iso
 +    AND2x2_ASAP7_75t_R u_and (
 +      .A(pins[i]),
-+      .B(open_q),
++      .B(iso_later),
 +      .Y(iso[i])
 +    );
 +  end
