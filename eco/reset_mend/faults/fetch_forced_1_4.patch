deliberate test bug: the result read pipeline's gate is forced on in reset again, so a fetch that completes in reset takes the word reloaded after the reset, and the bench must fail

--- a/eco/reset_mend/release_1.4.patch
+++ b/eco/reset_mend/release_1.4.patch
@@ -64,7 +64,7 @@
      .clk     (clk),
      .enable  (take | capture),
 -    .force_on(rst),
-+    .force_on(1'b0),
++    .force_on(rst),
      .scan_en (scan_en),
      .gclk    (gclk)
    );
