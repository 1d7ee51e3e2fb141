deliberate test bug: the mux clears the clk_lo request in reset, as releases 1.0 to 1.6 did, so a reset that falls while a switch has the clock stopped passes no core edge and the outputs keep their values, and the bench must fail

--- a/eco/reset_mend/release_1.6.patch
+++ b/eco/reset_mend/release_1.6.patch
@@ -25,7 +25,7 @@
        enable_hi      <= 1'b0;
 -      enable_lo      <= 1'b0;
 +      lo_clear       <= ~hi_seen & ~enable_hi;
-+      enable_lo      <= ~hi_seen & (enable_lo | lo_clear);
++      enable_lo      <= 1'b0;
        rate_hi        <= 1'b0;
        mux_started    <= 1'b0;
        switch_pending <= 1'b0;
