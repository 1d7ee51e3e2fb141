diff -ruN a/rtl/cle_clock_mux.sv b/rtl/cle_clock_mux.sv
--- a/rtl/cle_clock_mux.sv
+++ b/rtl/cle_clock_mux.sv
@@ -35,6 +35,7 @@
   logic       lo_seen;
   logic       enable_hi;
   logic       enable_lo;
+  logic       lo_clear;
   state_t     state;
   logic [3:0] hold_count;
 
@@ -88,19 +89,29 @@
   );
 
   // controller
+  // In reset the clk_lo chain runs, so that the core's synchronous resets land from any
+  // start state, also when rst_n falls while a switch has the clock stopped. It is enabled
+  // once the clk_hi chain has been seen off at two edges with its request cleared, and
+  // dropped at once if the clk_hi chain is seen on. After the release the controller
+  // stops it and starts the chain of the synchronized select.
   always_ff @(posedge clk_lo) begin
     if (reset) begin
       state          <= STOPPED;
       hold_count     <= '0;
       enable_hi      <= 1'b0;
-      enable_lo      <= 1'b0;
+      lo_clear       <= ~hi_seen & ~enable_hi;
+      enable_lo      <= ~hi_seen & (enable_lo | lo_clear);
       rate_hi        <= 1'b0;
       mux_started    <= 1'b0;
       switch_pending <= 1'b0;
     end else begin
+      lo_clear <= 1'b0;
       case (state)
         STOPPED: begin
-          if (!hi_seen && !lo_seen) begin
+          if (enable_hi || enable_lo) begin
+            enable_hi <= 1'b0;
+            enable_lo <= 1'b0;
+          end else if (!hi_seen && !lo_seen) begin
             rate_hi   <= select;
             enable_hi <= select;
             enable_lo <= ~select;
@@ -190,7 +201,7 @@
 
   // clk_lo chain
   // no reset here, so that the chain closes only when the controller drops
-  // enable_lo and the core still sees its edges after rst_n falls
+  // enable_lo and the core sees its edges while rst_n is low
   always_ff @(negedge clk_lo) begin
     gate_lo <= enable_lo;
   end
diff -ruN a/rtl/cle_ctrl_results.sv b/rtl/cle_ctrl_results.sv
--- a/rtl/cle_ctrl_results.sv
+++ b/rtl/cle_ctrl_results.sv
@@ -83,11 +83,12 @@
     end
   end
 
-  // gated read pipeline
+  // gated read pipeline; its registers have no reset, and the gate is not forced on in
+  // reset, so that fetch_word holds while the ring domain samples it after the acknowledge
   cle_clock_gate u_gate (
     .clk     (clk),
     .enable  (take | capture),
-    .force_on(rst),
+    .force_on(1'b0),
     .scan_en (scan_en),
     .gclk    (gclk)
   );
diff -ruN a/rtl/cle_estimate_ctrl.sv b/rtl/cle_estimate_ctrl.sv
--- a/rtl/cle_estimate_ctrl.sv
+++ b/rtl/cle_estimate_ctrl.sv
@@ -45,7 +45,6 @@
   input  logic [2:0]    clamp_flags,
 
   // ring domain
-  output logic          core_ready,
   input  logic          settings_request,
   input  logic [43:0]   settings_transfer,
   output logic          settings_ack,
@@ -114,7 +113,6 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       core_quiet <= 1'b1;
-      core_ready <= 1'b0;
       answering <= 1'b0;
       running <= 1'b0;
       back_phase <= 1'b0;
@@ -122,7 +120,6 @@
       abort <= 1'b0;
       est_rate_hi <= 1'b0;
     end else begin
-      core_ready <= 1'b1;
       answering <= switch_answer;
       front_start <= start;
       abort <= switch_answer & running;
diff -ruN a/rtl/cle_reset_sync.sv b/rtl/cle_reset_sync.sv
--- a/rtl/cle_reset_sync.sv
+++ b/rtl/cle_reset_sync.sv
@@ -4,10 +4,13 @@
   input  logic clk,
   input  logic arst_n,
   input  logic ready,
-  output logic rst
+  output logic rst,
+  output logic released
 );
 
-  // asserted at once by arst_n, released on clk once ready has been seen
+  // asserted at once by arst_n, released on clk once ready has been seen; released is the
+  // last stage itself, a register that arst_n clears without a clock edge, for other clock
+  // domains to read as a level
   logic [STAGES-1:0] stage;
 
   always_ff @(posedge clk or negedge arst_n) begin
@@ -19,5 +22,6 @@
   end
 
   assign rst = ~stage[STAGES-1];
+  assign released = stage[STAGES-1];
 
 endmodule
diff -ruN a/rtl/gabbro_cle.sv b/rtl/gabbro_cle.sv
--- a/rtl/gabbro_cle.sv
+++ b/rtl/gabbro_cle.sv
@@ -35,6 +35,7 @@
   logic          core_quiet;
   logic          rst;
   logic          ring_rst;
+  logic          unused_ring_released;
 
   // front and back
   logic          front_start;
@@ -109,8 +110,9 @@
   ) u_core_reset (
     .clk   (clk_core),
     .arst_n(rst_n),
-    .ready (mux_started),
-    .rst   (rst)
+    .ready   (mux_started),
+    .rst     (rst),
+    .released(core_ready)
   );
 
   cle_reset_sync #(
@@ -118,8 +120,9 @@
   ) u_ring_reset (
     .clk   (clk_ring),
     .arst_n(ring_rst_n),
-    .ready (1'b1),
-    .rst   (ring_rst)
+    .ready   (1'b1),
+    .rst     (ring_rst),
+    .released(unused_ring_released)
   );
 
   cle_front #(
@@ -199,7 +202,6 @@
     .main_cursor      (main_cursor),
     .preset_word      (preset_word),
     .clamp_flags      (clamp_flags),
-    .core_ready       (core_ready),
     .settings_request (settings_request),
     .settings_transfer(settings_transfer),
     .settings_ack     (settings_ack),
diff -ruN a/tb/gabbro_cle_tb.sv b/tb/gabbro_cle_tb.sv
--- a/tb/gabbro_cle_tb.sv
+++ b/tb/gabbro_cle_tb.sv
@@ -2328,29 +2328,24 @@
     #20.0;
     ring_check_on = 1'b1;
     wait_time(fall + 40.3);
+    expect_outputs_clear("when rst_n rose at power-on");
+    p_busy = 1'b0;
+    p_done = 1'b0;
+    p_error = 1'b0;
+    p_valid = 1'b0;
+    p_data = preset_data;
     reset_fall_edge = core_edge;
     reset_window = 1'b1;
     reset_hold = 1'b0;
     ended_count = 0;
+    monitor_on = 1'b1;
+    edge_check_on = 1'b1;
     start_level = 1'b1;
     adaptive_t0 = 1'b1;
     rst_n = 1'b1;
     rst_rise_time = $realtime;
     wait_time(fall + 43.0);
     ring_rst_n = 1'b1;
-
-    // The outputs keep their power-on state until the core clock runs in reset, which can be after
-    // rst_n rises, so the monitors start once the reset has cleared them.
-    while ($isunknown({train_busy, train_done, train_error, preset_valid}) ||
-           train_busy || train_done || train_error || preset_valid) begin
-      @(core_tick);
-      if ($realtime > rst_rise_time + 24 * PERIOD_LO) begin
-        fail("training or preset outputs not 0 within 24 clk_lo periods of rst_n rising at power-on");
-        break;
-      end
-    end
-    monitor_on = 1'b1;
-    edge_check_on = 1'b1;
     wait_held_start();
     core_reset_settle();
     ring_wait_ready();
@@ -2617,6 +2612,273 @@
     held_handover(SHORT_CASE);
   endtask
 
+  // resets against a rate switch, a result fetch and power-on
+
+  // while the core clock can be either word clock, an output may change at a rise of either
+  bit word_edge_check_on = 1'b0;
+  realtime outputs_clear_time = -1.0;
+
+  always @(train_busy or train_done or train_error or preset_valid or preset_data) begin
+    if (word_edge_check_on) begin
+      if ($realtime - rise_hi > EDGE_TOLERANCE && $realtime - rise_lo > EDGE_TOLERANCE) begin
+        fail($sformatf("core output changed %.3f ns after the last clk_lo edge and %.3f ns after the last clk_hi edge",
+                       $realtime - rise_lo, $realtime - rise_hi));
+      end
+      if (outputs_clear_time < 0.0 && {train_busy, train_done, train_error, preset_valid} === 4'b0000) begin
+        outputs_clear_time = $realtime;
+      end
+    end
+  end
+
+  task automatic expect_outputs_clear(input string what);
+    if ($isunknown({train_busy, train_done, train_error, preset_valid}) ||
+        train_busy || train_done || train_error || preset_valid) begin
+      fail($sformatf("training or preset outputs not 0 %s (busy %b done %b error %b valid %b)", what, train_busy,
+                     train_done, train_error, preset_valid));
+    end
+  endtask
+
+  // the power-on state is random only in the first test of a run, so this test means
+  // something only there
+  task automatic run_power_on();
+    realtime fall;
+    load_case(SHORT_CASE);
+    fall = $realtime;
+    train_rate_hi = case_rate[0];
+    bench_hi = case_rate[0];
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+
+    // the watch starts after the power-on values are set at time 0
+    #0.1;
+    word_edge_check_on = 1'b1;
+    wait_time(fall + 20.0);
+    ring_check_on = 1'b1;
+
+    // both resets for their minimum lengths
+    wait_time(fall + 16 * PERIOD_LO);
+    expect_outputs_clear("when rst_n rose at power-on");
+    word_edge_check_on = 1'b0;
+    p_busy = 1'b0;
+    p_done = 1'b0;
+    p_error = 1'b0;
+    p_valid = 1'b0;
+    p_data = preset_data;
+    monitor_on = 1'b1;
+    edge_check_on = 1'b1;
+    rst_n = 1'b1;
+    rst_rise_time = $realtime;
+    wait_time(fall + 4 * PERIOD_RING);
+    ring_rst_n = 1'b1;
+    wait_time(rst_rise_time + 24 * PERIOD_LO);
+    wait_core(2);
+    ended_count = 0;
+    ring_wait_ready();
+    fetch_strict = 1'b1;
+
+    expect_register(8'h00, 16'hCE01, "ID after power-on");
+    expect_register(8'h01, 16'd96, "LOCK_THRESH after power-on");
+    expect_register(8'h03, 16'd4096, "LOCK_TIMEOUT after power-on");
+    expect_register(8'h12, 16'h0000, "RESULT_STATUS after power-on");
+    wait_settings_taken();
+    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);
+    run_case(1'b0);
+  endtask
+
+  // no training pattern on the bus and LOCK_THRESH 0, so that every estimate ends with a
+  // lock timeout a few cycles after word LOCK_TIMEOUT
+  task automatic load_timeout_case();
+    load_case("constant");
+    set_lock = 16'd0;
+    set_timeout = 16'd40;
+  endtask
+
+  task automatic timeout_estimate(input longint timeout, input string what);
+    longint cycles;
+    start_estimate();
+    wait_end(case_limit());
+    cycles = est_end_edge - est_t0;
+    if (est_end != 2 || cycles <= timeout || cycles > timeout + 64) begin
+      fail($sformatf("estimate %s ended %0d cycles after T0 with train_error %0d, %s %0d", what, cycles, est_end == 2,
+                     "expected a lock timeout after word", timeout));
+    end
+    check_status(1'b0, 1'b0, 1'b1, 1, ended_count, 0);
+  endtask
+
+  // rst_n falls offset clk_lo periods after a change of train_rate_hi, mostly while the
+  // core clock is stopped for the switch
+  task automatic switch_reset_point(input real offset, input bit held);
+    realtime flip;
+    realtime fall;
+    realtime deadline;
+    bit rate_hi;
+    string where;
+    rate_hi = !bench_hi;
+    where = $sformatf("%.2f clk_lo periods after train_rate_hi changed to %0d", offset, rate_hi);
+    ring_drain();
+
+    // The monitor rests from the change to the rise of rst_n, because the outputs can fall
+    // at any edge of the clock that the reset starts. They are checked at the rise instead.
+    fetch_strict = 1'b0;
+    monitor_on = 1'b0;
+    edge_check_on = 1'b0;
+    outputs_clear_time = -1.0;
+    word_edge_check_on = 1'b1;
+    flip = $realtime;
+    train_rate_hi = rate_hi;
+    wait_time(flip + offset * PERIOD_LO);
+    fall = $realtime;
+    core_reset_fall();
+    reset_hold = 1'b0;
+
+    // core clock from clk_lo in reset
+    bench_hi = 1'b0;
+    if (held) begin
+      start_level = 1'b1;
+      adaptive_t0 = 1'b1;
+    end
+
+    // outputs clear by the end of the reset
+    wait_time(fall + 16 * PERIOD_LO);
+    expect_outputs_clear({"when rst_n rose after falling ", where});
+    if (outputs_clear_time >= 0.0) begin
+      $display("note: rst_n fell %s, outputs 0 %.2f clk_lo periods later", where,
+               (outputs_clear_time - fall) / PERIOD_LO);
+      if (outputs_clear_time - fall > 10 * PERIOD_LO + EDGE_TOLERANCE) begin
+        fail($sformatf("outputs 0 only %.2f clk_lo periods after rst_n fell %s",
+                       (outputs_clear_time - fall) / PERIOD_LO, where));
+      end
+    end
+    core_reset_rise();
+    bench_hi = rate_hi;
+    word_edge_check_on = 1'b0;
+    monitor_on = 1'b1;
+    edge_check_on = 1'b1;
+
+    // a held train_start shows when the core leaves reset, and its estimate runs on the
+    // reset values of the settings
+    if (held) begin
+      deadline = rst_rise_time + 24 * PERIOD_LO + 4 * (bench_hi ? 2 * half_hi : PERIOD_LO);
+      while (!est_running && $realtime < deadline) begin
+        @(core_tick);
+        if (s_busy && $realtime < rst_rise_time + 2 * PERIOD_LO) begin
+          fail("train_busy rose before the core could leave reset");
+        end
+      end
+      if (!est_running) begin
+        fail({"held train_start not accepted within 24 clk_lo periods of the rst_n rise after it fell ", where});
+      end else begin
+        $display("note: held train_start seen on train_busy %.2f clk_lo periods after rst_n rose",
+                 (est_busy_time - rst_rise_time) / PERIOD_LO);
+      end
+      start_level = 1'b0;
+      core_reset_settle();
+      if (est_running) begin
+        wait_end(case_limit());
+        if (est_end != 2 || est_end_edge - est_t0 <= 4096 || est_end_edge - est_t0 > 4096 + 64) begin
+          fail($sformatf("estimate taken as the core left reset ended %0d cycles after T0, %s",
+                         est_end_edge - est_t0, "expected a lock timeout after word 4096 (LOCK_TIMEOUT reset value)"));
+        end
+      end
+      wait_settings_taken();
+    end else begin
+      core_reset_settle();
+      wait_time(rst_rise_time + 200 * PERIOD_LO);
+      expect_register(8'h08, 16'h0000, {"SETTINGS_STATUS 200 clk_lo periods after rst_n fell ", where});
+    end
+    timeout_estimate(longint'(set_timeout), {"after rst_n fell ", where});
+  endtask
+
+  int switch_reset_steps = 37;
+
+  task automatic run_reset_switch();
+    real phase;
+    load_timeout_case();
+    power_up(1'b1, 1'b0);
+    configure();
+    ready_level = 1'b1;
+    timeout_estimate(longint'(set_timeout), "before the sweep");
+
+    // every offset in both directions, with the change of train_rate_hi moved across the
+    // ring clock's period from point to point, because whether the ring domain sees the
+    // reset depends on that phase
+    for (int k = 0; k < switch_reset_steps; k++) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        phase = 0.37 * k + 0.5 * direction;
+        ring_drain();
+        @(ring_tick);
+        #(PERIOD_RING * (phase - $floor(phase)));
+        switch_reset_point(8.0 + 0.25 * k, 1'b0);
+      end
+    end
+    switch_reset_point(10.0, 1'b1);
+    switch_reset_point(15.0, 1'b1);
+  endtask
+
+  // rst_n falls offset clk_ring periods after the edge that takes byte 3 of a RESULT_INDEX
+  // write, and RESULT_STATUS is read before rst_n rises
+  task automatic fetch_reset_point(input real offset, inout int in_reset);
+    logic [15:0] prior_word;
+    logic [15:0] reset_word;
+    logic [15:0] status;
+    logic [15:0] value;
+    realtime fall;
+    string where;
+    int id;
+    prior_word = {8'(ended_count), bench_hi, 3'd1, 4'b0100};
+    reset_word = {8'h00, bench_hi, 7'h00};
+    where = $sformatf("%.2f clk_ring periods after the write at rate %0d", offset, bench_hi);
+    ring_drain();
+    ring_send(1'b1, 1'b0, 0, 8'h10, 16'h0000, 16'h0000, 1'b0, id);
+    wait_b3(id);
+    wait_time(ring_b3_time[id] + offset * PERIOD_RING);
+    fall = $realtime;
+    core_reset_fall();
+    wait_time(fall + 100 * PERIOD_LO);
+    ring_read(8'h12, status);
+    wait_time(fall + 200 * PERIOD_LO);
+    core_reset_rise();
+    core_reset_settle();
+
+    // the word of the edge that took the request, or that of the core after the reset
+    if (status == 16'h0001) begin
+      in_reset = in_reset + 1;
+      expect_register(8'h11, prior_word, {"RESULT_DATA of a status fetch that completed in rst_n, fallen ", where});
+    end else if (status == 16'h0000) begin
+      ring_read(8'h12, value);
+      for (int k = 0; k < poll_limit && !value[0]; k++) begin
+        ring_read(8'h12, value);
+      end
+      if (!value[0]) begin
+        fail({"status fetch never completed after rst_n, fallen ", where});
+      end
+      expect_register(8'h11, reset_word, {"RESULT_DATA of a status fetch that completed after rst_n, fallen ", where});
+    end else begin
+      fail($sformatf("RESULT_STATUS read 0x%04x in rst_n", status));
+    end
+    wait_settings_taken();
+    timeout_estimate(longint'(set_timeout), {"after rst_n fell ", where});
+  endtask
+
+  int fetch_reset_steps = 26;
+
+  task automatic run_reset_fetch();
+    int in_reset;
+    load_timeout_case();
+    power_up(1'b1, 1'b0);
+    configure();
+    ready_level = 1'b1;
+    for (int rate = 1; rate >= 0; rate--) begin
+      ensure_rate(rate);
+      timeout_estimate(longint'(set_timeout), "before the sweep");
+      in_reset = 0;
+      for (int k = 0; k < fetch_reset_steps; k++) begin
+        fetch_reset_point(0.5 + 0.1 * k, in_reset);
+      end
+      $display("note: at rate %0d, %0d of %0d status fetches completed in rst_n", rate, in_reset, fetch_reset_steps);
+    end
+  endtask
+
   // a run takes a list of tests (+test=ratechange,core_reset) and resets the block
   // before each, so a test starts from the state it would meet at time 0
   task automatic close_test();
@@ -2671,6 +2933,9 @@
       "idle_resets": run_idle_resets();
       "idle_fetch": run_idle_fetch();
       "idle_gate": run_idle_gate();
+      "power_on": run_power_on();
+      "reset_switch": run_reset_switch();
+      "reset_fetch": run_reset_fetch();
       default: fail({"unknown test ", test});
     endcase
     close_test();
