`timescale 1ns / 1fs

module gabbro_cle_tb;

  localparam int UI_PERIOD = 8191;
  localparam real GUARD = 0.02;
  localparam real EDGE_TOLERANCE = 0.2;
  localparam real PERIOD_LO = 1.86182;
  localparam real PERIOD_RING = 10.0;

  // short cases for the protocol runs
  localparam string SHORT_CASE = "precursor";
  localparam string LOW_CASE = "lowrate";

  // clocks
  real half_hi = 0.451765;
  real half_lo = 0.93091;
  real half_ring = 5.0;
  real half_scan = 5.0;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  realtime rise_hi = -1.0;
  realtime rise_lo = -1.0;
  longint ring_rises = 0;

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
  logic preset_ready = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      half_hi = text.atoreal() / 2.0;
    end
    forever begin
      #(half_hi);
      rise_hi = $realtime;
      clk_hi = 1'b1;
      #(half_hi);
      clk_hi = 1'b0;
    end
  end

  initial begin
    forever begin
      #(half_lo);
      rise_lo = $realtime;
      clk_lo = 1'b1;
      #(half_lo);
      clk_lo = 1'b0;
    end
  end

  initial begin
    forever begin
      #(half_ring);
      ring_rises = ring_rises + 1;
      clk_ring = 1'b1;
      #(half_ring);
      clk_ring = 1'b0;
    end
  end

  initial begin
    forever begin
      #(half_scan);
      clk_scan = ~clk_scan;
    end
  end

  // verdict

  string test_name = "";
  int failures = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    failures = failures + 1;
    if (failures <= 60) begin
      $display("BENCH FAIL %s: %s (at %.3f ns)", test_name, reason, $realtime);
    end
    if (failures == 1000) begin
      finish_run();
    end
  endtask

  // each test of a run sets its own deadline as it starts
  realtime test_deadline = 250000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > test_deadline) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  // case files

  logic [7:0] period_mem [0:UI_PERIOD - 1];
  logic [15:0] setup_mem [0:15];
  logic [31:0] expect_mem [0:111];
  logic [31:0] previous_expect [0:111];
  logic [15:0] setup_other [0:15];

  string case_name = "";
  int case_rate = 1;
  int case_periods = 1;
  int case_words = 0;
  int case_error = 0;
  int gap_mod = 0;
  int gap_phase = 0;
  int invert_from = 0;
  logic [15:0] set_lock = 16'd96;
  logic [15:0] set_lol = 16'd192;
  logic [15:0] set_timeout = 16'd4096;
  logic [15:0] set_avg = 16'd255;

  task automatic read_setup(input string name, output logic [15:0] words [0:15]);
    for (int k = 0; k < 16; k++) begin
      words[k] = 16'hDEAD;
    end
    $readmemh({"tests/cases/", name, ".setup.hex"}, words);
    if (words[15] != 16'h0000) begin
      fail({"case file missing or malformed: ", name, ".setup.hex"});
    end
  endtask

  task automatic load_case(input string name);
    previous_expect = expect_mem;
    period_mem[UI_PERIOD - 1] = 8'hFF;
    expect_mem[111] = 32'hDEADBEEF;
    read_setup(name, setup_mem);
    $readmemh({"tests/cases/", name, ".period.hex"}, period_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
    if (period_mem[UI_PERIOD - 1] > 8'h7F) begin
      fail({"case file missing or malformed: ", name, ".period.hex"});
    end
    if (expect_mem[111] != 32'h0) begin
      fail({"case file missing or malformed: ", name, ".expect.hex"});
    end
    case_name = name;
    set_avg = setup_mem[0];
    set_lock = setup_mem[1];
    set_lol = setup_mem[2];
    set_timeout = setup_mem[3];
    case_rate = int'(setup_mem[4][0]);
    gap_mod = int'(setup_mem[5]);
    gap_phase = int'(setup_mem[6]);
    invert_from = int'(setup_mem[7]);
    case_periods = int'(set_avg[7:0]) + 1;
    case_words = (UI_PERIOD * case_periods + 47) / 48;
    case_error = int'(expect_mem[0]);
  endtask

  function automatic longint case_limit();
    return longint'(case_words) + longint'(set_timeout) + 12000;
  endfunction

  // core side: inputs are driven at the falling edge of the word clock that the
  // bench takes as the core clock, and outputs are sampled just before its rise

  longint core_edge = 0;
  realtime core_sample_time = 0.0;
  bit bench_hi = 1'b1;
  bit start_request = 1'b0;
  longint start_planned = -1;
  longint last_planned = -1;
  int start_pulse_left = 0;
  bit start_level = 1'b0;
  bit ready_level = 1'b1;
  bit ready_random = 1'b0;
  bit adaptive_t0 = 1'b0;
  longint stream_origin = 0;
  event core_tick;

  task automatic drive_word(input longint d);
    logic [335:0] word;
    logic signed [7:0] sample;
    longint first;
    int bin;
    first = 48 * d;
    bin = int'(first % UI_PERIOD);
    if (bin < 0) begin
      bin = bin + UI_PERIOD;
    end
    for (int i = 0; i < 48; i++) begin
      sample = {period_mem[bin][6], period_mem[bin][6:0]};
      if (invert_from != 0 && d >= invert_from) begin
        sample = (sample == -8'sd64) ? 8'sd63 : -sample;
      end
      word[7 * i +: 7] = sample[6:0];
      bin = (bin == UI_PERIOD - 1) ? 0 : bin + 1;
    end
    adc_data = word;
    adc_valid = !(gap_mod != 0 && d >= 0 && (d % gap_mod) == gap_phase);
  endtask

  initial begin
    forever begin
      bit hi;
      longint next_edge;
      hi = bench_hi;
      if (hi) begin
        @(negedge clk_hi);
      end else begin
        @(negedge clk_lo);
      end
      next_edge = core_edge + 1;
      if (start_request) begin
        start_request = 1'b0;
        start_planned = next_edge;
        last_planned = next_edge;
        stream_origin = next_edge;
        start_pulse_left = 2;
      end
      if (start_pulse_left > 0) begin
        train_start = 1'b1;
        start_pulse_left = start_pulse_left - 1;
      end else begin
        train_start = start_level;
      end
      preset_ready = ready_random ? 1'($urandom) : ready_level;
      drive_word(next_edge - stream_origin);
      #((hi ? half_hi : half_lo) - GUARD);
      core_edge = next_edge;
      core_sample_time = $realtime;
      core_sample();
      ->core_tick;
    end
  end

  // core monitor

  bit monitor_on = 1'b0;
  bit edge_check_on = 1'b0;
  bit s_busy = 1'b0;
  bit s_done = 1'b0;
  bit s_error = 1'b0;
  bit s_valid = 1'b0;
  logic [63:0] s_data = '0;
  bit p_busy = 1'b0;
  bit p_done = 1'b0;
  bit p_error = 1'b0;
  bit p_valid = 1'b0;
  bit p_ready = 1'b0;
  bit p_start = 1'b0;
  logic [63:0] p_data = '0;

  bit est_running = 1'b0;
  longint est_t0 = -1;
  bit est_rate_hi = 1'b1;
  realtime est_busy_time = 0.0;
  longint est_first_valid = -1;
  logic [63:0] est_first_word = '0;
  longint est_xfer_edge = -1;
  logic [63:0] est_xfer_word = '0;
  int est_xfers = 0;
  bit est_withdrawn = 1'b0;
  int est_end = 0;
  longint est_end_edge = -1;
  longint est_duration = 0;
  int ended_count = 0;
  int started_count = 0;
  bit withdraw_allowed = 1'b0;
  bit reset_window = 1'b0;
  bit reset_hold = 1'b0;
  longint reset_fall_edge = 0;

  task automatic core_sample();
    bit cur_start;
    bit cur_ready;
    cur_start = train_start;
    cur_ready = preset_ready;
    s_busy = train_busy;
    s_done = train_done;
    s_error = train_error;
    s_valid = preset_valid;
    s_data = preset_data;
    if (monitor_on) begin
      if ($isunknown({train_busy, train_done, train_error, preset_valid})) begin
        fail("training or preset handshake output unknown");
      end
      core_check(cur_ready);
    end
    p_busy = s_busy;
    p_done = s_done;
    p_error = s_error;
    p_valid = s_valid;
    p_data = s_data;
    p_ready = cur_ready;
    p_start = cur_start;
  endtask

  task automatic core_check(input bit cur_ready);
    longint e;
    bit relaxed;
    bit busy_rose;
    bit busy_fell;
    e = core_edge;
    relaxed = reset_window && (e <= reset_fall_edge + 2);
    busy_rose = s_busy && !p_busy;
    busy_fell = p_busy && !s_busy;

    // outputs clear after rst_n
    if (reset_window && reset_hold && e >= reset_fall_edge + 3) begin
      if (s_busy || s_done || s_error || s_valid) begin
        fail($sformatf("outputs not clear at core edge %0d after rst_n fell (busy %0d done %0d error %0d valid %0d)",
                       e - reset_fall_edge, s_busy, s_done, s_error, s_valid));
      end
    end

    if (!relaxed) begin
      if (s_valid && !s_busy) begin
        fail("preset_valid is 1 while train_busy is 0");
      end
      if (s_done && s_error) begin
        fail("train_done and train_error are both 1");
      end
    end

    // acceptance of train_start
    if (busy_rose) begin
      if (!p_start) begin
        fail("train_busy rose without train_start at the edge before");
      end
      if (s_done || s_error) begin
        fail("train_done or train_error still 1 at T0 + 1");
      end
      if (start_planned >= 0 && start_planned != e - 1) begin
        fail($sformatf("train_start accepted at edge %0d, presented at edge %0d", e - 1, start_planned));
      end
      start_planned = -1;
      if (adaptive_t0) begin
        stream_origin = e - 1;
        adaptive_t0 = 1'b0;
      end
      est_running = 1'b1;
      est_t0 = e - 1;
      est_rate_hi = bench_hi;
      est_busy_time = $realtime;
      est_first_valid = -1;
      est_xfer_edge = -1;
      est_xfers = 0;
      est_withdrawn = 1'b0;
      est_end = 0;
      est_end_edge = -1;
      started_count = started_count + 1;
    end else if (start_planned >= 0 && e > start_planned) begin
      fail($sformatf("train_start presented at edge %0d to an idle core was not accepted", start_planned));
      start_planned = -1;
    end

    // preset port
    if (p_valid && s_valid) begin
      if (p_ready) begin
        fail("preset_valid still 1 at the edge after a transfer");
      end else if (s_data != p_data) begin
        fail("preset_data changed while preset_valid was 1");
      end
    end
    if (p_valid && !s_valid && !p_ready) begin
      est_withdrawn = 1'b1;
      if (!withdraw_allowed && !relaxed) begin
        fail("preset_valid fell without a transfer");
      end
    end
    if (s_valid && !p_valid) begin
      if (est_first_valid >= 0) begin
        fail("preset_valid rose twice in one estimate");
      end else begin
        est_first_valid = e;
        est_first_word = s_data;
      end
    end
    if (s_valid && cur_ready && !relaxed) begin
      est_xfers = est_xfers + 1;
      est_xfer_edge = e;
      est_xfer_word = s_data;
    end

    // end of an estimate
    if (busy_fell && !relaxed) begin
      if (s_done == s_error) begin
        fail("train_busy fell without exactly one of train_done and train_error rising");
      end else if (s_done && est_xfer_edge != e - 1) begin
        fail("train_done rose without a preset transfer at the edge before");
      end
      est_running = 1'b0;
      est_end = s_done ? 1 : 2;
      est_end_edge = e;
      est_duration = e - est_t0;
      ended_count = ended_count + 1;
    end
    if (!relaxed) begin
      if ((s_done && !p_done) && !busy_fell) begin
        fail("train_done rose while train_busy did not fall");
      end
      if ((s_error && !p_error) && !busy_fell) begin
        fail("train_error rose while train_busy did not fall");
      end
      if (((p_done && !s_done) || (p_error && !s_error)) && !busy_rose) begin
        fail("train_done or train_error fell other than at T0 + 1");
      end
      if (est_xfer_edge == e - 1 && (s_valid || s_busy || !s_done)) begin
        fail("preset_valid, train_busy or train_done wrong at the edge after the transfer");
      end
    end
  endtask

  // outputs on clk_core change only at a rising edge of the core clock
  always @(train_busy or train_done or train_error or preset_valid or preset_data) begin
    if (edge_check_on) begin
      if ($realtime - (bench_hi ? rise_hi : rise_lo) > EDGE_TOLERANCE) begin
        fail($sformatf("core output changed %.3f ns after the last %s edge",
                       $realtime - (bench_hi ? rise_hi : rise_lo), bench_hi ? "clk_hi" : "clk_lo"));
      end
    end
  end

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_until_edge(input longint edge_index);
    while (core_edge < edge_index) @(core_tick);
  endtask

  task automatic wait_time(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic start_estimate();
    if (s_busy || est_running) begin
      fail("start_estimate called while train_busy is 1");
    end
    start_request = 1'b1;
    wait (start_request == 1'b0);
    wait_until_edge(last_planned + 1);
    if (!(est_running && est_t0 == last_planned)) begin
      fail($sformatf("estimate of %s not started at the edge that presented train_start", case_name));
    end
  endtask

  task automatic wait_end(input longint limit);
    while (est_end == 0 && core_edge < est_t0 + limit) @(core_tick);
    if (est_end == 0) begin
      fail($sformatf("estimate of %s did not end within %0d cycles", case_name, limit));
    end
  endtask

  task automatic wait_preset(input longint limit);
    while (est_first_valid < 0 && est_end == 0 && core_edge < est_t0 + limit) @(core_tick);
    if (est_first_valid < 0) begin
      fail($sformatf("no preset offered for %s within %0d cycles", case_name, limit));
    end
  endtask

  task automatic check_outcome_body();
    logic [63:0] expected_word;
    expected_word = {expect_mem[104], expect_mem[103]};
    if (case_error == 0) begin
      if (est_end != 1) begin
        fail($sformatf("%s ended with train_error, expected a preset", case_name));
      end else begin
        if (est_xfers != 1) begin
          fail($sformatf("%s transferred %0d preset words", case_name, est_xfers));
        end
        if (est_xfer_word != expected_word) begin
          fail($sformatf("%s preset word 0x%016x, expected 0x%016x", case_name, est_xfer_word, expected_word));
        end
        if (est_xfer_word[5] != est_rate_hi) begin
          fail($sformatf("%s preset rate_hi bit %0d for an estimate at rate %0d", case_name, est_xfer_word[5],
                         est_rate_hi));
        end
      end
    end else begin
      if (est_end != 2) begin
        fail($sformatf("%s ended with a preset, expected error code %0d", case_name, case_error));
      end
      if (est_first_valid >= 0) begin
        fail($sformatf("%s offered a preset, expected error code %0d", case_name, case_error));
      end
    end
  endtask

  // ring driver: bytes are driven at the falling edge of clk_ring and the
  // output is sampled just before its rise

  logic [8:0] ring_queue [$];
  int ring_queue_tag [$];
  realtime ring_b3_time [int];
  longint ring_edge = 0;
  event ring_tick;

  initial begin
    forever begin
      int tag;
      @(negedge clk_ring);
      if (ring_queue.size() > 0) begin
        {ring_in_valid, ring_in_data} = ring_queue.pop_front();
        tag = ring_queue_tag.pop_front();
        if (tag >= 0) begin
          ring_b3_time[tag] = $realtime + half_ring;
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
      end
      #(half_ring - GUARD);
      ring_edge = ring_rises + 1;
      ring_sample();
      ->ring_tick;
    end
  end

  // ring monitor

  bit ring_check_on = 1'b0;
  longint ring_take_from = 64'h0000_0100_0000_0000;
  realtime ring_reset_fall = 0.0;
  longint ring_reset_fall_edge = 0;
  int ring_in_count = 0;
  int ring_out_count = 0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_free = 1'b0;
  logic [7:0] ring_expect_byte = 8'h00;
  bit ring_served = 1'b0;
  bit ring_is_read = 1'b0;
  logic [7:0] ring_out_bytes [0:3];
  int ring_pending [$];
  bit ring_complete [int];
  bit ring_lost [int];
  logic [15:0] ring_rdata [int];
  logic [7:0] ring_out_byte0 [int];
  int ring_next_id = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_fall = $realtime;
    ring_reset_fall_edge = ring_edge;
    ring_take_from = 64'h0000_0100_0000_0000;
    ring_in_count = 0;
    ring_out_count = 0;
    ring_expect_valid = 1'b0;
    foreach (ring_pending[k]) begin
      ring_lost[ring_pending[k]] = 1'b1;
      ring_complete[ring_pending[k]] = 1'b1;
    end
    ring_pending.delete();
  end

  // the node takes bytes from the third clk_ring edge after the rise
  always @(posedge ring_rst_n) begin
    ring_take_from = ring_rises + 3;
  end

  task automatic ring_packet_out();
    int id;
    if (ring_pending.size() == 0) begin
      fail("a packet left the ring that the bench did not send");
      return;
    end
    id = ring_pending.pop_front();
    ring_rdata[id] = {ring_out_bytes[3], ring_out_bytes[2]};
    ring_out_byte0[id] = ring_out_bytes[0];
    ring_complete[id] = 1'b1;
  endtask

  task automatic ring_sample();
    bit out_valid;
    logic [7:0] out_byte;
    bit taken;
    logic [7:0] in_byte;
    out_valid = ring_out_valid;
    out_byte = ring_out_data;
    if (ring_check_on) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      if (!ring_rst_n) begin
        // the node's outputs clear at the first clk_ring edge of the reset
        if (out_valid && ring_edge >= ring_reset_fall_edge + 2) begin
          fail("ring_out_valid is 1 after the first clk_ring edge of ring_rst_n");
        end
      end else if (out_valid != ring_expect_valid) begin
        if (ring_expect_valid) begin
          fail("a ring byte taken at one edge was not passed on at the next");
        end else begin
          fail($sformatf("ring_out_valid is 1 without a byte taken at the edge before (ring edge %0d)", ring_edge));
        end
      end else if (out_valid) begin
        if (!ring_expect_free && out_byte != ring_expect_byte) begin
          fail($sformatf("ring byte %0d passed on as 0x%02x, expected 0x%02x", ring_out_count % 4, out_byte,
                         ring_expect_byte));
        end
        ring_out_bytes[ring_out_count % 4] = out_byte;
        if (ring_out_count % 4 == 3) begin
          ring_packet_out();
        end
        ring_out_count = ring_out_count + 1;
      end
    end
    taken = ring_rst_n && ring_in_valid && (ring_edge >= ring_take_from);
    ring_expect_valid = taken;
    if (taken) begin
      in_byte = ring_in_data;
      ring_expect_free = 1'b0;
      ring_expect_byte = in_byte;
      case (ring_in_count % 4)
        0: begin
          ring_is_read = !in_byte[7];
          ring_served = !in_byte[6] && in_byte[5:0] == 6'd0;
          if (ring_served) begin
            ring_expect_byte = in_byte | 8'h40;
          end else if (!in_byte[6]) begin
            ring_expect_byte = {in_byte[7:6], in_byte[5:0] - 6'd1};
          end
        end
        1: begin
        end
        default: begin
          ring_expect_free = ring_served && ring_is_read;
        end
      endcase
      ring_in_count = ring_in_count + 1;
    end
  endtask

  // ring transactions

  function automatic int ring_post(input bit write, input bit done, input int hop, input logic [7:0] address,
                                   input logic [15:0] data, input logic [15:0] gaps);
    int id;
    logic [7:0] packet [0:3];
    id = ring_next_id;
    ring_next_id = ring_next_id + 1;
    packet[0] = {write, done, 6'(hop)};
    packet[1] = address;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < int'(gaps[4 * k +: 4]); g++) begin
        ring_queue.push_back({1'b0, 8'($urandom)});
        ring_queue_tag.push_back(-1);
      end
      ring_queue.push_back({1'b1, packet[k]});
      ring_queue_tag.push_back(k == 3 ? id : -1);
    end
    ring_pending.push_back(id);
    return id;
  endfunction

  task automatic ring_idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      ring_queue.push_back({1'b0, 8'($urandom)});
      ring_queue_tag.push_back(-1);
    end
  endtask

  task automatic ring_raw(input logic [7:0] data);
    ring_queue.push_back({1'b1, data});
    ring_queue_tag.push_back(-1);
  endtask

  task automatic ring_wait(input int id);
    int ticks;
    ticks = 0;
    while (!ring_complete.exists(id)) begin
      @(ring_tick);
      ticks = ticks + 1;
      if (ticks > 4000) begin
        fail("ring packet did not come back");
        return;
      end
    end
    if (ring_lost.exists(id)) begin
      fail("ring packet lost to a ring reset");
    end
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || ring_pending.size() > 0) @(ring_tick);
  endtask

  // every ring transaction runs in one process, which keeps each call site small
  bit send_go = 1'b0;
  bit send_write = 1'b0;
  bit send_done = 1'b0;
  int send_hop = 0;
  logic [7:0] send_address = 8'h00;
  logic [15:0] send_data = 16'h0000;
  logic [15:0] send_gaps = 16'h0000;
  bit send_wait = 1'b0;
  int send_id = 0;
  logic [15:0] send_result = 16'h0000;

  initial begin
    forever begin
      wait (send_go);
      send_id = ring_post(send_write, send_done, send_hop, send_address, send_data, send_gaps);
      if (send_wait) begin
        ring_wait(send_id);
        send_result = ring_rdata.exists(send_id) ? ring_rdata[send_id] : 16'hDEAD;
      end
      send_go = 1'b0;
    end
  end

  task automatic ring_send(input bit write, input bit done, input int hop, input logic [7:0] address,
                           input logic [15:0] data, input logic [15:0] gaps, input bit wait_return, output int id);
    send_write = write;
    send_done = done;
    send_hop = hop;
    send_address = address;
    send_data = data;
    send_gaps = gaps;
    send_wait = wait_return;
    send_go = 1'b1;
    wait (!send_go);
    id = send_id;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int id;
    ring_send(1'b0, 1'b0, 0, address, 16'h5AA5, 16'h0000, 1'b1, id);
    value = send_result;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    int id;
    ring_send(1'b1, 1'b0, 0, address, value, 16'h0000, 1'b0, id);
  endtask

  task automatic expect_register_body(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02x %s read 0x%04x, expected 0x%04x", address, what, value, expected));
    end
  endtask

  // the driver records the time at the falling edge before byte 3 goes out
  task automatic wait_b3(input int id);
    while (!ring_b3_time.exists(id)) begin
      @(negedge clk_ring);
      #0.1;
    end
  endtask

  // wait until a byte queued now is taken by the node
  task automatic ring_wait_ready();
    while (ring_edge + 1 < ring_take_from) @(ring_tick);
  endtask

  // settings and results

  bit fetch_strict = 1'b0;

  // loop bounds held in variables so that the loops are not unrolled
  int poll_limit = 60;
  int last_bin = 32;
  int last_lag = 64;
  int lock_case_count = 3;
  int plain_case_count = 5;
  int unlisted_count = 10;
  int sweep_kinds = 4;

  task automatic write_settings_body(input logic [15:0] lock, input logic [15:0] lol, input logic [15:0] timeout,
                                input logic [15:0] avg);
    ring_write(8'h01, lock);
    ring_write(8'h02, lol);
    ring_write(8'h03, timeout);
    ring_write(8'h04, avg);
    expect_register(8'h01, lock & 16'h03FF, "LOCK_THRESH");
    expect_register(8'h02, lol & 16'h03FF, "LOL_THRESH");
    expect_register(8'h03, timeout, "LOCK_TIMEOUT");
    expect_register(8'h04, avg & 16'h00FF, "AVG_PERIODS");
  endtask

  task automatic wait_settings_taken_body();
    logic [15:0] value;
    for (int k = 0; k < poll_limit; k++) begin
      ring_read(8'h08, value);
      if (value[15:1] != 15'd0) begin
        fail("SETTINGS_STATUS unused bits not 0");
      end
      if (!value[0]) begin
        return;
      end
    end
    fail("SETTINGS_STATUS stayed 1: settings never reached the core");
  endtask

  task automatic configure_body();
    write_settings_body(set_lock, set_lol, set_timeout, set_avg);
    wait_settings_taken();
  endtask

  // result fetches run in their own process for the same reason
  bit fetch_go = 1'b0;
  logic [7:0] fetch_index = 8'h00;
  logic [15:0] fetch_value = 16'h0000;

  initial begin
    logic [15:0] status;
    int tries;
    forever begin
      wait (fetch_go);
      tries = 0;
      ring_write(8'h10, {8'h00, fetch_index});
      ring_idle(6);
      forever begin
        ring_read(8'h12, status);
        if (status[15:1] != 15'd0) begin
          fail("RESULT_STATUS unused bits not 0");
        end
        if (status[0]) begin
          break;
        end
        tries = tries + 1;
        if (tries == 1 && fetch_strict) begin
          fail($sformatf("RESULT_STATUS still 0 nine ring cycles after RESULT_INDEX 0x%02x was written", fetch_index));
        end
        if (tries > poll_limit * 8) begin
          fail($sformatf("fetch of result 0x%02x never completed", fetch_index));
          break;
        end
      end
      ring_read(8'h11, fetch_value);
      fetch_go = 1'b0;
    end
  end

  task automatic fetch(input logic [7:0] index, output logic [15:0] value);
    fetch_index = index;
    fetch_go = 1'b1;
    wait (!fetch_go);
    value = fetch_value;
  endtask

  task automatic check_word_body(input logic [7:0] index, input logic [15:0] expected, input string what);
    logic [15:0] value;
    fetch(index, value);
    if (value !== expected) begin
      fail($sformatf("%s %s (result 0x%02x) read 0x%04x, expected 0x%04x", case_name, what, index, value, expected));
    end
  endtask

  task automatic check_status_body(input bit busy, input bit done, input bit error, input int code, input int count,
                              input int locked);
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] mask;
    fetch(8'h00, value);
    expected = {8'(count), bench_hi, 3'(code), (locked > 0), error, done, busy};
    mask = (locked < 0) ? 16'hFFF7 : 16'hFFFF;
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("status word 0x%04x, expected 0x%04x (mask 0x%04x) after %s", value, expected, mask, case_name));
    end
  endtask

  task automatic check_status_after();
    check_status(1'b0, case_error == 0, case_error != 0, case_error, ended_count, case_error == 1 ? 0 : -1);
  endtask

  function automatic bit spot_bin(input int f);
    return f == 0 || f == 1 || f == 16 || f == 32;
  endfunction

  function automatic bit spot_lag(input int i);
    return i == 0 || i == 8 || i == 9 || i == 64;
  endfunction

  task automatic check_words_body(input bit full, input bit with_preset);
    if (with_preset) begin
      check_word(8'h01, expect_mem[103][15:0], "preset bits 15:0");
      check_word(8'h02, expect_mem[103][31:16], "preset bits 31:16");
      check_word(8'h03, expect_mem[104][15:0], "preset bits 47:32");
      check_word(8'h04, expect_mem[104][31:16], "preset bits 63:48");
    end
    check_word(8'h05, expect_mem[99][15:0], "a0");
    check_word(8'h06, expect_mem[100][15:0], "a1");
    check_word(8'h07, expect_mem[101][15:0], "a2");
    check_word(8'h08, expect_mem[102][15:0], "h[0]");
    for (int f = 0; f <= last_bin; f++) begin
      if (full || spot_bin(f)) begin
        check_word(8'(16 + f), expect_mem[66 + f][15:0], $sformatf("loss[%0d]", f));
      end
    end
    for (int i = 0; i <= last_lag; i++) begin
      if (full || spot_lag(i)) begin
        check_word(8'(64 + 2 * i), expect_mem[1 + i][15:0], $sformatf("R_%0d bits 15:0", i));
        check_word(8'(65 + 2 * i), expect_mem[1 + i][31:16], $sformatf("R_%0d bits 31:16", i));
      end
    end
  endtask

  task automatic check_results_body(input bit full);
    check_status_after();
    if (case_error == 0 || case_error == 4) begin
      check_words_body(full, case_error == 0);
    end
  endtask

  // checks that read the ring, one process each level so that call sites stay small
  bit check_go = 1'b0;
  int check_op = 0;
  logic [7:0] check_address = 8'h00;
  logic [15:0] check_expected = 16'h0000;
  string check_what = "";
  int check_args [0:5];

  initial begin
    forever begin
      wait (check_go);
      case (check_op)
        0: expect_register_body(check_address, check_expected, check_what);
        1: check_word_body(check_address, check_expected, check_what);
        2: wait_settings_taken_body();
        default: check_status_body(check_args[0][0], check_args[1][0], check_args[2][0], check_args[3], check_args[4],
                                   check_args[5]);
      endcase
      check_go = 1'b0;
    end
  end

  task automatic run_check(input int op);
    check_op = op;
    check_go = 1'b1;
    wait (!check_go);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    check_address = address;
    check_expected = expected;
    check_what = what;
    run_check(0);
  endtask

  task automatic check_word(input logic [7:0] index, input logic [15:0] expected, input string what);
    check_address = index;
    check_expected = expected;
    check_what = what;
    run_check(1);
  endtask

  task automatic wait_settings_taken();
    run_check(2);
  endtask

  task automatic check_status(input bit busy, input bit done, input bit error, input int code, input int count,
                              input int locked);
    check_args[0] = int'(busy);
    check_args[1] = int'(done);
    check_args[2] = int'(error);
    check_args[3] = code;
    check_args[4] = count;
    check_args[5] = locked;
    run_check(3);
  endtask

  bit procedure_go = 1'b0;
  int procedure_op = 0;
  bit procedure_full = 1'b0;
  bit procedure_preset = 1'b0;
  logic [15:0] procedure_values [0:3];

  initial begin
    forever begin
      wait (procedure_go);
      case (procedure_op)
        0: write_settings_body(procedure_values[0], procedure_values[1], procedure_values[2], procedure_values[3]);
        1: configure_body();
        2: check_words_body(procedure_full, procedure_preset);
        3: check_results_body(procedure_full);
        default: check_outcome_body();
      endcase
      procedure_go = 1'b0;
    end
  end

  task automatic run_procedure(input int op);
    procedure_op = op;
    procedure_go = 1'b1;
    wait (!procedure_go);
  endtask

  task automatic write_settings(input logic [15:0] lock, input logic [15:0] lol, input logic [15:0] timeout,
                                input logic [15:0] avg);
    procedure_values[0] = lock;
    procedure_values[1] = lol;
    procedure_values[2] = timeout;
    procedure_values[3] = avg;
    run_procedure(0);
  endtask

  task automatic configure();
    run_procedure(1);
  endtask

  task automatic check_words(input bit full, input bit with_preset);
    procedure_full = full;
    procedure_preset = with_preset;
    run_procedure(2);
  endtask

  task automatic check_results(input bit full);
    procedure_full = full;
    run_procedure(3);
  endtask

  task automatic check_outcome();
    run_procedure(4);
  endtask

  // resets and rate

  realtime rst_rise_time = 0.0;

  task automatic power_up(input bit rate_hi, input bit shortest);
    realtime fall;
    fall = $realtime;
    train_rate_hi = rate_hi;
    bench_hi = rate_hi;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #20.0;
    ring_check_on = 1'b1;
    if (shortest) begin
      wait_time(fall + 16 * PERIOD_LO);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      wait_time(fall + 4 * PERIOD_RING);
      ring_rst_n = 1'b1;
    end else begin
      wait_time(fall + 40.3);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      wait_time(fall + 43.0);
      ring_rst_n = 1'b1;
    end
    wait_time(rst_rise_time + 24 * PERIOD_LO);
    wait_core(2);
    if (train_busy || train_done || train_error || preset_valid) begin
      fail("training or preset outputs not 0 once the core is out of reset");
    end
    p_busy = 1'b0;
    p_done = 1'b0;
    p_error = 1'b0;
    p_valid = 1'b0;
    p_data = preset_data;
    monitor_on = 1'b1;
    edge_check_on = 1'b1;
    ended_count = 0;
    ring_wait_ready();
    fetch_strict = 1'b1;
  endtask

  // assert rst_n between core edges, hold it for its minimum length
  task automatic core_reset_fall();
    longint first_edge;
    first_edge = ($realtime < core_sample_time + GUARD) ? core_edge : core_edge + 1;
    reset_fall_edge = first_edge - 1;
    reset_window = 1'b1;
    reset_hold = 1'b1;
    fetch_strict = 1'b0;
    rst_n = 1'b0;
    ended_count = 0;
    est_running = 1'b0;
    start_planned = -1;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_hold = 1'b0;
  endtask

  task automatic core_reset_pulse();
    realtime fall;
    fall = $realtime;
    core_reset_fall();
    wait_time(fall + 16 * PERIOD_LO);
    core_reset_rise();
  endtask

  // wait until the core has left reset and the ring domain has seen it
  task automatic core_reset_settle();
    wait_time(rst_rise_time + 24 * PERIOD_LO);
    wait_core(3);
    reset_window = 1'b0;
    fetch_strict = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    realtime fall;
    fall = $realtime;
    ring_rst_n = 1'b0;
    wait_time(fall + 4 * PERIOD_RING);
    ring_rst_n = 1'b1;
  endtask

  task automatic switch_rate_idle(input bit rate_hi);
    realtime flip;
    flip = $realtime;
    train_rate_hi = rate_hi;
    wait_time(flip + 8 * PERIOD_LO);
    bench_hi = rate_hi;
    fetch_strict = 1'b0;
    wait_time(flip + 70 * PERIOD_LO);
    wait_core(2);
    fetch_strict = 1'b1;
  endtask

  task automatic ensure_rate(input int rate);
    if (int'(bench_hi) != rate) begin
      switch_rate_idle(rate[0]);
    end
  endtask

  // one whole estimate of the loaded case with preset_ready at 1
  task automatic run_case(input bit full);
    ensure_rate(case_rate);
    configure();
    ready_level = 1'b1;
    start_estimate();
    wait_end(case_limit());
    $display("note: %s ended %0d cycles after T0", case_name, est_duration);
    check_outcome();
    check_results(full);
  endtask

  // runs

  string lock_cases [0:2] = '{"nopattern", "constant", "lostlock"};
  string plain_cases [0:4] = '{"precursor", "offset", "fullscale", "nocursor", "clean"};
  logic [7:0] unlisted [0:9] = '{8'h05, 8'h06, 8'h07, 8'h09, 8'h0F, 8'h13, 8'h20, 8'h7F, 8'h80, 8'hFF};

  task automatic run_workload();
    longint cycles;
    load_case("workload");
    power_up(case_rate[0], 1'b0);
    configure();
    ready_level = 1'b1;
    start_estimate();
    wait_end(60000);
    if (est_first_valid >= 0) begin
      cycles = est_first_valid - est_t0;
      $display("FIGURE estimate_cycles %0d", cycles);
      if (cycles >= 52000) begin
        fail($sformatf("estimate took %0d cycles, limit 52000", cycles));
      end
    end
    check_outcome();
    check_results(1'b1);
  endtask

  task automatic run_lowrate();
    realtime flip;
    logic [15:0] value;
    load_case(LOW_CASE);
    if (case_rate != 0) begin
      fail("the low-rate case is not at low rate");
    end
    power_up(1'b1, 1'b0);
    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);

    // switch to low rate with a fetch sent while the core clock is stopped
    flip = $realtime;
    train_rate_hi = 1'b0;
    fetch_strict = 1'b0;
    wait_time(flip + 8 * PERIOD_LO);
    bench_hi = 1'b0;
    fetch(8'h00, value);
    if (value[15:8] != 8'h00 || value[2:0] != 3'b000) begin
      fail($sformatf("status word 0x%04x fetched across a rate switch", value));
    end
    wait_time(flip + 70 * PERIOD_LO);
    wait_core(2);
    fetch_strict = 1'b1;
    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);
    run_case(1'b1);

    // a rate change while rst_n is low, so the core leaves reset at the new rate
    @(core_tick);
    #(GUARD + 0.3);
    flip = $realtime;
    core_reset_fall();
    wait_time(flip + 4 * PERIOD_LO);
    train_rate_hi = 1'b1;
    bench_hi = 1'b1;
    wait_time(flip + 16 * PERIOD_LO);
    core_reset_rise();
    core_reset_settle();
    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);
    load_case(SHORT_CASE);
    run_case(1'b0);
  endtask

  task automatic run_ratechange();
    longint duration;
    string first;
    realtime flip;
    realtime error_seen;
    int first_rate;
    first = SHORT_CASE;
    read_setup(LOW_CASE, setup_other);
    load_case(first);
    first_rate = case_rate;
    if (int'(setup_other[4][0]) == first_rate) begin
      fail("the two cases of the rate change run have one rate");
    end
    power_up(first_rate[0], 1'b0);

    // this estimate is aborted, so it runs with eight periods to differ from the next
    write_settings(set_lock, set_lol, set_timeout, 16'd7);
    wait_settings_taken();
    ready_level = 1'b1;
    start_estimate();

    // the next estimate's settings go in while this one runs
    wait_until_edge(est_t0 + longint'(expect_mem[106]) + 150);
    write_settings(setup_other[1], setup_other[2], setup_other[3], setup_other[0]);
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS during an estimate");
    if (est_end != 0) begin
      fail("estimate ended before the rate change");
    end

    // rate change during averaging, train_start held across the switch
    start_level = 1'b1;
    withdraw_allowed = 1'b1;
    fetch_strict = 1'b0;
    flip = $realtime;
    train_rate_hi = ~first_rate[0];
    while (est_end == 0 && $realtime < flip + 40 * PERIOD_LO) @(core_tick);
    error_seen = $realtime;
    if (est_end != 2) begin
      fail("a rate change during averaging did not end the estimate with train_error");
    end
    load_case(LOW_CASE);
    adaptive_t0 = 1'b1;
    ready_level = 1'b0;
    bench_hi = case_rate[0];
    while (!est_running && $realtime < error_seen + 50 * PERIOD_LO) @(core_tick);
    if (!est_running) begin
      fail("held train_start not accepted after the rate switch");
    end else if (est_busy_time - error_seen < 10 * PERIOD_LO) begin
      fail($sformatf("held train_start accepted %.3f ns after the abort, before the clock could have switched",
                     est_busy_time - error_seen));
    end else begin
      $display("note: abort %.2f ns after the rate change, held train_start seen %.2f ns after the abort",
               error_seen - flip, est_busy_time - error_seen);
    end
    start_level = 1'b0;
    fetch_strict = 1'b1;

    // the copy waiting since the first estimate was taken by the second one's T0
    wait_time(est_busy_time + 20 * PERIOD_RING);
    expect_register(8'h08, 16'h0000, "SETTINGS_STATUS after the estimate that took the waiting copy started");

    // rate change while the preset waits
    wait_preset(case_limit());
    if (est_first_word != {expect_mem[104], expect_mem[103]}) begin
      fail($sformatf("%s preset word 0x%016x, expected 0x%016x", case_name, est_first_word,
                     {expect_mem[104], expect_mem[103]}));
    end
    wait_core(200);
    flip = $realtime;
    fetch_strict = 1'b0;
    train_rate_hi = first_rate[0];
    while (est_end == 0 && $realtime < flip + 40 * PERIOD_LO) @(core_tick);
    if (est_end != 2 || !est_withdrawn || est_xfers != 0) begin
      fail("a rate change did not withdraw the waiting preset with train_error");
    end
    bench_hi = first_rate[0];
    wait_time(flip + 70 * PERIOD_LO);
    wait_core(2);
    withdraw_allowed = 1'b0;
    fetch_strict = 1'b1;
    check_status(1'b0, 1'b0, 1'b1, 3, 2, -1);
    check_words(1'b1, 1'b1);

    // a later estimate completes at the first rate again
    load_case(first);
    ready_level = 1'b1;
    run_case(1'b0);
    if (ended_count != 3) begin
      fail("estimate count wrong after the rate change run");
    end

    // a change back during a switch, then a pulse shorter than two clk_lo periods
    fetch_strict = 1'b0;
    flip = $realtime;
    train_rate_hi = ~first_rate[0];
    wait_time(flip + 5 * PERIOD_LO);
    train_rate_hi = first_rate[0];
    wait_time(flip + 160 * PERIOD_LO);
    check_status(1'b0, 1'b1, 1'b0, 0, 3, -1);
    flip = $realtime;
    train_rate_hi = ~first_rate[0];
    wait_time(flip + 0.9 * PERIOD_LO);
    train_rate_hi = first_rate[0];
    wait_time(flip + 160 * PERIOD_LO);
    check_status(1'b0, 1'b1, 1'b0, 0, 3, -1);
    fetch_strict = 1'b1;
    run_case(1'b0);

    // rate changes in the correlation, the spectrum and the fit, after which every
    // unit is idle again and the next estimate matches the model
    duration = est_first_valid - est_t0;
    abort_late(duration - 5000);
    abort_late(duration - 1965);
    abort_late(duration - 700);
    run_case(1'b1);
    if (ended_count != 8) begin
      fail("estimate count wrong after the rate changes late in an estimate");
    end
  endtask

  task automatic abort_late(input longint offset);
    realtime flip;
    ensure_rate(case_rate);
    ready_level = 1'b1;
    start_estimate();
    wait_until_edge(est_t0 + offset);
    fetch_strict = 1'b0;
    flip = $realtime;
    train_rate_hi = ~bench_hi;
    while (est_end == 0 && $realtime < flip + 40 * PERIOD_LO) @(core_tick);
    if (est_end != 2 || est_first_valid >= 0) begin
      fail($sformatf("a rate change %0d cycles after T0 did not end the estimate with train_error", offset));
    end
    bench_hi = train_rate_hi;
    wait_time(flip + 70 * PERIOD_LO);
    wait_core(2);
    fetch_strict = 1'b1;
    check_status(1'b0, 1'b0, 1'b1, 3, ended_count, -1);
  endtask

  task automatic run_core_reset();
    longint short_duration;
    logic [15:0] value;
    realtime fall;
    realtime deadline;
    int id;
    int first_write;
    int status_read;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b0);
    run_case(1'b1);
    short_duration = est_duration;

    // rst_n during averaging, met by a fetch, a status read and a settings write
    start_estimate();
    wait_until_edge(est_t0 + longint'(expect_mem[106]) + 200);
    ring_drain();
    ring_send(1'b1, 1'b0, 0, 8'h10, 16'h0008, 16'h0000, 1'b0, first_write);
    ring_send(1'b0, 1'b0, 0, 8'h12, 16'h5AA5, 16'h0000, 1'b0, status_read);
    ring_send(1'b1, 1'b0, 0, 8'h10, 16'h0042, 16'h0000, 1'b0, id);
    ring_send(1'b1, 1'b0, 0, 8'h01, set_lock, 16'h0000, 1'b0, id);
    ring_send(1'b0, 1'b0, 0, 8'h00, 16'h5AA5, 16'h0000, 1'b0, id);
    wait_b3(first_write);
    wait_time(ring_b3_time[first_write] - 1.0);
    fall = $realtime;
    core_reset_fall();
    start_level = 1'b1;
    adaptive_t0 = 1'b1;
    wait_time(fall + 16 * PERIOD_LO);
    core_reset_rise();

    // held train_start, accepted only once the core can be out of reset
    deadline = rst_rise_time + 24 * PERIOD_LO + 4 * (bench_hi ? 2 * half_hi : PERIOD_LO);
    while (!est_running && $realtime < deadline) begin
      @(core_tick);
      if (s_busy && $realtime < rst_rise_time + 2 * PERIOD_LO) begin
        fail("train_busy rose before the core could leave reset");
      end
    end
    if (!est_running) begin
      fail("held train_start not accepted within 24 clk_lo periods of the rst_n rise");
    end else begin
      $display("note: held train_start seen on train_busy %.2f ns after rst_n rose", est_busy_time - rst_rise_time);
    end
    start_level = 1'b0;
    reset_window = 1'b0;
    ring_wait(status_read);
    if (ring_rdata[status_read] != 16'h0000) begin
      fail("RESULT_STATUS not cleared by a RESULT_INDEX write while the core is in reset");
    end
    ring_wait(id);
    if (ring_rdata[id] != 16'hCE01) begin
      fail("ID read wrong while the core came out of reset");
    end
    ring_read(8'h12, value);
    for (int k = 0; k < poll_limit && !value[0]; k++) begin
      ring_read(8'h12, value);
    end
    if (!value[0]) begin
      fail("a fetch written during the core reset did not complete");
    end
    expect_register(8'h11, expect_mem[2][15:0], "RESULT_DATA of the newest index after the core reset");
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS while the first estimate after reset runs");
    fetch_strict = 1'b1;

    // the estimate accepted at once runs on the reset values of the settings
    wait_until_edge(est_t0 + short_duration + 2000);
    if (!est_running) begin
      fail("the estimate accepted before the settings were sent did not use the reset values");
    end
    check_status(1'b1, 1'b0, 1'b0, 0, 0, 1);
    @(core_tick);
    #(GUARD + 0.3);
    core_reset_pulse();
    core_reset_settle();
    wait_settings_taken();

    // rst_n while a preset waits
    ready_level = 1'b0;
    start_estimate();
    wait_preset(case_limit());
    if (est_first_word != {expect_mem[104], expect_mem[103]}) begin
      fail($sformatf("%s preset word 0x%016x while waiting, expected 0x%016x", case_name, est_first_word,
                     {expect_mem[104], expect_mem[103]}));
    end
    wait_core(20);
    @(core_tick);
    #(GUARD + 0.3);
    id = est_xfers;
    core_reset_pulse();
    core_reset_settle();
    if (est_xfers != id) begin
      fail("preset transferred during rst_n");
    end
    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);
    ready_level = 1'b1;
    wait_settings_taken();
    start_estimate();
    wait_end(case_limit());
    check_outcome();
    check_status_after();
    check_word(8'h08, expect_mem[102][15:0], "h[0]");
  endtask

  task automatic run_ring_reset();
    longint short_duration;
    logic [15:0] value;
    int id;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b0);
    configure();
    ready_level = 1'b1;
    start_estimate();
    wait_core(100);

    // ring reset in mid-packet, then a byte one edge early that must be dropped
    ring_raw(8'h00);
    ring_raw(8'h00);
    ring_drain_queue();
    @(posedge clk_ring);
    #3.0;
    ring_reset_pulse();
    ring_idle(1);
    ring_raw(8'h00);
    ring_send(1'b0, 1'b0, 0, 8'h00, 16'h5AA5, 16'h0000, 1'b0, id);
    ring_wait(id);
    if (ring_rdata[id] != 16'hCE01) begin
      fail($sformatf("ID read 0x%04x in the packet started at the third edge after ring_rst_n", ring_rdata[id]));
    end
    expect_register(8'h01, 16'd96, "LOCK_THRESH after ring reset");
    expect_register(8'h02, 16'd192, "LOL_THRESH after ring reset");
    expect_register(8'h03, 16'd4096, "LOCK_TIMEOUT after ring reset");
    expect_register(8'h04, 16'd255, "AVG_PERIODS after ring reset");
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS after ring reset during an estimate");
    expect_register(8'h10, 16'h0000, "RESULT_INDEX after ring reset");
    expect_register(8'h11, 16'h0000, "RESULT_DATA after ring reset");
    expect_register(8'h12, 16'h0000, "RESULT_STATUS after ring reset");

    // ring reset with a fetch open, then a packet at the third edge
    ring_send(1'b1, 1'b0, 0, 8'h10, 16'h0008, 16'h0000, 1'b0, id);
    wait_b3(id);
    wait_time(ring_b3_time[id] + 1.0);
    ring_reset_pulse();
    ring_idle(2);
    ring_send(1'b0, 1'b0, 0, 8'h00, 16'h5AA5, 16'h0000, 1'b0, id);
    ring_wait(id);
    if (ring_rdata[id] != 16'hCE01) begin
      fail("ID read wrong in the packet started at the third edge after ring_rst_n");
    end
    ring_idle(20);
    expect_register(8'h12, 16'h0000, "RESULT_STATUS after a fetch dropped by ring reset");
    expect_register(8'h11, 16'h0000, "RESULT_DATA after a fetch dropped by ring reset");
    expect_register(8'h10, 16'h0000, "RESULT_INDEX after a fetch dropped by ring reset");

    // the estimate completes with the settings it started with
    wait_end(case_limit());
    check_outcome();
    short_duration = est_duration;
    wait_settings_taken();
    check_results(1'b1);

    // the core now holds the reset values
    start_estimate();
    wait_until_edge(est_t0 + short_duration + 2000);
    if (!est_running) begin
      fail("estimate after a ring reset did not use the reset values of the settings");
    end
    check_status(1'b1, 1'b0, 1'b0, 0, ended_count, 1);
    @(core_tick);
    #(GUARD + 0.3);
    core_reset_pulse();
    core_reset_settle();
  endtask

  task automatic ring_drain_queue();
    while (ring_queue.size() > 0) @(ring_tick);
  endtask

  function automatic logic [15:0] correlation_half(input logic [7:0] index);
    logic [31:0] word;
    word = expect_mem[1 + (int'(index) - 64) / 2];
    return index[0] ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [15:0] case_setting(input logic [7:0] address);
    case (address)
      8'h01: return set_lock;
      8'h02: return set_lol;
      8'h03: return set_timeout;
      default: return set_avg;
    endcase
  endfunction

  // resets swept across a settings transfer and a result fetch
  task automatic sweep_step(input bit fetch_kind, input bit ring_kind, input real offset, input int step);
    logic [15:0] value;
    logic [7:0] index;
    logic [7:0] follow;
    logic [7:0] address;
    logic [15:0] data;
    int id;
    index = 8'(64 + (step * 7) % 130);
    follow = 8'(16 + (step * 5) % 33);
    address = 8'(1 + step % 4);
    data = case_setting(address);
    ring_drain();
    if (fetch_kind) begin
      ring_send(1'b1, 1'b0, 0, 8'h10, {8'h00, index}, 16'h0000, 1'b0, id);
    end else begin
      ring_send(1'b1, 1'b0, 0, address, data, 16'h0000, 1'b0, id);
    end
    wait_b3(id);
    wait_time(ring_b3_time[id] + offset);
    if (ring_kind) begin
      ring_reset_pulse();
      ring_wait_ready();
      ring_drain();
      if (fetch_kind) begin
        expect_register(8'h12, 16'h0000, "RESULT_STATUS after ring reset in a fetch");
        expect_register(8'h11, 16'h0000, "RESULT_DATA after ring reset in a fetch");
        ring_idle(12);
        expect_register(8'h12, 16'h0000, "RESULT_STATUS after ring reset in a fetch");
        check_word(follow, expect_mem[66 + follow - 16][15:0], "result fetched after ring reset");
      end else begin
        expect_register(8'h01, 16'd96, "LOCK_THRESH after ring reset in a transfer");
        expect_register(8'h04, 16'd255, "AVG_PERIODS after ring reset in a transfer");
        wait_settings_taken();
        write_settings(set_lock, set_lol, set_timeout, set_avg);
        wait_settings_taken();
      end
    end else begin
      core_reset_pulse();
      core_reset_settle();
      ring_drain();
      if (fetch_kind) begin
        ring_read(8'h12, value);
        for (int k = 0; k < poll_limit && !value[0]; k++) begin
          ring_read(8'h12, value);
        end
        if (!value[0]) begin
          fail($sformatf("fetch met by rst_n at %.2f ns never completed", offset));
        end
        expect_register(8'h11, correlation_half(index), "RESULT_DATA of a fetch met by rst_n");
        check_word(follow, expect_mem[66 + follow - 16][15:0], "result fetched after rst_n");
      end else begin
        wait_settings_taken();
        expect_register(address, data, "setting written as rst_n fell");
        address = 8'(1 + (step + 1) % 4);
        ring_write(address, case_setting(address));
        wait_settings_taken();
      end
    end
  endtask

  task automatic run_both_resets();
    real offset;
    int step;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b1);
    expect_register(8'h00, 16'hCE01, "ID");
    expect_register(8'h01, 16'd96, "LOCK_THRESH reset value");
    expect_register(8'h02, 16'd192, "LOL_THRESH reset value");
    expect_register(8'h03, 16'd4096, "LOCK_TIMEOUT reset value");
    expect_register(8'h04, 16'd255, "AVG_PERIODS reset value");
    expect_register(8'h10, 16'h0000, "RESULT_INDEX reset value");
    expect_register(8'h11, 16'h0000, "RESULT_DATA reset value");
    expect_register(8'h12, 16'h0000, "RESULT_STATUS reset value");
    wait_settings_taken();
    check_status(1'b0, 1'b0, 1'b0, 0, 0, 0);
    run_case(1'b1);

    step = 0;
    for (int kind = 0; kind < sweep_kinds; kind++) begin
      offset = 0.0;
      while (offset < 130.0) begin
        sweep_step(kind[0], kind[1], offset, step);
        offset = offset + 4.3;
        step = step + 1;
      end
    end

    // the last settings came through the resets
    write_settings(set_lock, set_lol, set_timeout, set_avg);
    @(core_tick);
    #(GUARD + 0.3);
    core_reset_pulse();
    core_reset_settle();
    wait_time($realtime + 300.0);
    ready_level = 1'b1;
    start_estimate();
    wait_end(case_limit());
    check_outcome();
    check_results(1'b0);
  endtask

  task automatic run_gaps_ready();
    longint transfer_edge;
    load_case("gaps");
    power_up(case_rate[0], 1'b0);
    configure();
    ready_level = 1'b0;
    start_estimate();
    wait_preset(case_limit());
    if (est_first_word != {expect_mem[104], expect_mem[103]}) begin
      fail($sformatf("gaps preset word 0x%016x, expected 0x%016x", est_first_word, {expect_mem[104], expect_mem[103]}));
    end

    // the results stand still while the preset waits
    check_status(1'b1, 1'b0, 1'b0, 0, 0, -1);
    check_words(1'b1, 1'b1);

    // the next estimate's settings, and a train_start held until the preset is taken
    read_setup("nocursor", setup_other);
    write_settings(setup_other[1], setup_other[2], setup_other[3], setup_other[0]);
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS while a preset waits");
    start_level = 1'b1;
    wait_core(1000);
    if (!s_valid || !s_busy || s_done || est_t0 != last_planned) begin
      fail("waiting preset disturbed while preset_ready was 0");
    end
    load_case("nocursor");
    adaptive_t0 = 1'b1;
    ready_level = 1'b1;
    while (est_xfers == 0 && est_end == 0) @(core_tick);
    transfer_edge = est_xfer_edge;
    if (est_xfer_word != previous_expect_preset()) begin
      fail("gaps preset word changed before its transfer");
    end
    wait_core(3);
    start_level = 1'b0;
    if (!(est_running && est_t0 == transfer_edge + 1)) begin
      fail("train_start held through the transfer did not start the next estimate at the edge after");
    end
    if (ended_count != 1) begin
      fail("estimate count wrong after a delayed transfer");
    end

    // the copy and train_start meet at one edge, so the new estimate uses the copy
    wait_time(est_busy_time + 20 * PERIOD_RING);
    expect_register(8'h08, 16'h0000, "SETTINGS_STATUS after an estimate started with a copy waiting");
    wait_end(case_limit());
    check_outcome();
    check_results(1'b0);
  endtask

  function automatic logic [63:0] previous_expect_preset();
    return {previous_expect[104], previous_expect[103]};
  endfunction

  task automatic run_lock();
    longint end_cycles;
    logic [15:0] held_h0;
    logic [15:0] held_r8;
    load_case("err10");
    power_up(case_rate[0], 1'b0);

    // a window with any mismatch would lose lock under the new LOL_THRESH, but
    // the running estimate keeps the one it started with
    configure();
    ready_level = 1'b1;
    start_estimate();
    wait_until_edge(est_t0 + longint'(expect_mem[106]) + 100);
    ring_write(8'h02, 16'h0000);
    expect_register(8'h02, 16'h0000, "LOL_THRESH written during an estimate");
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS while an estimate runs");
    wait_end(case_limit());
    check_outcome();
    check_results(1'b1);
    held_h0 = expect_mem[102][15:0];
    held_r8 = expect_mem[9][15:0];

    for (int k = 0; k < lock_case_count; k++) begin
      load_case(lock_cases[k]);
      ensure_rate(case_rate);
      configure();
      ready_level = 1'b1;
      start_estimate();

      // a longer timeout written during the search applies only from the next estimate
      if (case_error == 1) begin
        ring_write(8'h03, set_timeout + 16'd1000);
      end
      wait_end(case_limit());
      check_outcome();
      end_cycles = est_end_edge - est_t0;
      $display("note: %s ended %0d cycles after T0", case_name, end_cycles);
      if (case_error == 1) begin
        if (end_cycles <= longint'(set_timeout) || end_cycles > longint'(set_timeout) + 64) begin
          fail($sformatf("%s lock timeout reported %0d cycles after T0 with LOCK_TIMEOUT %0d", case_name, end_cycles,
                         set_timeout));
        end
      end else if (case_error == 2) begin
        if (end_cycles <= longint'(invert_from) || end_cycles > longint'(invert_from) + 100) begin
          fail($sformatf("%s loss of lock reported %0d cycles after T0, pattern lost at word %0d", case_name,
                         end_cycles, invert_from));
        end
      end
      check_results(1'b0);
      check_word(8'h08, held_h0, "h[0] kept from the last estimate that computed it");
      check_word(8'h50, held_r8, "R_8 bits 15:0 kept from the last estimate that computed it");
    end
  endtask

  task automatic run_cases();
    load_case(plain_cases[0]);
    power_up(case_rate[0], 1'b0);
    for (int k = 0; k < plain_case_count; k++) begin
      load_case(plain_cases[k]);
      ready_random = k[0];
      run_case(1'b1);
      ready_random = 1'b0;
    end
  endtask

  task automatic run_wrap();
    load_case("wrap48");
    power_up(case_rate[0], 1'b0);
    run_case(1'b1);
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] seen;
    int id;
    int count_before;
    int lag;
    int reads;
    int old_reads;
    bit changed;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b0);

    // identity, reset values and unlisted addresses
    expect_register(8'h00, 16'hCE01, "ID");
    expect_register(8'h01, 16'd96, "LOCK_THRESH reset value");
    expect_register(8'h02, 16'd192, "LOL_THRESH reset value");
    expect_register(8'h03, 16'd4096, "LOCK_TIMEOUT reset value");
    expect_register(8'h04, 16'd255, "AVG_PERIODS reset value");
    for (int k = 0; k < unlisted_count; k++) begin
      ring_write(unlisted[k], 16'hFFFF);
      expect_register(unlisted[k], 16'h0000, "unlisted address");
    end

    // read-only registers and unused bits
    ring_write(8'h00, 16'h1234);
    expect_register(8'h00, 16'hCE01, "ID after a write");
    ring_write(8'h11, 16'hFFFF);
    ring_write(8'h12, 16'hFFFF);
    expect_register(8'h11, 16'h0000, "RESULT_DATA after a write");
    expect_register(8'h12, 16'h0000, "RESULT_STATUS after a write");
    ring_write(8'h08, 16'hFFFF);
    wait_settings_taken();
    ring_write(8'h01, 16'hFFFF);
    expect_register(8'h01, 16'h03FF, "LOCK_THRESH unused bits");
    ring_write(8'h02, 16'hFC00);
    expect_register(8'h02, 16'h0000, "LOL_THRESH unused bits");
    ring_write(8'h03, 16'hFFFF);
    expect_register(8'h03, 16'hFFFF, "LOCK_TIMEOUT");
    ring_write(8'h04, 16'hFF00);
    expect_register(8'h04, 16'h0000, "AVG_PERIODS unused bits");
    ring_write(8'h10, 16'hFF3C);
    expect_register(8'h10, 16'h003C, "RESULT_INDEX unused bits");
    check_word(8'h3C, 16'h0000, "unlisted result index");
    check_word(8'h09, 16'h0000, "unlisted result index");
    check_word(8'hC2, 16'h0000, "unlisted result index");
    check_word(8'hFF, 16'h0000, "unlisted result index");

    // hop counts and the done flag
    ring_write(8'h01, 16'd100);
    ring_send(1'b0, 1'b0, 5, 8'h00, 16'h1357, 16'h0000, 1'b0, id);
    ring_wait(id);
    if (ring_out_byte0[id] != 8'h04 || ring_rdata[id] != 16'h1357) begin
      fail("read with hop count 5 not passed on with hop count 4 and its data");
    end
    ring_send(1'b1, 1'b0, 1, 8'h01, 16'd200, 16'h0000, 1'b0, id);
    ring_send(1'b1, 1'b1, 0, 8'h01, 16'd300, 16'h0000, 1'b0, id);
    ring_send(1'b1, 1'b1, 7, 8'h01, 16'd400, 16'h0000, 1'b0, id);
    ring_send(1'b0, 1'b1, 0, 8'h00, 16'h2468, 16'h0000, 1'b0, id);
    ring_wait(id);
    if (ring_rdata[id] != 16'h2468) begin
      fail("read with done set was served");
    end
    expect_register(8'h01, 16'd100, "LOCK_THRESH after writes not for this node");

    // bytes with gaps
    ring_send(1'b1, 1'b0, 0, 8'h02, 16'd150, 16'h3102, 1'b0, id);
    ring_send(1'b0, 1'b0, 0, 8'h02, 16'h0000, 16'h1230, 1'b0, id);
    ring_wait(id);
    if (ring_rdata[id] != 16'd150) begin
      fail($sformatf("LOL_THRESH read 0x%04x with gapped bytes, expected 150", ring_rdata[id]));
    end
    ring_send(1'b0, 1'b0, 0, 8'h00, 16'h0000, 16'h5555, 1'b0, id);
    ring_wait(id);
    if (ring_rdata[id] != 16'hCE01) begin
      fail("ID read wrong with gapped bytes");
    end

    // the last setting reaches an idle core within 8 ring cycles
    write_settings(set_lock, set_lol, set_timeout, 16'h00FF);
    wait_settings_taken();
    ring_send(1'b1, 1'b0, 0, 8'h04, set_avg, 16'h0000, 1'b0, id);
    wait_b3(id);
    wait_time(ring_b3_time[id] + 8 * PERIOD_RING);
    wait_core(1);
    ready_level = 1'b1;
    start_estimate();

    // settings written during the estimate, train_start while busy
    read_setup("nocursor", setup_other);
    wait_until_edge(est_t0 + longint'(expect_mem[106]) + 100);
    write_settings(setup_other[1], setup_other[2], setup_other[3], setup_other[0]);
    expect_register(8'h08, 16'h0001, "SETTINGS_STATUS while an estimate runs");
    start_level = 1'b1;
    wait_core(3);
    start_level = 1'b0;
    count_before = started_count;
    wait_end(case_limit());
    check_outcome();
    wait_core(50);
    if (started_count != count_before || est_running) begin
      fail("train_start while busy was not ignored");
    end
    wait_settings_taken();
    check_results(1'b1);

    // results read while a new estimate rewrites them
    load_case("nocursor");
    lag = 0;
    for (int i = 0; i <= last_lag; i++) begin
      if (previous_expect[1 + i][15:0] != expect_mem[1 + i][15:0]) begin
        lag = i;
        break;
      end
    end
    old_value = previous_expect[1 + lag][15:0];
    new_value = expect_mem[1 + lag][15:0];
    ensure_rate(case_rate);
    count_before = ended_count;
    start_estimate();
    check_status(1'b1, 1'b0, 1'b0, 0, count_before, -1);
    changed = 1'b0;
    reads = 0;
    old_reads = 0;
    while (est_running) begin
      fetch(8'(64 + 2 * lag), seen);
      reads = reads + 1;
      if (seen == new_value) begin
        changed = 1'b1;
      end else if (seen != old_value || changed) begin
        fail($sformatf("R_%0d bits 15:0 read 0x%04x during an estimate, expected 0x%04x then 0x%04x", lag, seen,
                       old_value, new_value));
      end else begin
        old_reads = old_reads + 1;
      end
    end
    $display("note: R_%0d read %0d times during the estimate, %0d before it changed", lag, reads, old_reads);
    wait_end(case_limit());
    check_outcome();
    check_status_after();
    if (ended_count != count_before + 1) begin
      fail("estimate count did not advance by one");
    end
    check_words(1'b0, 1'b0);

    // a newer RESULT_INDEX replaces an open fetch
    lag = 0;
    for (int i = 0; i <= last_lag; i++) begin
      if (expect_mem[1 + i][15:0] != expect_mem[102][15:0]) begin
        lag = i;
        break;
      end
    end
    ring_write(8'h10, 16'(64 + 2 * lag));
    ring_write(8'h10, 16'h0008);
    ring_idle(6);
    ring_read(8'h12, value);
    for (int k = 0; k < poll_limit && !value[0]; k++) begin
      ring_read(8'h12, value);
    end
    expect_register(8'h11, expect_mem[102][15:0], "RESULT_DATA after a replaced RESULT_INDEX");
  endtask

  // the preset word of a high-rate case at low rate: the low-rate thresholds give the
  // ctle code, and the other fields do not depend on the rate
  int ctle_steps = 31;

  function automatic logic [63:0] preset_at_low(input logic [63:0] word);
    logic signed [15:0] nyquist;
    int code;
    nyquist = word[21:6];
    code = 0;
    for (int t = 0; t < ctle_steps; t++) begin
      if (int'(nyquist) >= 512 + 192 * t) begin
        code = code + 1;
      end
    end
    return {word[63:6], 1'b0, 5'(code)};
  endfunction

  task automatic fetch_preset(output logic [63:0] word);
    logic [15:0] value;
    for (int k = 0; k < 4; k++) begin
      fetch(8'(1 + k), value);
      word[16 * k +: 16] = value;
    end
  endtask

  // one estimate at low rate ended by a rate switch at edge T0 + offset, with preset_ready
  // at 0 so that a preset, if offered, is withdrawn
  longint switch_latency = 0;
  longint sweep_first_offer = 99;
  longint sweep_first_change = 99;
  longint sweep_offset = 0;

  task automatic abort_trial(input longint offset, input logic [63:0] fresh, inout logic [63:0] held);
    realtime flip;
    longint flip_edge;
    logic [63:0] seen;
    start_estimate();
    wait_until_edge(est_t0 + offset);
    fetch_strict = 1'b0;
    flip = $realtime;
    flip_edge = core_edge;
    train_rate_hi = 1'b1;
    while (est_end == 0 && $realtime < flip + 40 * PERIOD_LO) @(core_tick);
    if (est_end != 2 || est_xfers != 0) begin
      fail($sformatf("a rate change %0d cycles after T0 did not end the estimate with train_error", offset));
    end
    if (est_first_valid >= 0 && est_first_word != fresh) begin
      fail($sformatf("%s preset word 0x%016x at low rate, expected 0x%016x", case_name, est_first_word, fresh));
    end
    switch_latency = est_end_edge - flip_edge;
    bench_hi = 1'b1;
    wait_time(flip + 70 * PERIOD_LO);
    wait_core(2);
    fetch_strict = 1'b1;
    check_status(1'b0, 1'b0, 1'b1, 3, ended_count, -1);

    // the window holds the last preset that select produced: this estimate's or the one before
    fetch_preset(seen);
    if (seen != held && seen != fresh) begin
      fail($sformatf("preset word 0x%016x in the results after a switch at T0 + %0d, expected 0x%016x or 0x%016x",
                     seen, offset, held, fresh));
    end else if (est_first_valid >= 0 && seen != fresh) begin
      fail("a preset offered and then withdrawn is missing from the results");
    end
    if (est_first_valid >= 0 && sweep_first_offer == 99) begin
      sweep_first_offer = sweep_offset;
    end
    if (seen != held && sweep_first_change == 99) begin
      sweep_first_change = sweep_offset;
    end
    held = seen;
    switch_rate_idle(1'b0);
  endtask

  task automatic run_abort_end();
    longint duration;
    logic [63:0] held;
    logic [63:0] fresh;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b0);
    run_case(1'b0);
    duration = est_first_valid - est_t0;

    // the results window then holds a word that the sweep's estimates cannot produce
    load_case("offset");
    run_case(1'b0);
    held = {expect_mem[104], expect_mem[103]};
    load_case(SHORT_CASE);
    fresh = preset_at_low({expect_mem[104], expect_mem[103]});
    switch_rate_idle(1'b0);
    configure();
    ready_level = 1'b0;
    withdraw_allowed = 1'b1;

    // a switch in select measures the latency to train_error, then the sweep ends the
    // estimate at every edge from 12 before the preset would be offered to 2 after
    sweep_offset = -40;
    abort_trial(duration - 40, fresh, held);
    $display("note: train_error %0d edges after the rate change at low rate", switch_latency);
    for (longint n = -12; n <= 2; n++) begin
      sweep_offset = n;
      abort_trial(duration - switch_latency + n, fresh, held);
    end
    $display("note: train_error at T0 + %0d + n; the results changed from n = %0d, a preset was offered from n = %0d",
             duration, sweep_first_change, sweep_first_offer);
    if (held != fresh) begin
      fail("presets offered in the sweep never reached the results");
    end
    withdraw_allowed = 1'b0;
    ready_level = 1'b1;
    run_case(1'b1);
  endtask

  // a status fetch across the start of a rate switch: the word comes from an edge before
  // the switch or after it, whole
  int fetch_steps = 45;

  task automatic run_fetch_switch();
    logic [15:0] prior;
    logic [15:0] value;
    realtime taken;
    realtime flip;
    int id;
    load_case(SHORT_CASE);
    power_up(case_rate[0], 1'b0);
    run_case(1'b0);
    fetch(8'h00, prior);
    for (int k = 0; k < fetch_steps; k++) begin
      ring_drain();
      @(negedge clk_ring);
      #0.1;

      // byte 3 of this RESULT_INDEX write is taken 7.5 ring periods from here
      ring_idle(3);
      id = ring_post(1'b1, 1'b0, 0, 8'h10, 16'h0000, 16'h0000);
      taken = $realtime - 0.1 + 7.5 * PERIOD_RING;
      fetch_strict = 1'b0;
      wait_time(taken - 40.0 + real'(k));
      flip = $realtime;
      train_rate_hi = ~bench_hi;
      wait_time(flip + 8 * PERIOD_LO);
      bench_hi = train_rate_hi;
      ring_wait(id);
      ring_read(8'h12, value);
      for (int t = 0; t < poll_limit && !value[0]; t++) begin
        ring_read(8'h12, value);
      end
      if (!value[0]) begin
        fail("a fetch written as a rate switch began never completed");
      end
      ring_read(8'h11, value);
      if (value != prior && value != (prior ^ 16'h0080)) begin
        fail($sformatf("status word 0x%04x fetched across a rate switch, expected 0x%04x or 0x%04x", value, prior,
                       prior ^ 16'h0080));
      end
      wait_time(flip + 70 * PERIOD_LO);
      wait_core(2);
      fetch_strict = 1'b1;
      check_status(1'b0, 1'b1, 1'b0, 0, 1, -1);
      prior = prior ^ 16'h0080;
    end
  endtask

  // a run takes a list of tests (+test=ratechange,core_reset) and resets the block
  // before each, so a test starts from the state it would meet at time 0
  task automatic close_test();
    ring_drain();
    monitor_on = 1'b0;
    edge_check_on = 1'b0;
    ring_check_on = 1'b0;
    fetch_strict = 1'b0;
    start_level = 1'b0;
    ready_level = 1'b1;
    ready_random = 1'b0;
    adaptive_t0 = 1'b0;
    withdraw_allowed = 1'b0;
    reset_window = 1'b0;
    reset_hold = 1'b0;
    start_planned = -1;
    est_running = 1'b0;
    est_t0 = -1;
    est_first_valid = -1;
    est_xfer_edge = -1;
    est_xfers = 0;
    est_end = 0;
  endtask

  task automatic run_test(input string test);
    test_name = test;
    test_deadline = $realtime + ((test == "cases" || test == "both_resets" || test == "abort_end") ? 500000.0 : 250000.0);
    case (test)
      "workload": run_workload();
      "lowrate": run_lowrate();
      "ratechange": run_ratechange();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "gaps_ready": run_gaps_ready();
      "lock": run_lock();
      "cases": run_cases();
      "wrap": run_wrap();
      "ring": run_ring();
      "abort_end": run_abort_end();
      "fetch_switch": run_fetch_switch();
      default: fail({"unknown test ", test});
    endcase
    close_test();
  endtask

  initial begin
    string list;
    string run_names;
    int first;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list.getc(k) == ",") begin
        if (k > first) begin
          run_test(list.substr(first, k - 1));
        end
        first = k + 1;
      end
    end
    test_name = list;
    finish_run();
  end

endmodule
