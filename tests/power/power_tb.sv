`timescale 1ns / 1fs

module power_tb;

  localparam int UI_PERIOD = 8191;
  localparam real PERIOD_LO = 1.86182;
  localparam real PERIOD_RING = 10.0;
  localparam real PERIOD_SCAN = 10.0;

  // gates stop at most a few cycles after the estimate, so the idle window starts well after that
  localparam real SETTLE_NS = 1000.0;

  // run settings
  string case_name = "workload";
  string after = "fetch";
  string idle_bus = "stream";
  int rate_hi = -1;
  real idle_from_ns = 0.0;
  real idle_to_ns = 0.0;
  real watchdog_ns = 400000.0;

  // clocks, clk_hi's period by speed grade
  real period_hi = 0.90353;
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    void'($value$plusargs("period_hi_ns=%f", period_hi));
    forever #(period_hi / 2.0) clk_hi = ~clk_hi;
  end
  initial forever #(PERIOD_LO / 2.0) clk_lo = ~clk_lo;
  initial forever #(PERIOD_RING / 2.0) clk_ring = ~clk_ring;
  initial forever #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [335:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic train_rate_hi = 1'b1;
  logic train_start = 1'b0;
  logic train_busy;
  logic train_done;
  logic train_error;
  logic [63:0] preset_data;
  logic preset_valid;
  logic preset_ready = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [15:0] scan_out;

  gabbro_cle dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_scan      (clk_scan),
    .clk_ring      (clk_ring),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .train_rate_hi (train_rate_hi),
    .train_start   (train_start),
    .train_busy    (train_busy),
    .train_done    (train_done),
    .train_error   (train_error),
    .preset_data   (preset_data),
    .preset_valid  (preset_valid),
    .preset_ready  (preset_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // verdict

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("power bench: FAIL %s (at %.3f ns)", reason, $realtime);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("power bench: PASS %s at %s rate, then %s", case_name, rate_hi ? "high" : "low", after);
    end else begin
      $display("power bench: FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // case files

  logic [7:0] period_mem [0:UI_PERIOD - 1];
  logic [15:0] setup_mem [0:15];
  logic [31:0] expect_mem [0:111];
  int case_rate;

  task automatic load_case();
    period_mem[UI_PERIOD - 1] = 8'hFF;
    setup_mem[15] = 16'hDEAD;
    expect_mem[111] = 32'hDEADBEEF;
    $readmemh({"tests/cases/", case_name, ".period.hex"}, period_mem);
    $readmemh({"tests/cases/", case_name, ".setup.hex"}, setup_mem);
    $readmemh({"tests/cases/", case_name, ".expect.hex"}, expect_mem);
    if (period_mem[UI_PERIOD - 1] > 8'h7F || setup_mem[15] != 16'h0000 || expect_mem[111] != 32'h0) begin
      fail({"case files missing or malformed: tests/cases/", case_name});
      finish_run();
    end
    if (expect_mem[0] != 0) begin
      fail({"case ", case_name, " ends in an error, so it trains nothing"});
      finish_run();
    end
    if (setup_mem[5] != 0 || setup_mem[7] != 0) begin
      fail({"case ", case_name, " has gaps or an inversion, which this bench does not drive"});
      finish_run();
    end
    case_rate = int'(setup_mem[4][0]);
  endtask

  // The expected files hold the case's own rate. Only the CTLE code and the rate bit depend on the
  // rate, so the word at the other rate is derived from its Nyquist loss.
  function automatic logic [4:0] ctle_code(input logic signed [15:0] nyquist, input bit high);
    int count = 0;
    for (int t = 0; t <= 30; t++) begin
      if (int'(nyquist) >= (high ? 768 + 256 * t : 512 + 192 * t)) begin
        count++;
      end
    end
    return 5'(count);
  endfunction

  function automatic logic [63:0] expected_preset(input bit high);
    logic [63:0] word = {expect_mem[104], expect_mem[103]};
    word[4:0] = ctle_code(word[21:6], high);
    word[5] = high;
    return word;
  endfunction

  // sample bus and training port, driven at the falling edge of the word clock

  wire word_clock = rate_hi ? clk_hi : clk_lo;
  longint edges = 0;
  longint origin = 0;
  bit start_request = 1'b0;
  int start_left = 0;
  bit bus_held = 1'b0;

  always @(posedge word_clock) edges++;

  task automatic drive_word(input longint d);
    logic [335:0] word;
    int bin = int'((48 * d) % UI_PERIOD);
    if (bin < 0) begin
      bin += UI_PERIOD;
    end
    for (int i = 0; i < 48; i++) begin
      word[7 * i +: 7] = period_mem[bin][6:0];
      bin = (bin == UI_PERIOD - 1) ? 0 : bin + 1;
    end
    adc_data = word;
    adc_valid = 1'b1;
  endtask

  initial begin
    forever begin
      @(negedge word_clock);
      if (start_request) begin
        start_request = 1'b0;
        origin = edges + 1;
        start_left = 2;
      end
      train_start = start_left > 0;
      if (start_left > 0) begin
        start_left--;
      end
      if (!bus_held) begin
        drive_word(edges + 1 - origin);
      end
    end
  end

  // estimate monitor, sampled at the falling edge after each core edge

  bit p_busy = 1'b0;
  bit p_valid = 1'b0;
  longint t0 = -1;
  realtime t0_time = 0.0;
  longint first_valid = -1;
  logic [63:0] first_word = '0;
  realtime end_time = 0.0;
  bit ended = 1'b0;

  always @(negedge word_clock) begin
    if (rst_n) begin
      if (train_busy && !p_busy) begin
        t0 = edges;
        t0_time = $realtime;
      end
      if (preset_valid && !p_valid && first_valid < 0) begin
        first_valid = edges + 1;
        first_word = preset_data;
      end
      if (p_busy && !train_busy) begin
        ended = 1'b1;
        end_time = $realtime;
      end
      p_busy = train_busy;
      p_valid = preset_valid;
    end
  end

  // register ring: bytes go in at the falling edge of clk_ring, and the bytes that
  // the node passes on are taken at the same edge

  logic [8:0] ring_queue [$];
  logic [7:0] ring_bytes [0:3];
  logic [15:0] ring_data [int];
  int ring_count = 0;
  int packets_sent = 0;
  int packets_back = 0;
  bit ring_noise = 1'b1;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes[ring_count % 4] = ring_out_data;
      if (ring_count % 4 == 3) begin
        ring_data[packets_back] = {ring_bytes[3], ring_bytes[2]};
        packets_back++;
      end
      ring_count++;
    end
    if (ring_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = ring_noise ? 8'($urandom) : 8'h00;
    end
  end

  // every packet comes back from the one node, in order
  function automatic int ring_post(input bit write, input logic [7:0] address, input logic [15:0] data);
    ring_queue.push_back({1'b1, write, 7'd0});
    ring_queue.push_back({1'b1, address});
    ring_queue.push_back({1'b1, data[7:0]});
    ring_queue.push_back({1'b1, data[15:8]});
    return packets_sent++;
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    void'(ring_post(1'b1, address, value));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int id = ring_post(1'b0, address, 16'h5AA5);
    int ticks = 0;
    while (packets_back <= id) begin
      @(negedge clk_ring);
      if (++ticks > 4000) begin
        fail($sformatf("ring read of 0x%02x did not come back", address));
        finish_run();
      end
    end
    value = ring_data[id];
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_queue.push_back({1'b0, 8'($urandom)});
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02x read 0x%04x, expected 0x%04x", address, value, expected));
    end
  endtask

  task automatic configure();
    logic [15:0] value;
    ring_write(8'h01, setup_mem[1]);
    ring_write(8'h02, setup_mem[2]);
    ring_write(8'h03, setup_mem[3]);
    ring_write(8'h04, setup_mem[0]);
    expect_register(8'h01, setup_mem[1] & 16'h03FF);
    expect_register(8'h02, setup_mem[2] & 16'h03FF);
    expect_register(8'h03, setup_mem[3]);
    expect_register(8'h04, setup_mem[0] & 16'h00FF);
    for (int k = 0; k < 60; k++) begin
      ring_read(8'h08, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("settings never reached the core");
  endtask

  task automatic fetch(input logic [7:0] index, output logic [15:0] value);
    logic [15:0] status;
    ring_write(8'h10, {8'h00, index});
    ring_idle(6);
    for (int tries = 0; ; tries++) begin
      ring_read(8'h12, status);
      if (status[0]) begin
        break;
      end
      if (tries > 480) begin
        fail($sformatf("fetch of result 0x%02x never completed", index));
        break;
      end
    end
    ring_read(8'h11, value);
  endtask

  task automatic check_word(input logic [7:0] index, input logic [15:0] expected, input string what);
    logic [15:0] value;
    fetch(index, value);
    if (value !== expected) begin
      fail($sformatf("%s (result 0x%02x) read 0x%04x, expected 0x%04x", what, index, value, expected));
    end
  endtask

  // every result word, in the order of the testbench's workload run
  task automatic check_results();
    logic [15:0] value;
    logic [63:0] preset = expected_preset(rate_hi[0]);
    fetch(8'h00, value);
    if ((value & 16'hFFF7) != {8'd1, rate_hi[0], 3'd0, 1'b0, 1'b0, 1'b1, 1'b0}) begin
      fail($sformatf("status word 0x%04x after the estimate", value));
    end
    for (int k = 0; k < 4; k++) begin
      check_word(8'(1 + k), preset[16 * k +: 16], $sformatf("preset bits %0d:%0d", 16 * k + 15, 16 * k));
    end
    check_word(8'h05, expect_mem[99][15:0], "a0");
    check_word(8'h06, expect_mem[100][15:0], "a1");
    check_word(8'h07, expect_mem[101][15:0], "a2");
    check_word(8'h08, expect_mem[102][15:0], "h[0]");
    for (int f = 0; f <= 32; f++) begin
      check_word(8'(16 + f), expect_mem[66 + f][15:0], $sformatf("loss[%0d]", f));
    end
    for (int i = 0; i <= 64; i++) begin
      check_word(8'(64 + 2 * i), expect_mem[1 + i][15:0], $sformatf("R_%0d bits 15:0", i));
      check_word(8'(65 + 2 * i), expect_mem[1 + i][31:16], $sformatf("R_%0d bits 31:16", i));
    end
  endtask

  // run

  initial begin
    longint limit;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("after=%s", after));
    void'($value$plusargs("idle_bus=%s", idle_bus));
    void'($value$plusargs("rate_hi=%d", rate_hi));
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_to_ns=%f", idle_to_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    load_case();
    if (rate_hi < 0) begin
      rate_hi = case_rate;
    end
    if (after != "fetch" && after != "idle") begin
      fail({"unknown +after=", after, ", expected fetch or idle"});
      finish_run();
    end
    if (idle_bus != "stream" && idle_bus != "held") begin
      fail({"unknown +idle_bus=", idle_bus, ", expected stream or held"});
      finish_run();
    end
    if (after == "idle" && idle_to_ns <= idle_from_ns) begin
      fail("an idle run needs +idle_from_ns and a later +idle_to_ns");
      finish_run();
    end
    if (ctle_code(expect_mem[103][21:6], case_rate[0]) != expect_mem[103][4:0]) begin
      fail("the CTLE thresholds do not reproduce the case's own code");
    end

    // power-up at the run's rate, both word clocks running
    train_rate_hi = rate_hi[0];
    #40.3;
    rst_n = 1'b1;
    #2.7;
    ring_rst_n = 1'b1;
    #(24 * PERIOD_LO);
    repeat (2) @(negedge word_clock);
    repeat (3) @(negedge clk_ring);
    if (train_busy !== 1'b0 || train_done !== 1'b0 || train_error !== 1'b0 || preset_valid !== 1'b0) begin
      fail("training or preset outputs not 0 once the core is out of reset");
    end

    configure();

    // one estimate with preset_ready at 1
    @(negedge word_clock);
    start_request = 1'b1;
    wait (start_request == 1'b0);
    limit = longint'((UI_PERIOD * (int'(setup_mem[0][7:0]) + 1) + 47) / 48) + longint'(setup_mem[3]) + 12000;
    while (!ended && edges < origin + limit) @(negedge word_clock);
    if (!ended) begin
      fail($sformatf("estimate did not end within %0d cycles", limit));
      finish_run();
    end
    if (t0 != origin) begin
      fail($sformatf("train_start presented at edge %0d, accepted at %0d", origin, t0));
    end
    if (train_done !== 1'b1 || train_error !== 1'b0) begin
      fail("the estimate ended without train_done");
    end
    if (first_word !== expected_preset(rate_hi[0])) begin
      fail($sformatf("preset word 0x%016x, expected 0x%016x", first_word, expected_preset(rate_hi[0])));
    end
    $display("power bench: estimate started by %.3f ns, preset after %0d cycles, ended at %.3f ns", t0_time,
             first_valid - t0, end_time);

    if (after == "fetch") begin
      check_results();
      while (ring_queue.size() > 0 || packets_back < packets_sent) @(negedge clk_ring);
      $display("power bench: window from 0.000 ns to %.3f ns, the whole run", $realtime);
    end else begin
      // quiet ring, and the sample bus either still streaming or held at its last word
      ring_noise = 1'b0;
      bus_held = idle_bus == "held";
      if (end_time + SETTLE_NS > idle_from_ns) begin
        fail($sformatf("the estimate ended at %.3f ns, too late for an idle window from %.3f ns", end_time,
                       idle_from_ns));
      end
      if (idle_to_ns > $realtime) begin
        #(idle_to_ns - $realtime);
      end
      if (train_busy !== 1'b0 || train_done !== 1'b1 || preset_valid !== 1'b0) begin
        fail("the block left its idle state during the window");
      end
      $display("power bench: window from %.3f ns to %.3f ns, idle, sample bus %s", idle_from_ns, $realtime,
               bus_held ? "held" : "streaming");
    end
    finish_run();
  end

endmodule
