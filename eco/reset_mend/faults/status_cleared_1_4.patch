deliberate test bug: the settings level that the ring domain reads falls at the first edge of a core reset again, so that SETTINGS_STATUS can read 0 before the ring domain has seen the reset, and the bench must fail

--- a/eco/reset_mend/status_1.4.patch
+++ b/eco/reset_mend/status_1.4.patch
@@ -21,7 +21,7 @@
 +  // and the ring domain sees the reset by core_ready through another synchronizer, so this level must
 +  // not fall before it has
 +  always_ff @(posedge clk) begin
-+    settings_pending <= rst | copy_waiting_next;
++    settings_pending <= ~rst & copy_waiting_next;
 +  end
 +
    always_ff @(posedge clk) begin
