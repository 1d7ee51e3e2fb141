`timescale 1ps/1fs

module tb;

  localparam int CHAINS = 16;
  localparam realtime HI_HALF = 451.765;
  localparam realtime LO_HALF = 930.91;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime RING_HALF = 5000.0;
  // the ring's clock runs beside the scan clock, not in step with it
  localparam realtime RING_OFFSET = 3000.0;
  // pattern bits beyond the longest chain
  localparam int EXTRA_BITS = 64;
  localparam int REPORTED = 5;
  // A single look at the stages misses two swapped flops that happen to hold the same bits;
  // each further shift halves the chance.
  localparam int STAGE_LOOKS = 16;

  logic         clk_hi = 1'b0;
  logic         clk_lo = 1'b0;
  logic         clk_scan = 1'b0;
  logic         clk_ring = 1'b0;
  // Both resets are held inactive, as a tester does during shift. The chain flops have no
  // reset pin, so only the functional D inputs see them, and scan_en masks those.
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [335:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic         train_rate_hi = 1'b0;
  logic         train_start = 1'b0;
  logic         preset_ready = 1'b1;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  wire          train_busy;
  wire          train_done;
  wire          train_error;
  wire  [63:0]  preset_data;
  wire          preset_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire  [15:0]  scan_out;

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

  // chain table
  int    chain_count = 0;
  int    length [CHAINS];
  bit    on_ring [CHAINS];
  string clock_name [CHAINS];
  int    pattern_bits = 0;
  bit    pattern [CHAINS][];

  // results
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  int    unknowns [CHAINS];
  int    stage_checks [CHAINS];
  int    stage_errors [CHAINS];
  bit    done [CHAINS];
  int    setup_errors = 0;

  function automatic void setup_error(string message);
    setup_errors++;
    $display("scan shift: %s", message);
  endfunction

  function automatic void read_chains(string path);
    int    file;
    int    count;
    int    index;
    int    chain_length;
    string clock;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %s %d\n", index, clock, chain_length);
      if (count <= 0) begin
        break;
      end
      if (count != 3) begin
        setup_error($sformatf("bad line %0d in %s", chain_count + 1, path));
        break;
      end
      if (chain_count < CHAINS) begin
        if (index != chain_count) begin
          setup_error($sformatf("chain %0d listed in place %0d", index, chain_count));
        end
        if (chain_length < 1) begin
          setup_error($sformatf("chain %0d has length %0d", index, chain_length));
        end
        if (clock != "clk_core" && clock != "clk_ring") begin
          setup_error($sformatf("chain %0d shifts on unknown clock %s", index, clock));
        end
        length[chain_count] = chain_length;
        clock_name[chain_count] = clock;
        on_ring[chain_count] = clock == "clk_ring";
      end
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAINS) begin
      setup_error($sformatf("%0d chains in %s, %0d expected", chain_count, path, CHAINS));
    end
  endfunction

  // a different maximal length sequence for each chain, from its own start state
  function automatic void make_patterns();
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;

      state = 16'hace1 ^ 16'(chain * 16'h9e37);
      pattern[chain] = new[pattern_bits];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  function automatic void check_stage(int chain, int position, int shifts, logic seen, string flop);
    logic expected;

    expected = pattern[chain][shifts - position] ^ position[0];
    stage_checks[chain]++;
    if (seen !== expected) begin
      stage_errors[chain]++;
      if (stage_errors[chain] <= REPORTED) begin
        $display("scan shift: chain %0d after %0d shifts: stage %0d %s holds %b, expected %b", chain,
                 shifts, position, flop, seen, expected);
      end
    end
  endfunction

`include "stages.svh"

  // after shift number shifts, chain stage k holds bit shifts - k, inverted k times
  function automatic void step(int chain, int shifts);
    int   offset;
    logic expected;
    logic seen;

    if (done[chain]) begin
      return;
    end
    offset = shifts - length[chain];
    if (offset >= 0) begin
      expected = pattern[chain][offset] ^ length[chain][0];
      seen = scan_out[chain];
      compared[chain]++;
      if (seen !== expected) begin
        if ($isunknown(seen)) begin
          unknowns[chain]++;
        end else begin
          mismatches[chain]++;
        end
        if (unknowns[chain] + mismatches[chain] <= REPORTED) begin
          $display("scan shift: chain %0d after %0d shifts: scan_out[%0d] %b, expected %b", chain,
                   shifts, chain, seen, expected);
        end
      end
      done[chain] = offset == pattern_bits - 1;
    end
    // the chain is filled from the pattern, so each stage holds a known bit
    if (shifts > pattern_bits - STAGE_LOOKS && shifts <= pattern_bits) begin
      check_stages(chain, shifts);
    end
    scan_in[chain] = shifts < pattern_bits ? pattern[chain][shifts] : 1'b0;
  endfunction

  int core_shifts = 0;
  int ring_shifts = 0;
  bit running = 1'b0;

  always @(posedge clk_scan) begin
    core_shifts++;
  end

  always @(posedge clk_ring) begin
    ring_shifts++;
  end

  always @(negedge clk_scan) begin
    if (running) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_ring[chain]) begin
          step(chain, core_shifts);
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (running) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain]) begin
          step(chain, ring_shifts);
        end
      end
    end
  end

  initial begin
    string path;
    int    failed;
    bit    pass;

    if (!$value$plusargs("chains=%s", path)) begin
      setup_error("no +chains=FILE");
    end else begin
      read_chains(path);
    end
    if (setup_errors != 0) begin
      $display("scan shift: FAIL, chain table unusable");
      $fatal(1);
    end
    make_patterns();
    $display("scan shift: %0d chains, %0d pattern bits each", chain_count, pattern_bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    running = 1'b1;

    fork
      forever begin
        #(HI_HALF);
        clk_hi = ~clk_hi;
      end
      forever begin
        #(LO_HALF);
        clk_lo = ~clk_lo;
      end
      forever begin
        #(SCAN_HALF);
        clk_scan = ~clk_scan;
      end
      begin
        #(RING_OFFSET);
        forever begin
          #(RING_HALF);
          clk_ring = ~clk_ring;
        end
      end
    join_none

    for (int cycle = 0; !done.and(); cycle++) begin
      if (cycle > 2 * pattern_bits) begin
        $display("scan-shift-sim: FAIL, not all chains done after %0d scan clock cycles", cycle);
        $fatal(1);
      end
      @(negedge clk_scan);
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = mismatches[chain] == 0 && unknowns[chain] == 0 && stage_errors[chain] == 0 &&
             stage_checks[chain] == STAGE_LOOKS * length[chain];
      failed += !pass;
      $display("scan shift: %s chain %0d on %s, length %0d: scan_out[%0d] %0d bits, %0d wrong, %0d unknown; %0d stage values, %0d wrong",
               pass ? "PASS" : "FAIL", chain, clock_name[chain], length[chain], chain, compared[chain],
               mismatches[chain], unknowns[chain], stage_checks[chain], stage_errors[chain]);
    end
    if (failed != 0) begin
      $display("scan-shift-sim: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan-shift-sim: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
