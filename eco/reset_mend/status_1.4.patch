--- a/rtl/cle_ctrl_settings.sv
+++ b/rtl/cle_ctrl_settings.sv
@@ -16,6 +16,8 @@
   logic        request_sync;
   logic        take;
   logic [43:0] staged;
+  logic        copy_waiting;
+  logic        copy_waiting_next;
 
   cle_sync u_request_sync (
     .clk(clk),
@@ -34,10 +36,21 @@
     end
   end
 
+  // copy_waiting is 1 while a copy taken during an estimate waits for train_busy to fall
+  assign copy_waiting_next = take ? train_busy : (copy_waiting & train_busy);
+
+  // settings_pending, which the ring domain reads, is copy_waiting's next state, and 1 from the first
+  // edge of a core reset to the first edge after it: a copy that a reset discards was never applied,
+  // and the ring domain sees the reset by core_ready through another synchronizer, so this level must
+  // not fall before it has
+  always_ff @(posedge clk) begin
+    settings_pending <= rst | copy_waiting_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       settings_ack <= 1'b0;
-      settings_pending <= 1'b0;
+      copy_waiting <= 1'b0;
       lock_thresh <= 10'd96;
       lol_thresh <= 10'd192;
       lock_timeout <= 16'd4096;
@@ -49,16 +62,13 @@
         settings_ack <= 1'b0;
       end
 
+      copy_waiting <= copy_waiting_next;
       if (take && !train_busy) begin
-        settings_pending <= 1'b0;
         lock_thresh <= settings_transfer[9:0];
         lol_thresh <= settings_transfer[19:10];
         lock_timeout <= settings_transfer[35:20];
         avg_periods_m1 <= settings_transfer[43:36];
-      end else if (take) begin
-        settings_pending <= 1'b1;
-      end else if (settings_pending && !train_busy) begin
-        settings_pending <= 1'b0;
+      end else if (copy_waiting && !train_busy) begin
         lock_thresh <= staged[9:0];
         lol_thresh <= staged[19:10];
         lock_timeout <= staged[35:20];
--- a/tb/gabbro_cle_tb.sv
+++ b/tb/gabbro_cle_tb.sv
@@ -2492,6 +2492,158 @@
     end
   endtask
 
+  // rst_n falls while a settings copy waits in the core behind an estimate, and
+  // SETTINGS_STATUS is read with byte 2 taken at a chosen clk_ring edge after the fall
+  real status_phases [0:3] = '{0.05, 0.3, 0.55, 0.8};
+  int status_phase_count = 4;
+  int status_edge_count = 6;
+  int status_confirm_count = 3;
+  int status_reads = 0;
+  int status_early_zeros = 0;
+
+  // byte 2 of a read with no gaps is taken one clk_ring period before byte 3
+  function automatic realtime status_sampled(input int id);
+    return ring_b3_time[id] - PERIOD_RING;
+  endfunction
+
+  function automatic int edge_after(input realtime sampled, input realtime moment);
+    return int'($ceil((sampled - moment) / PERIOD_RING));
+  endfunction
+
+  // The core leaves reset only after rst_n rises and the status falls 6 clk_ring edges
+  // later, so a 0 up to the fifth edge after the rise fails.
+  task automatic judge_status(input logic [15:0] value, input realtime sampled, input realtime fall,
+                              input string where, inout bit fallen);
+    bit early;
+    status_reads = status_reads + 1;
+    early = sampled <= rst_rise_time + 5 * PERIOD_RING;
+    if (value[15:1] != 15'd0) begin
+      fail($sformatf("SETTINGS_STATUS unused bits not 0 (0x%04x), %s", value, where));
+    end
+    if (!value[0] && early) begin
+      status_early_zeros = status_early_zeros + 1;
+      fail($sformatf("SETTINGS_STATUS read 0x%04x at clk_ring edge %0d after rst_n fell, %s (%s)", value,
+                     edge_after(sampled, fall), "before the core could apply a copy", where));
+    end else if (!value[0]) begin
+      fallen = 1'b1;
+    end else if (fallen) begin
+      fail($sformatf("SETTINGS_STATUS read 1 again at clk_ring edge %0d after rst_n rose (%s)",
+                     edge_after(sampled, rst_rise_time), where));
+    end
+  endtask
+
+  task automatic status_reset_point(input int edge_number, input real phase, input bit show);
+    logic [15:0] value;
+    realtime edge_zero;
+    realtime fall;
+    realtime bound;
+    string where;
+    bit fallen;
+    int first_zero;
+    int confirm;
+    int ids [0:2];
+    int id;
+    where = $sformatf("rate %0d, edge %0d, phase %.2f", bench_hi, edge_number, phase);
+
+    // estimate, and a copy left waiting behind it
+    start_estimate();
+    ring_send(1'b1, 1'b0, 0, 8'h03, 16'd3001, 16'h0000, 1'b0, id);
+    wait_b3(id);
+    wait_time(ring_b3_time[id] + 20 * PERIOD_RING);
+    ring_read(8'h08, value);
+    if (value !== 16'h0001) begin
+      fail($sformatf("SETTINGS_STATUS read 0x%04x 20 ring cycles after LOCK_TIMEOUT was written in an estimate (%s)",
+                     value, where));
+    end
+
+    // three reads 4 edges apart around the chosen edge, rst_n falling after the eighth edge
+    ring_drain();
+    @(ring_tick);
+    edge_zero = $realtime + GUARD + 8 * PERIOD_RING;
+    ring_idle(edge_number + 1);
+    for (int k = 0; k < 3; k++) begin
+      ids[k] = ring_post(1'b0, 1'b0, 0, 8'h08, 16'h5AA5, 16'h0000);
+    end
+
+    // rst_n for its minimum length
+    wait_time(edge_zero + phase * PERIOD_RING);
+    if (!est_running || !s_busy) begin
+      fail({"estimate not running as rst_n fell, ", where});
+    end
+    fall = $realtime;
+    core_reset_fall();
+    wait_time(fall + 16 * PERIOD_LO);
+    core_reset_rise();
+
+    // reads around the fall
+    fallen = 1'b0;
+    for (int k = 0; k < 3; k++) begin
+      ring_wait(ids[k]);
+      judge_status(ring_rdata[ids[k]], status_sampled(ids[k]), fall, where, fallen);
+    end
+    if (edge_after(status_sampled(ids[1]), fall) != edge_number) begin
+      fail($sformatf("byte 2 of the read taken at clk_ring edge %0d after rst_n fell, intended edge %0d (%s)",
+                     edge_after(status_sampled(ids[1]), fall), edge_number, where));
+    end
+    if (show) begin
+      $display("note: %s: rst_n fell %.2f ns after a clk_ring edge, byte 2 taken %.2f ns after the fall (edge %0d)",
+               where, fall - edge_zero, status_sampled(ids[1]) - fall, edge_after(status_sampled(ids[1]), fall));
+    end
+
+    // the copy sent again after the reset
+    bound = rst_rise_time + 24 * PERIOD_LO + 200 * PERIOD_RING;
+    first_zero = -1;
+    confirm = 0;
+    while (confirm < status_confirm_count && $realtime < bound) begin
+      ring_send(1'b0, 1'b0, 0, 8'h08, 16'h5AA5, 16'h0000, 1'b1, id);
+      judge_status(send_result, status_sampled(id), fall, where, fallen);
+      if (fallen) begin
+        if (first_zero < 0) begin
+          first_zero = edge_after(status_sampled(id), rst_rise_time);
+        end
+        confirm = confirm + 1;
+      end
+    end
+    if (!fallen) begin
+      fail({"SETTINGS_STATUS never fell within 200 ring cycles of the core leaving reset, ", where});
+    end else if (show && first_zero >= 0) begin
+      $display("note: %s: SETTINGS_STATUS first read 0 at clk_ring edge %0d after rst_n rose", where, first_zero);
+    end
+    core_reset_settle();
+
+    // LOCK_TIMEOUT back to 3000 for the next point
+    ring_write(8'h03, set_timeout);
+    wait_settings_taken();
+  endtask
+
+  task automatic run_status_reset();
+    realtime sweep_start;
+    int points;
+    load_case("nopattern");
+    set_lock = 16'd0;
+    set_timeout = 16'd3000;
+    power_up(1'b1, 1'b0);
+    ready_level = 1'b1;
+    for (int rate = 1; rate >= 0; rate--) begin
+      ensure_rate(rate);
+      configure();
+      timeout_estimate(longint'(set_timeout), $sformatf("at rate %0d before the sweep", rate));
+      sweep_start = $realtime;
+      points = 0;
+      status_reads = 0;
+      status_early_zeros = 0;
+      for (int edge_number = 1; edge_number <= status_edge_count; edge_number++) begin
+        for (int k = 0; k < status_phase_count; k++) begin
+          status_reset_point(edge_number, status_phases[k], k == 0);
+          points = points + 1;
+        end
+      end
+      $display("note: at rate %0d, %0d points (%0d edges by %0d phases) in %.1f us, %0d reads of %s, %0d of them %s",
+               rate, points, status_edge_count, status_phase_count, ($realtime - sweep_start) / 1000.0, status_reads,
+               "SETTINGS_STATUS", status_early_zeros, "0 too early");
+    end
+  endtask
+
   // a run takes a list of tests (+test=ratechange,core_reset) and resets the block
   // before each, so a test starts from the state it would meet at time 0
   task automatic close_test();
@@ -2537,6 +2689,7 @@
       "power_on": run_power_on();
       "reset_switch": run_reset_switch();
       "reset_fetch": run_reset_fetch();
+      "status_reset": run_status_reset();
       default: fail({"unknown test ", test});
     endcase
     close_test();
