`timescale 1ps/1fs

module tb;

  localparam realtime LO_HALF = 930.91;
  localparam realtime LO_PERIOD = 2 * LO_HALF;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime RING_PERIOD = 2 * RING_HALF;

  logic         clk_hi = 1'b0;
  logic         clk_lo = 1'b0;
  logic         clk_scan = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [335:0] adc_data;
  logic         adc_valid;
  logic         train_rate_hi;
  logic         train_start = 1'b0;
  logic         preset_ready = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0000;

  wire          train_busy;
  wire          train_done;
  wire          train_error;
  wire  [63:0]  preset_data;
  wire          preset_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [15:0]  scan_out;

  // clk_hi half period by speed grade, in fs
  longint       hi_half_fs = 451765;
  realtime      lo_start;
  realtime      ring_start;
  bit           core_checked = 1'b0;
  bit           ring_checked = 1'b0;
  int           errors = 0;
  int           core_samples = 0;
  int           ring_samples = 0;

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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  // clocks at random start phases
  initial begin
    realtime hi_half;
    realtime hi_start;
    realtime scan_start;

    void'($value$plusargs("hi_half_fs=%d", hi_half_fs));
    hi_half = hi_half_fs * 1fs;
    hi_start = $urandom_range(1, 32'(2 * hi_half_fs)) * 1fs;
    lo_start = $urandom_range(1, 1861820) * 1fs;
    scan_start = $urandom_range(1, 10000000) * 1fs;
    ring_start = $urandom_range(1, 10000000) * 1fs;
    fork
      begin
        #(hi_start);
        forever begin
          clk_hi = ~clk_hi;
          #(hi_half);
        end
      end
      begin
        #(lo_start);
        forever begin
          clk_lo = ~clk_lo;
          #(LO_HALF);
        end
      end
      begin
        #(scan_start);
        forever begin
          clk_scan = ~clk_scan;
          #(SCAN_HALF);
        end
      end
      begin
        #(ring_start);
        forever begin
          clk_ring = ~clk_ring;
          #(RING_HALF);
        end
      end
    join_none
  end

  // control outputs known
  function automatic void check_core(string when);
    core_samples++;
    if ($isunknown({train_busy, train_done, train_error, preset_valid})) begin
      fail($sformatf("%s: train_busy %b train_done %b train_error %b preset_valid %b", when,
                     train_busy, train_done, train_error, preset_valid));
    end
    if (preset_valid === 1'b1 && $isunknown(preset_data)) begin
      fail($sformatf("%s: preset_data %h while valid", when, preset_data));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("%s: scan_out %h", when, scan_out));
    end
  endfunction

  function automatic void check_ring(string when);
    ring_samples++;
    if ($isunknown({ring_out_valid, ring_out_data})) begin
      fail($sformatf("%s: ring_out_valid %b ring_out_data %h", when, ring_out_valid, ring_out_data));
    end
  endfunction

  always @(train_busy or train_done or train_error or preset_valid or preset_data or scan_out) begin
    if (core_checked) begin
      check_core("output change");
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (ring_checked) begin
      check_ring("output change");
    end
  end

  always @(posedge clk_lo) begin
    if (core_checked) begin
      check_core("clk_lo edge");
    end
  end

  always @(posedge clk_ring) begin
    if (ring_checked) begin
      check_ring("ring clock edge");
    end
  end

  // ring transfers
  logic [7:0] received [$];

  always @(posedge clk_ring) begin
    if (ring_checked && ring_out_valid === 1'b1) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic send_packet(logic [7:0] byte0, logic [7:0] address, logic [15:0] data);
    logic [7:0] bytes [4];

    bytes = '{byte0, address, data[7:0], data[15:8]};
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      ring_in_data = bytes[i];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_access(logic write, logic [7:0] address, logic [15:0] data_in, output logic [15:0] data_out);
    received.delete();
    send_packet({write, 7'b0}, address, data_in);
    repeat (20) begin
      if (received.size() >= 4) begin
        break;
      end
      @(posedge clk_ring);
    end
    #1;
    if (received.size() < 4) begin
      fail($sformatf("ring access to %h: %0d bytes came back", address, received.size()));
      data_out = 'x;
      return;
    end
    if (received[0] !== {write, 7'b1000000} || received[1] !== address) begin
      fail($sformatf("ring access to %h: header %h %h came back", address, received[0], received[1]));
    end
    data_out = {received[3], received[2]};
  endtask

  task automatic ring_read(logic [7:0] address, logic [15:0] expected, logic [15:0] mask);
    logic [15:0] value;

    ring_access(1'b0, address, 16'h0000, value);
    if ($isunknown(value) || (value & mask) !== (expected & mask)) begin
      fail($sformatf("ring read of %h gave %h, expected %h", address, value, expected));
    end else begin
      $display("ring read of %h gave %h", address, value);
    end
  endtask

  initial begin
    logic [15:0] value;
    int          polls;

    adc_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom};
    adc_valid = 1'($urandom_range(0, 1));
    train_rate_hi = 1'($urandom_range(0, 1));
    void'($value$plusargs("rate_hi=%b", train_rate_hi));
    $display("four-state reset at %s rate", train_rate_hi ? "high" : "low");

    // both resets for their minimum lengths
    #0;
    fork
      begin
        #(lo_start + 16 * LO_PERIOD);
        rst_n = 1'b1;
        #(24 * LO_PERIOD);
        core_checked = 1'b1;
        check_core("24 clk_lo periods after rst_n rose");
      end
      begin
        #(ring_start + 4 * RING_PERIOD);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge clk_ring);
        #1;
        ring_checked = 1'b1;
        check_ring("third clk_ring edge after ring_rst_n rose");
      end
    join

    // idle
    repeat (300) @(posedge clk_lo);

    // ring reads, and a result fetch through the core
    ring_read(8'h00, 16'hce01, 16'hffff);
    ring_read(8'h01, 16'd96, 16'hffff);
    ring_access(1'b1, 8'h10, 16'h0000, value);
    polls = 0;
    do begin
      ring_access(1'b0, 8'h12, 16'h0000, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value[0] !== 1'b1) begin
      fail("result fetch did not complete");
    end
    ring_read(8'h11, {8'h00, train_rate_hi, 7'b0000000}, 16'hffff);

    repeat (100) @(posedge clk_lo);

    $display("core output checks %0d, ring output checks %0d", core_samples, ring_samples);
    if (errors > 0) begin
      $error("four-state reset failed");
      $display("FAIL: %0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
