`timescale 1fs/1fs

module clock_mux_checker (
  input logic   clk_core,
  input logic   rst_n,
  input logic   gate_hi,
  input logic   gate_lo,
  input logic   core_reset,
  input logic   core_quiet,
  input logic   mux_started,
  input logic   switch_pending,
  input logic   rate_hi,
  input logic   active,
  input longint hi_start,
  input longint lo_start
);

  // times in fs
  localparam longint LO_HALF = 930910;
  localparam longint LO_PERIOD = 2 * LO_HALF;
  localparam longint STOP_MIN = 10 * LO_PERIOD;
  localparam longint STOP_MAX = 40 * LO_PERIOD;
  localparam longint RELEASE_MAX = 24 * LO_PERIOD;
  localparam longint WATCHDOG = 45 * LO_PERIOD;
  localparam longint RESET_START_MAX = 10 * LO_PERIOD;

  // which word clocks have an edge at a time, bit 1 clk_hi and bit 0 clk_lo
  typedef logic [1:0] source_t;

  // clk_hi half period and the shortest phase that the mux may create, by speed grade
  longint  hi_half = 451765;
  longint  min_phase = 452000;

  // set where the clk_lo chain runs through rst_n, so that every reset gives the core edges
  bit      reset_runs_lo = 1'b0;

  int      errors = 0;

  longint  last_edge = -1;
  logic    last_level = 1'bx;
  source_t last_source = 2'b00;
  bit      reset_in_phase = 1'b1;
  int      rate_changes_in_phase = 0;

  int      own_hi = 0;
  int      own_lo = 0;
  int      created = 0;
  int      created_high = 0;
  longint  created_min = 64'h7fff_ffff_ffff_ffff;
  int      switch_stops = 0;
  int      reset_stops = 0;
  longint  stop_min = 64'h7fff_ffff_ffff_ffff;
  longint  stop_max = 0;
  int      releases = 0;
  longint  release_max = 0;
  longint  release_min = 64'h7fff_ffff_ffff_ffff;
  longint  rst_rise = 0;
  bit      release_open = 1'b0;
  int      fall_checks = 0;
  int      fall_edges = 0;
  int      fall_edges_min = 1000;
  bit      fall_open = 1'b0;
  bit      stopped_reported = 1'b0;
  longint  rst_fall = 0;
  bit      reset_open = 1'b0;
  int      reset_checks = 0;
  int      reset_edges = 0;
  int      reset_edges_min = 1000;
  longint  reset_start_max = 0;

  initial begin
    void'($value$plusargs("hi_half_fs=%d", hi_half));
    void'($value$plusargs("min_phase_fs=%d", min_phase));
    void'($value$plusargs("reset_runs_lo=%d", reset_runs_lo));
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  // the edges of the two clocks coincide now and then, since both half
  // periods are whole numbers of fs
  function automatic source_t edge_source(longint now);
    source_t source;

    source[1] = now >= hi_start && (now - hi_start) % hi_half == 0;
    source[0] = now >= lo_start && (now - lo_start) % LO_HALF == 0;
    return source;
  endfunction

  function automatic real in_lo_periods(longint length);
    return real'(length) / real'(LO_PERIOD);
  endfunction

  // phase classification
  function automatic void classify(longint length, logic level, source_t first, source_t last);
    if (first[1] && last[1] && length == hi_half) begin
      own_hi++;
      return;
    end
    if (first[0] && last[0] && length == LO_HALF) begin
      own_lo++;
      return;
    end

    created++;
    if (length < created_min) begin
      created_min = length;
    end
    if (length < min_phase) begin
      fail($sformatf("created %s phase of %0.3f ps", level ? "high" : "low", length / 1000.0));
    end
    if (level) begin
      created_high++;
      return;
    end
    if (reset_in_phase) begin
      reset_stops++;
      return;
    end

    switch_stops++;
    if (length < stop_min) begin
      stop_min = length;
    end
    if (length > stop_max) begin
      stop_max = length;
    end
    if (length < STOP_MIN || length > STOP_MAX) begin
      fail($sformatf("switch stopped clk_core for %0.2f clk_lo periods", in_lo_periods(length)));
    end
    if (rate_changes_in_phase != 1) begin
      fail($sformatf("switch stop with %0d changes of rate_hi", rate_changes_in_phase));
    end
    if (core_quiet !== 1'b1) begin
      fail("clk_core resumed after a switch with core_quiet low");
    end
  endfunction

  always @(clk_core) begin
    longint  now;
    source_t source;

    now = $time;
    source = edge_source(now);
    if (active) begin
      if ($isunknown(clk_core)) begin
        fail("clk_core unknown");
      end else if (last_edge >= 0 && !$isunknown(last_level)) begin
        classify(now - last_edge, last_level, last_source, source);
      end
    end
    last_edge = now;
    last_level = clk_core;
    last_source = source;
    reset_in_phase = !rst_n || (reset_runs_lo && core_reset === 1'b1);
    rate_changes_in_phase = 0;
    stopped_reported = 1'b0;
  end

  // break before make, once the reset has taken hold
  always @(gate_hi or gate_lo or active) begin
    if (active && gate_hi === 1'b1 && gate_lo === 1'b1) begin
      fail("both clock chains enabled");
    end
  end

  // rate changes only while the core clock is stopped or the core is in reset
  always @(rate_hi) begin
    if (active && rst_n === 1'b1 && core_reset === 1'b0) begin
      rate_changes_in_phase++;
      if (clk_core !== 1'b0 || $time - last_edge < LO_PERIOD) begin
        fail("rate_hi changed while clk_core runs");
      end
    end
  end

  // reset entry and release
  always @(negedge rst_n) begin
    reset_in_phase = 1'b1;
    release_open = 1'b0;
    fall_open = active && mux_started === 1'b1 && switch_pending === 1'b0;
    fall_edges = 0;
    rst_fall = $time;
    reset_open = active && reset_runs_lo;
    reset_edges = 0;
  end

  always @(posedge rst_n) begin
    rst_rise = $time;
    release_open = active;
    if (fall_open) begin
      fall_checks++;
      if (fall_edges < fall_edges_min) begin
        fall_edges_min = fall_edges;
      end
      if (fall_edges < 2) begin
        fail($sformatf("only %0d core edges after rst_n fell", fall_edges));
      end
    end
    fall_open = 1'b0;

    // every reset, the clock stopped or not, lands the core's synchronous reset
    if (reset_open) begin
      reset_checks++;
      if (reset_edges < reset_edges_min) begin
        reset_edges_min = reset_edges;
      end
      if (reset_edges < 2) begin
        fail($sformatf("only %0d core edges while rst_n was low", reset_edges));
      end
      if (core_quiet !== 1'b1) begin
        fail("core_quiet not 1 at the rise of rst_n");
      end
    end
    reset_open = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_n === 1'b0 && fall_open) begin
      fall_edges++;
    end
    if (rst_n === 1'b0 && reset_open) begin
      if (reset_edges == 0 && $time - rst_fall > reset_start_max) begin
        reset_start_max = $time - rst_fall;
      end
      if (reset_edges == 0 && $time - rst_fall > RESET_START_MAX) begin
        fail($sformatf("first core edge %0.2f clk_lo periods after rst_n fell", in_lo_periods($time - rst_fall)));
      end
      reset_edges++;
    end
    if (release_open && core_reset === 1'b0) begin
      release_open = 1'b0;
      releases++;
      if ($time - rst_rise > release_max) begin
        release_max = $time - rst_rise;
      end
      if ($time - rst_rise < release_min) begin
        release_min = $time - rst_rise;
      end
      if ($time - rst_rise > RELEASE_MAX) begin
        fail($sformatf("core left reset %0.2f clk_lo periods after rst_n rose", in_lo_periods($time - rst_rise)));
      end
    end
  end

  // core clock always resumes
  initial begin
    forever begin
      #(LO_PERIOD);
      if (active && rst_n === 1'b1 && !stopped_reported) begin
        if ($time - (last_edge > rst_rise ? last_edge : rst_rise) > WATCHDOG) begin
          stopped_reported = 1'b1;
          fail("clk_core stopped and did not resume");
        end
      end
    end
  end

  // fs as ps, without trailing zeros
  function automatic string ps_text(longint fs);
    string text;

    text = $sformatf("%0d.%03d", fs / 1000, fs % 1000);
    while (text[text.len() - 1] == "0") begin
      text = text.substr(0, text.len() - 2);
    end
    if (text[text.len() - 1] == ".") begin
      text = text.substr(0, text.len() - 2);
    end
    return text;
  endfunction

  function automatic int report();
    $display("own clk_hi phases          %0d, each %0.3f ps", own_hi, hi_half / 1000.0);
    $display("own clk_lo phases          %0d, each 930.910 ps", own_lo);
    $display("created phases             %0d (%0d high), minimum %0.3f ps, limit %s ps", created, created_high,
             created > 0 ? created_min / 1000.0 : 0.0, ps_text(min_phase));
    $display("switch stops               %0d, %0.2f to %0.2f clk_lo periods, limit 10 to 40", switch_stops,
             switch_stops > 0 ? in_lo_periods(stop_min) : 0.0, in_lo_periods(stop_max));
    $display("reset stops                %0d", reset_stops);
    $display("core out of reset          %0d times, %0.2f to %0.2f clk_lo periods after rst_n rose, limit 24",
             releases, releases > 0 ? in_lo_periods(release_min) : 0.0, in_lo_periods(release_max));
    $display("core edges after rst_n     %0d checks, minimum %0d, limit 2", fall_checks,
             fall_checks > 0 ? fall_edges_min : 0);
    if (reset_runs_lo) begin
      $display("core edges in each reset   %0d checks, minimum %0d, limit 2", reset_checks,
               reset_checks > 0 ? reset_edges_min : 0);
      $display("first core edge in reset   at most %0.2f clk_lo periods after rst_n fell, limit 10",
               in_lo_periods(reset_start_max));
    end
    return errors;
  endfunction

endmodule
