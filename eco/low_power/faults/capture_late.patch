deliberate test bug: the capture's clock opens three edges late, from the lock's and averager's busy flags twice registered, so word 4, the lock's first seed candidate, is not captured, and the bench must fail

--- a/eco/low_power/low_power.patch
+++ b/eco/low_power/low_power.patch
@@ -85,14 +85,21 @@
 diff -ruN a/rtl/cle_front.sv b/rtl/cle_front.sv
 --- a/rtl/cle_front.sv
 +++ b/rtl/cle_front.sv
-@@ -94,8 +94,16 @@
+@@ -94,8 +94,23 @@
    logic         cap_valid;
    logic [47:0]  cap_bits;
  
-+  // capture from the start until the lock and averager are done
++  // the capture runs from the start until the lock and the averager have taken their last word
 +  logic cap_req;
++  logic busy_q;
++  logic busy_q2;
 +
-+  assign cap_req = front_start | start_q | lock_busy | avg_busy;
++  always_ff @(posedge clk) begin
++    busy_q  <= lock_busy | avg_busy;
++    busy_q2 <= busy_q;
++  end
++
++  assign cap_req = busy_q2;
 +
    cle_capture u_capture (
      .clk      (clk),
