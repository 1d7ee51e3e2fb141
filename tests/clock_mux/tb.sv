`timescale 1ps/1fs

module tb;

  localparam realtime LO_HALF = 930.91;
  localparam realtime LO_PERIOD = 2 * LO_HALF;
  localparam realtime SCAN_HALF = 5000.0;

  logic   clk_hi = 1'b0;
  logic   clk_lo = 1'b0;
  logic   clk_scan = 1'b0;
  logic   scan_mode = 1'b0;
  logic   rst_n = 1'b0;
  logic   rate_hi_async;
  logic   active = 1'b0;
  longint hi_start;
  longint lo_start;

  wire    clk_core;
  wire    mux_started;
  wire    switch_pending;
  wire    rate_hi;
  wire    core_reset;
  wire    core_quiet;

  int     iterations = 300;

  // set where the clk_lo chain runs through rst_n, with the longest wait from a select change
  // to rst_n stretched past the switch's stop
  bit     reset_runs_lo = 1'b0;
  int     reset_after_change_ns = 12;

  // clk_hi half period by speed grade, in whole fs, so that the checker finds every edge of clk_hi
  // a whole number of half periods after hi_start
  longint  hi_half_fs = 451765;
  realtime hi_half;
  realtime hi_period;

  int     errors = 0;
  int     kind_count [6];
  int     caught [6];

  cle_clock_mux dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .rate_hi_async (rate_hi_async),
    .core_quiet    (core_quiet),
    .clk_core      (clk_core),
    .mux_started   (mux_started),
    .switch_pending(switch_pending),
    .rate_hi       (rate_hi)
  );

  core_model u_core (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .mux_started   (mux_started),
    .switch_pending(switch_pending),
    .core_reset    (core_reset),
    .core_quiet    (core_quiet)
  );

  clock_mux_checker u_checker (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .gate_hi       (dut.gate_hi),
    .gate_lo       (dut.gate_lo),
    .core_reset    (core_reset),
    .core_quiet    (core_quiet),
    .mux_started   (mux_started),
    .switch_pending(switch_pending),
    .rate_hi       (rate_hi),
    .active        (active),
    .hi_start      (hi_start),
    .lo_start      (lo_start)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  // clocks at random start phases
  initial begin
    void'($value$plusargs("hi_half_fs=%d", hi_half_fs));
    hi_half = hi_half_fs * 1fs;
    hi_period = 2 * hi_half;
    hi_start = longint'($urandom_range(1, 32'(2 * hi_half_fs)));
    lo_start = longint'($urandom_range(1, 1861820));
    rate_hi_async = 1'($urandom_range(0, 1));
    fork
      begin
        #(hi_start * 1fs);
        forever begin
          clk_hi = ~clk_hi;
          #(hi_half);
        end
      end
      begin
        #(lo_start * 1fs);
        forever begin
          clk_lo = ~clk_lo;
          #(LO_HALF);
        end
      end
      begin
        #($urandom_range(1, 10000000) * 1fs);
        forever begin
          clk_scan = ~clk_scan;
          #(SCAN_HALF);
        end
      end
    join_none
  end

  task automatic wait_fs(int unsigned shortest, int unsigned longest);
    #($urandom_range(shortest, longest) * 1fs);
  endtask

  task automatic wait_ns(int unsigned shortest, int unsigned longest);
    #($urandom_range(shortest * 1000, longest * 1000) * 1ps);
  endtask

  // a change of the select seen once gives a switch, a pulse or reversal
  // gives none or two, and two if it lasted two clk_lo periods
  task automatic count_switches(string what, int stops_before, int expected, realtime length);
    int switches;

    switches = u_checker.switch_stops - stops_before;
    if (expected == 1 && switches != 1) begin
      fail($sformatf("%s: %0d switches for one change of the select", what, switches));
    end
    if (expected == 2 && switches != 0 && switches != 2) begin
      fail($sformatf("%s: %0d switches for a pulse of %0.3f ps", what, switches, length));
    end
    if (expected == 2 && switches == 0 && length >= 2 * LO_PERIOD) begin
      fail($sformatf("%s: a pulse of %0.3f ps was missed", what, length));
    end
  endtask

  // rst_n low for 16 to 24 clk_lo periods
  function automatic realtime reset_length();
    return LO_PERIOD * 16 + $urandom_range(0, 8 * 1861820) * 1fs;
  endfunction

  task automatic reset_pulse();
    rst_n = 1'b0;
    #(reset_length());
    rst_n = 1'b1;
  endtask

  // every register of the mux known and both chains stopped within the
  // minimum reset length
  function automatic bit mux_known();
    logic [63:0] bits;

    bits = {dut.u_rst_sync.stage[0], dut.u_rst_sync.stage[1],
            dut.u_select_sync.stage[0], dut.u_select_sync.stage[1],
            dut.u_hi_seen_sync.stage[0], dut.u_hi_seen_sync.stage[1],
            dut.u_lo_seen_sync.stage[0], dut.u_lo_seen_sync.stage[1],
            dut.u_reset_hi_sync.stage[0], dut.u_reset_hi_sync.stage[1],
            dut.u_enable_hi_sync.stage[0], dut.u_enable_hi_sync.stage[1],
            dut.quiet_meta, dut.quiet, dut.state, dut.hold_count,
            dut.enable_hi, dut.enable_lo, dut.gate_hi, dut.gate_lo,
            dut.rate_hi, dut.mux_started, dut.switch_pending, clk_core};
    return !$isunknown(bits);
  endfunction

  function automatic bit mux_stopped();
    if (reset_runs_lo) begin
      return mux_known() && dut.state == 0 && !dut.enable_hi && dut.enable_lo && !dut.gate_hi && dut.gate_lo &&
             !dut.u_hi_seen_sync.stage[1] && dut.u_lo_seen_sync.stage[1] && !mux_started && !switch_pending &&
             u_core.core_reset === 1'b1 && u_core.core_quiet === 1'b1;
    end
    return mux_known() && dut.state == 0 && !dut.enable_hi && !dut.enable_lo && !dut.gate_hi && !dut.gate_lo &&
           !dut.u_hi_seen_sync.stage[1] && !dut.u_lo_seen_sync.stage[1] && !mux_started && !switch_pending &&
           !clk_core;
  endfunction

  task automatic power_up();
    realtime running;
    realtime limit;
    realtime known;

    #0;
    running = (hi_start > lo_start ? hi_start : lo_start) * 1fs;
    limit = running + 16 * LO_PERIOD;
    #(running);
    known = -1.0;
    while ($realtime < limit) begin
      #(limit - $realtime < 10.0 ? limit - $realtime : 10.0);
      if (mux_stopped()) begin
        if (known < 0.0) begin
          known = $realtime - running;
        end
      end else begin
        known = -1.0;
      end
    end
    if (!mux_stopped()) begin
      fail(reset_runs_lo ? "mux not known with only the clk_lo chain running after 16 clk_lo periods of reset"
                         : "mux not stopped and known after 16 clk_lo periods of reset");
    end
    $display("%s %0.2f clk_lo periods after both clocks run, limit 16",
             reset_runs_lo ? "mux known, clk_lo chain on" : "mux stopped and known     ", known / LO_PERIOD);
  endtask

  // wait for the switch to finish, then check the core clock's period
  task automatic settle(string what);
    realtime limit;
    realtime first;
    realtime period;
    realtime expected;
    int      stable;
    bit      running;

    limit = $realtime + 400 * LO_PERIOD;
    stable = 0;
    while (stable < 8) begin
      @(posedge clk_lo);
      if (mux_started === 1'b1 && switch_pending === 1'b0 && rate_hi === rate_hi_async &&
          core_reset === 1'b0 && core_quiet === 1'b0) begin
        stable++;
      end else begin
        stable = 0;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: the mux did not settle at rate_hi %b", what, rate_hi_async));
        return;
      end
    end

    running = 1'b0;
    fork
      begin
        @(posedge clk_core);
        first = $realtime;
        repeat (4) @(posedge clk_core);
        period = ($realtime - first) / 4;
        running = 1'b1;
      end
      begin
        #(20 * LO_PERIOD);
      end
    join_any
    disable fork;
    expected = rate_hi ? hi_period : LO_PERIOD;
    if (!running) begin
      fail($sformatf("%s: clk_core not running after the switch", what));
    end else if (period < expected - 0.001 || period > expected + 0.001) begin
      fail($sformatf("%s: clk_core period %0.3f ps at rate_hi %b", what, period, rate_hi));
    end
  endtask

  initial begin
    int      kind;
    int      stops_before;
    realtime hold;
    realtime offset;
    realtime length;
    bit      rising;

    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("reset_runs_lo=%d", reset_runs_lo));
    void'($value$plusargs("reset_after_change_ns=%d", reset_after_change_ns));

    // power-up from unknown state
    power_up();
    active = 1'b1;
    rst_n = 1'b1;
    settle("power-up");

    for (int iteration = 0; iteration < iterations; iteration++) begin
      wait_ns(0, 100);
      kind = $urandom_range(0, 99);
      if (kind < 35) begin
        kind = 0;
      end else if (kind < 50) begin
        kind = 1;
      end else if (kind < 65) begin
        kind = 2;
      end else if (kind < 78) begin
        kind = 3;
      end else if (kind < 90) begin
        kind = 4;
      end else begin
        kind = 5;
      end
      kind_count[kind]++;
      stops_before = u_checker.switch_stops;

      case (kind)
        // plain switch
        0: begin
          rate_hi_async = ~rate_hi_async;
          settle("switch");
          count_switches("switch", stops_before, 1, 0.0);
        end

        // reversal during the switch
        1: begin
          rate_hi_async = ~rate_hi_async;
          length = $realtime;
          wait_ns(0, 70);
          rate_hi_async = ~rate_hi_async;
          length = $realtime - length;
          settle("reversal");
          count_switches("reversal", stops_before, 2, length);
          caught[kind] += u_checker.switch_stops != stops_before;
        end

        // short pulse on the select
        2: begin
          rate_hi_async = ~rate_hi_async;
          length = $realtime;
          wait_fs(500000, 5000000);
          rate_hi_async = ~rate_hi_async;
          length = $realtime - length;
          settle("pulse");
          count_switches("pulse", stops_before, 2, length);
          caught[kind] += u_checker.switch_stops != stops_before;
        end

        // reset shortly after a select change
        3: begin
          rate_hi_async = ~rate_hi_async;
          wait_fs(0, reset_after_change_ns * 1000000);
          reset_pulse();
          settle("reset after change");
        end

        // select change just as rst_n is released
        4: begin
          rising = $urandom_range(0, 2) != 0;
          rst_n = 1'b0;
          rate_hi_async = ~rising;
          hold = reset_length();
          offset = $urandom_range(0, 2 * 1861820) * 1fs - LO_PERIOD;
          if (offset < 0) begin
            #(hold + offset);
            rate_hi_async = rising;
            #(-offset);
            rst_n = 1'b1;
          end else begin
            #(hold);
            rst_n = 1'b1;
            #(offset);
            rate_hi_async = rising;
          end
          settle("change at reset release");
        end

        // 1 ns low pulse at high rate
        5: begin
          if (!rate_hi_async) begin
            rate_hi_async = 1'b1;
            settle("switch to high rate");
          end
          wait_fs(0, 2 * 1861820);
          stops_before = u_checker.switch_stops;
          rate_hi_async = 1'b0;
          #1000;
          rate_hi_async = 1'b1;
          settle("1 ns pulse");
          count_switches("1 ns pulse", stops_before, 2, 1000.0);
          caught[kind] += u_checker.switch_stops != stops_before;
        end

        default: begin
        end
      endcase
    end

    // static test mux
    active = 1'b0;
    scan_mode = 1'b1;
    repeat (2) @(posedge clk_scan);
    repeat (20) begin
      wait_fs(1000, 9000000);
      if (clk_core !== clk_scan) begin
        fail("clk_core does not follow clk_scan in scan mode");
      end
    end
    scan_mode = 1'b0;

    $display("iterations                 %0d", iterations);
    $display("  select changes           %0d", kind_count[0]);
    $display("  reversals in a switch    %0d, %0d seen", kind_count[1], caught[1]);
    $display("  pulses of 0.5 to 5 ns    %0d, %0d seen", kind_count[2], caught[2]);
    $display("  rst_n after a change     %0d", kind_count[3]);
    $display("  change at reset release  %0d", kind_count[4]);
    $display("  1 ns low at high rate    %0d, %0d seen", kind_count[5], caught[5]);
    if (sync_stats::metastable) begin
      $display("late synchronizer samples  %0d", sync_stats::late);
    end
    errors += u_checker.report();
    if (errors > 0) begin
      $error("clock mux switching failed");
      $display("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
