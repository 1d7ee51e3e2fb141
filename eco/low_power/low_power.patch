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
diff -ruN a/tb/gabbro_cle_tb.sv b/tb/gabbro_cle_tb.sv
--- a/tb/gabbro_cle_tb.sv
+++ b/tb/gabbro_cle_tb.sv
@@ -237,6 +237,11 @@
   longint stream_origin = 0;
   event core_tick;
 
+  // bus between estimates: 0 the case's stream, 1 noise, 2 the stream at another
+  // phase, 3 held at 0, each until word 2 of the next estimate
+  int idle_bus = 0;
+  longint idle_origin = 0;
+
   task automatic drive_word(input longint d);
     logic [335:0] word;
     logic signed [7:0] sample;
@@ -259,6 +264,23 @@
     adc_valid = !(gap_mod != 0 && d >= 0 && (d % gap_mod) == gap_phase);
   endtask
 
+  task automatic drive_idle_word(input longint edge_index);
+    case (idle_bus)
+      1: begin
+        for (int k = 0; k < 10; k++) begin
+          adc_data[32 * k +: 32] = $urandom;
+        end
+        adc_data[335:320] = 16'($urandom);
+        adc_valid = 1'($urandom);
+      end
+      2: drive_word(edge_index - stream_origin + 977);
+      default: begin
+        adc_data = '0;
+        adc_valid = 1'b0;
+      end
+    endcase
+  endtask
+
   initial begin
     forever begin
       bit hi;
@@ -285,6 +307,9 @@
       end
       preset_ready = ready_random ? 1'($urandom) : ready_level;
       drive_word(next_edge - stream_origin);
+      if (idle_bus != 0 && (stream_origin == idle_origin || next_edge - stream_origin < 2)) begin
+        drive_idle_word(next_edge);
+      end
       #((hi ? half_hi : half_lo) - GUARD);
       core_edge = next_edge;
       core_sample_time = $realtime;
@@ -2226,6 +2251,372 @@
     end
   endtask
 
+  // idle between estimates
+
+  // preset_valid follows the last averaged word by a fixed back end: the workload's
+  // 51,597 cycles less its first averaged word (24) and its 43,686 averaged words
+  localparam longint BACK_END_CYCLES = 7887;
+  localparam longint IDLE_CYCLES = 5000;
+
+  task automatic set_idle_bus(input int kind);
+    idle_origin = stream_origin;
+    idle_bus = kind;
+  endtask
+
+  function automatic longint case_cycles();
+    return longint'(expect_mem[106]) + longint'(expect_mem[107]) + BACK_END_CYCLES;
+  endfunction
+
+  // cycles from T0 to preset_valid against the case's first averaged word, and against
+  // another start of the same case where one is given
+  task automatic check_cycles(input longint reference, input string what);
+    longint cycles;
+    if (case_error != 0) begin
+      return;
+    end
+    if (est_first_valid < 0) begin
+      fail($sformatf("%s %s offered no preset", case_name, what));
+      return;
+    end
+    cycles = est_first_valid - est_t0;
+    $display("note: %s %s, preset_valid %0d cycles after T0", case_name, what, cycles);
+    if (cycles != case_cycles()) begin
+      fail($sformatf("%s %s: preset_valid %0d cycles after T0, expected %0d for a seed at word %0d", case_name, what,
+                     cycles, case_cycles(), expect_mem[105]));
+    end
+    if (reference >= 0 && cycles != reference) begin
+      fail($sformatf("%s %s: preset_valid %0d cycles after T0, the same case's other start took %0d", case_name, what,
+                     cycles, reference));
+    end
+  endtask
+
+  task automatic idle_estimate(input longint reference, input string what, input bit full);
+    ready_level = 1'b1;
+    start_estimate();
+    wait_end(case_limit());
+    check_outcome();
+    check_cycles(reference, what);
+    check_results(full);
+  endtask
+
+  // a train_start held across the rise of rst_n is taken by the first core edge out of reset
+  task automatic wait_held_start();
+    realtime deadline;
+    deadline = rst_rise_time + 24 * PERIOD_LO + 3 * (bench_hi ? 2 * half_hi : PERIOD_LO);
+    while (!est_running && $realtime < deadline) begin
+      @(core_tick);
+      if (s_busy && $realtime < rst_rise_time + 2 * PERIOD_LO) begin
+        fail("train_busy rose before the core could leave reset");
+      end
+    end
+    if (!est_running) begin
+      fail("train_start held across the rise of rst_n not accepted within 24 clk_lo periods");
+    end else begin
+      $display("note: held train_start seen on train_busy %.2f ns after rst_n rose", est_busy_time - rst_rise_time);
+    end
+    start_level = 1'b0;
+  endtask
+
+  // both resets, with the monitor running and train_start held across the release
+  task automatic power_up_started(input bit rate_hi);
+    realtime fall;
+    fall = $realtime;
+    train_rate_hi = rate_hi;
+    bench_hi = rate_hi;
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    #20.0;
+    ring_check_on = 1'b1;
+    wait_time(fall + 40.3);
+    reset_fall_edge = core_edge;
+    reset_window = 1'b1;
+    reset_hold = 1'b0;
+    ended_count = 0;
+    start_level = 1'b1;
+    adaptive_t0 = 1'b1;
+    rst_n = 1'b1;
+    rst_rise_time = $realtime;
+    wait_time(fall + 43.0);
+    ring_rst_n = 1'b1;
+
+    // The outputs keep their power-on state until the core clock runs in reset, which can be after
+    // rst_n rises, so the monitors start once the reset has cleared them.
+    while ($isunknown({train_busy, train_done, train_error, preset_valid}) ||
+           train_busy || train_done || train_error || preset_valid) begin
+      @(core_tick);
+      if ($realtime > rst_rise_time + 24 * PERIOD_LO) begin
+        fail("training or preset outputs not 0 within 24 clk_lo periods of rst_n rising at power-on");
+        break;
+      end
+    end
+    monitor_on = 1'b1;
+    edge_check_on = 1'b1;
+    wait_held_start();
+    core_reset_settle();
+    ring_wait_ready();
+  endtask
+
+  // results of the estimate before the last load_case, read while the next one averages
+  task automatic check_previous_words(input string what);
+    check_held_preset({previous_expect[104], previous_expect[103]}, previous_expect[FLAGS_LINE][15:0], what);
+    check_word(8'h05, previous_expect[99][15:0], {"a0 ", what});
+    check_word(8'h08, previous_expect[102][15:0], {"h[0] ", what});
+    check_word(8'h10, previous_expect[66][15:0], {"loss[0] ", what});
+    check_word(8'h20, previous_expect[82][15:0], {"loss[16] ", what});
+    check_word(8'h40, previous_expect[1][15:0], {"R_0 bits 15:0 ", what});
+    check_word(8'h41, previous_expect[1][31:16], {"R_0 bits 31:16 ", what});
+  endtask
+
+  // the byte queued now must be the first that the node takes after ring_rst_n; the
+  // first edge is read a tick later, once the monitor has seen the rise
+  task automatic check_first_ring_byte(input string what);
+    longint first_edge;
+    @(ring_tick);
+    first_edge = ring_take_from;
+    while (ring_edge < first_edge) @(ring_tick);
+    if (ring_edge != first_edge || ring_in_count != 1) begin
+      fail($sformatf("%s not taken at the third clk_ring edge after ring_rst_n rose", what));
+    end
+  endtask
+
+  task automatic ring_reset_idle();
+    ring_drain();
+    @(posedge clk_ring);
+    #3.0;
+    ring_reset_pulse();
+    ring_idle(2);
+  endtask
+
+  // the next case's settings in setup_other, written without a read back so that they
+  // go in early in a short estimate
+  task automatic post_next_settings();
+    if (setup_other[1] != set_lock) begin
+      ring_write(8'h01, setup_other[1]);
+    end
+    if (setup_other[2] != set_lol) begin
+      ring_write(8'h02, setup_other[2]);
+    end
+    if (setup_other[3] != set_timeout) begin
+      ring_write(8'h03, setup_other[3]);
+    end
+    if (setup_other[0] != set_avg) begin
+      ring_write(8'h04, setup_other[0]);
+    end
+  endtask
+
+  // the running estimate ends with train_start held, and the next case starts at the
+  // edge that ends it
+  task automatic held_handover(input string next);
+    longint end_edge;
+    wait_end(case_limit());
+    check_outcome();
+    check_cycles(-1, "ended with train_start held");
+    end_edge = est_end_edge;
+    load_case(next);
+    adaptive_t0 = 1'b1;
+    wait_core(2);
+    if (!(est_running && est_t0 == end_edge)) begin
+      fail($sformatf("train_start held to the end of an estimate did not start %s at the edge that ended it", next));
+    end
+    start_level = 1'b0;
+    wait_end(case_limit());
+    check_outcome();
+    check_cycles(-1, "started as the estimate before ended");
+    expect_register(8'h08, 16'h0000, "SETTINGS_STATUS after a held start took the waiting copy");
+    check_results(1'b1);
+  endtask
+
+  task automatic run_idle_start();
+    longint reference;
+
+    // the first estimate taken by the first core edge out of reset, the capture loaded
+    // with noise during the reset
+    load_case("workload");
+    set_idle_bus(1);
+    power_up_started(case_rate[0]);
+    wait_end(60000);
+    check_outcome();
+    check_cycles(-1, "started by the first core edge out of reset");
+    check_results(1'b1);
+
+    // one case without an idle, then after one with another phase of its stream on the bus
+    load_case("gaps");
+    set_idle_bus(0);
+    run_case(1'b0);
+    check_cycles(-1, "started without an idle");
+    reference = est_first_valid - est_t0;
+    set_idle_bus(2);
+    wait_core(IDLE_CYCLES);
+    idle_estimate(reference, "started after an idle", 1'b1);
+
+    // noise on the bus through the idle, then the same case without one
+    load_case("reflection");
+    configure();
+    set_idle_bus(1);
+    wait_core(IDLE_CYCLES);
+    idle_estimate(-1, "started after an idle", 1'b1);
+    reference = est_first_valid - est_t0;
+    set_idle_bus(0);
+    run_case(1'b0);
+    check_cycles(reference, "started without an idle");
+  endtask
+
+  task automatic retrain_after_switch(input string name, input int first_bus, input int second_bus);
+    set_idle_bus(first_bus);
+    wait_core(IDLE_CYCLES);
+    load_case(name);
+    if (int'(bench_hi) == case_rate) begin
+      fail({"the retrain case ", name, " has the rate of the estimate before it"});
+    end
+    switch_rate_idle(case_rate[0]);
+    set_idle_bus(second_bus);
+    configure();
+    wait_core(IDLE_CYCLES);
+    idle_estimate(-1, $sformatf("retrained at rate %0d after a switch while idle", case_rate), 1'b1);
+  endtask
+
+  task automatic run_idle_retrain();
+    load_case(SHORT_CASE);
+    power_up(case_rate[0], 1'b0);
+    run_case(1'b0);
+    check_cycles(-1, "before the idle");
+
+    // noise before the switch and the bus held at 0 after it, then back
+    retrain_after_switch(LOW_CASE, 1, 3);
+    retrain_after_switch(SHORT_CASE, 3, 2);
+  endtask
+
+  task automatic run_idle_resets();
+    realtime fall;
+    logic [15:0] value;
+    int id;
+    load_case("reflection");
+    power_up(case_rate[0], 1'b0);
+    run_case(1'b1);
+    check_cycles(-1, "before the idle");
+
+    // rst_n alone while idle, train_start held across its rise; the estimate runs on the
+    // reset values of the settings, which are the workload's
+    read_setup(case_name, setup_other);
+    set_idle_bus(1);
+    wait_core(IDLE_CYCLES);
+    load_case("workload");
+    @(core_tick);
+    #(GUARD + 0.3);
+    fall = $realtime;
+    core_reset_fall();
+    start_level = 1'b1;
+    adaptive_t0 = 1'b1;
+    wait_time(fall + 16 * PERIOD_LO);
+    core_reset_rise();
+    wait_held_start();
+    core_reset_settle();
+
+    // the ring domain and the results stand until the estimate rewrites them
+    expect_register(8'h01, setup_other[1], "LOCK_THRESH across rst_n");
+    expect_register(8'h02, setup_other[2], "LOL_THRESH across rst_n");
+    expect_register(8'h04, setup_other[0], "AVG_PERIODS across rst_n");
+    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS while the estimate after rst_n runs");
+    check_status(1'b1, 1'b0, 1'b0, 0, 0, -1);
+    check_previous_words("of the estimate before rst_n");
+    wait_end(60000);
+    check_outcome();
+    check_cycles(-1, "started by the first core edge after rst_n");
+    check_results(1'b0);
+    wait_settings_taken();
+
+    // ring_rst_n alone while idle, and a register read at the first edge that takes bytes
+    set_idle_bus(2);
+    wait_core(IDLE_CYCLES);
+    ring_reset_idle();
+    id = ring_post(1'b0, 1'b0, 0, 8'h01, 16'h5AA5, 16'h0000);
+    check_first_ring_byte("LOCK_THRESH read");
+    ring_wait(id);
+    if (ring_rdata[id] != 16'd96) begin
+      fail($sformatf("LOCK_THRESH read 0x%04x at the first ring edge after ring_rst_n, expected its reset value",
+                     ring_rdata[id]));
+    end
+    expect_register(8'h04, 16'd255, "AVG_PERIODS after ring_rst_n");
+    expect_register(8'h10, 16'h0000, "RESULT_INDEX after ring_rst_n");
+    expect_register(8'h11, 16'h0000, "RESULT_DATA after ring_rst_n");
+    expect_register(8'h12, 16'h0000, "RESULT_STATUS after ring_rst_n");
+    wait_settings_taken();
+
+    // again, with a RESULT_INDEX write at that edge
+    ring_reset_idle();
+    id = ring_post(1'b1, 1'b0, 0, 8'h10, 16'h0001, 16'h0000);
+    check_first_ring_byte("RESULT_INDEX write");
+    ring_wait(id);
+    ring_idle(6);
+    ring_read(8'h12, value);
+    if (value != 16'h0001) begin
+      fail($sformatf("RESULT_STATUS 0x%04x nine ring cycles after a fetch written at the first ring edge", value));
+    end
+    expect_register(8'h11, expect_mem[103][15:0], "RESULT_DATA of the fetch written at the first ring edge");
+    check_results(1'b1);
+  endtask
+
+  task automatic run_idle_fetch();
+    load_case("dfe123clamp");
+    power_up(case_rate[0], 1'b0);
+    run_case(1'b0);
+    check_cycles(-1, "before the idle");
+
+    // every result word long after the estimate, then again across a switch while idle
+    set_idle_bus(1);
+    wait_core(4 * IDLE_CYCLES);
+    check_results(1'b1);
+    switch_rate_idle(!bench_hi);
+    wait_core(IDLE_CYCLES);
+    check_results(1'b1);
+  endtask
+
+  task automatic run_idle_gate();
+    int count_before;
+    longint closing;
+    load_case("reflection");
+    power_up(case_rate[0], 1'b0);
+    configure();
+    ready_level = 1'b1;
+    start_estimate();
+
+    // a train_start pulse while the capture shuts is ignored
+    closing = est_t0 + longint'(expect_mem[106]) + longint'(expect_mem[107]);
+    count_before = started_count;
+    wait_until_edge(closing - 2);
+    start_level = 1'b1;
+    wait_core(6);
+    start_level = 1'b0;
+    wait_core(50);
+    if (started_count != count_before || est_end != 0) begin
+      fail("train_start while the capture shut was not ignored");
+    end
+
+    // held through the back end, so that the next case starts as the first ends
+    read_setup("dfe13clamp", setup_other);
+    post_next_settings();
+    start_level = 1'b1;
+    held_handover("dfe13clamp");
+
+    // lock lost in the averaging, which stops the averager at once
+    load_case("lostlock");
+    configure();
+    start_estimate();
+    read_setup("gaps", setup_other);
+    post_next_settings();
+    start_level = 1'b1;
+    held_handover("gaps");
+
+    // lock timeout, which stops the lock
+    load_case("nopattern");
+    configure();
+    start_estimate();
+    read_setup(SHORT_CASE, setup_other);
+    post_next_settings();
+    start_level = 1'b1;
+    held_handover(SHORT_CASE);
+  endtask
+
   // a run takes a list of tests (+test=ratechange,core_reset) and resets the block
   // before each, so a test starts from the state it would meet at time 0
   task automatic close_test();
@@ -2248,11 +2639,18 @@
     est_xfer_edge = -1;
     est_xfers = 0;
     est_end = 0;
+    idle_bus = 0;
   endtask
 
+  realtime test_started = 0.0;
+
   task automatic run_test(input string test);
     test_name = test;
+    test_started = $realtime;
     test_deadline = $realtime + ((test == "cases" || test == "both_resets" || test == "abort_end") ? 500000.0 : 250000.0);
+    if (test.len() > 5 && test.substr(0, 4) == "idle_") begin
+      test_deadline = $realtime + 500000.0;
+    end
     case (test)
       "workload": run_workload();
       "lowrate": run_lowrate();
@@ -2268,9 +2666,15 @@
       "abort_end": run_abort_end();
       "fetch_switch": run_fetch_switch();
       "flags_error4": run_flags_error4();
+      "idle_start": run_idle_start();
+      "idle_retrain": run_idle_retrain();
+      "idle_resets": run_idle_resets();
+      "idle_fetch": run_idle_fetch();
+      "idle_gate": run_idle_gate();
       default: fail({"unknown test ", test});
     endcase
     close_test();
+    $display("note: test %s took %.1f us", test, ($realtime - test_started) / 1000.0);
   endtask
 
   initial begin
