deliberate test bug: the patch loses its RTL change, so the copy keeps release 1.0's seed clamp and the reflection case must fail

--- a/eco/seed_clamp/seed_clamp.patch
+++ b/eco/seed_clamp/seed_clamp.patch
@@ -1,29 +1,3 @@
-diff -ruN a/rtl/cle_select.sv b/rtl/cle_select.sv
---- a/rtl/cle_select.sv
-+++ b/rtl/cle_select.sv
-@@ -151,7 +151,7 @@
-     end
-   end
- 
--  // dfe seeds, restoring division of 4096 h[j] by h[0]
-+  // dfe seeds, restoring division of 4096 h[j] by h[0], clamped to one main cursor
-   logic signed [15:0] tap_q;
-   logic [16:0]        tap_magnitude;
-   logic [15:0]        remainder_q;
-@@ -173,9 +173,11 @@
-   assign greater_equal = !trial[16];
-   assign kept = greater_equal ? trial[14:0] : remainder_q[14:0];
- 
-+  // From release 1.1 a seed is clamped to one main cursor, -4,096 to 4,095, the range of the
-+  // equalizer's 13-bit tap register; a quotient of 4,096 or more, or a saturated one, is clamped.
-   always_comb begin
--    if (saturate_q) begin
--      seed = negative_q ? 14'h2000 : 14'h1fff;
-+    if (saturate_q || quotient_q[12]) begin
-+      seed = negative_q ? 14'h3000 : 14'h0fff;
-     end else begin
-       seed = negative_q ? -{1'b0, quotient_q} : {1'b0, quotient_q};
-     end
 diff -ruN a/tb/gabbro_cle_tb.sv b/tb/gabbro_cle_tb.sv
 --- a/tb/gabbro_cle_tb.sv
 +++ b/tb/gabbro_cle_tb.sv
