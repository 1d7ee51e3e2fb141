deliberate test bug: the select unit writes the clamp flags at every finish, aborted or not, while the preset word keeps the abort's rule, so that a rate switch at the estimate's end leaves flags apart from their word, and the rate-switch sweep (abort_end) must fail; applies to the copy of the sources that make wide-src writes

--- a/rtl/cle_select.sv
+++ b/rtl/cle_select.sv
@@ -221,6 +221,8 @@
   always_ff @(posedge gclk) begin
     if (active_q && !abort && finish) begin
       preset <= {seed, dfe_2_q, dfe_1_q, nyquist_q, rate_q, code_q};
+    end
+    if (active_q && finish) begin
       clamp_flags <= {clamped, clamp_2_q, clamp_1_q};
     end
   end
