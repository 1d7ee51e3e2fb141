module cle_prbs_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        go,
  input  logic        stop,
  input  logic [9:0]  lock_thresh,
  input  logic [9:0]  lol_thresh,
  input  logic [15:0] lock_timeout,
  input  logic [47:0] bits,
  input  logic        valid,
  input  logic        avg_word,
  output logic        avg_start,
  output logic        locked,
  output logic        lock_timeout_err,
  output logic        lock_lost_err,
  output logic [12:0] corr_seed,
  output logic        busy
);

  // prbs13 masks: entry j selects the state bits whose xor is r[n + base + j]
  typedef logic [63:0][12:0] masks_t;

  function automatic masks_t prbs_masks(input int base);
    logic [12:0] window [13];
    logic [12:0] next_mask;
    masks_t      result;
    for (int i = 0; i < 13; i++) begin
      window[i] = 13'(1) << i;
    end
    for (int k = 0; k < base + 64; k++) begin
      if (k >= base) begin
        result[k - base] = window[0];
      end
      next_mask = window[12] ^ window[11] ^ window[1] ^ window[0];
      for (int i = 0; i < 12; i++) begin
        window[i] = window[i+1];
      end
      window[12] = next_mask;
    end
    return result;
  endfunction

  function automatic logic [47:0] word_bits(input masks_t masks, input logic [12:0] state_in);
    logic [47:0] result;
    for (int m = 0; m < 48; m++) begin
      result[m] = ^(state_in & masks[m]);
    end
    return result;
  endfunction

  function automatic logic [12:0] advance(input masks_t masks, input logic [12:0] state_in);
    logic [12:0] result;
    for (int j = 0; j < 13; j++) begin
      result[j] = ^(state_in & masks[j]);
    end
    return result;
  endfunction

  localparam masks_t MASKS_0  = prbs_masks(0);
  localparam masks_t MASKS_48 = prbs_masks(48);
  localparam masks_t MASKS_96 = prbs_masks(96);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    WINDOW,
    GAP,
    AVERAGE
  } state_t;

  state_t      state;
  logic [16:0] word;
  logic [3:0]  window_pos;
  logic [1:0]  gap_pos;
  logic        last_seed;
  logic        window_pass;
  logic [12:0] replica_state;
  logic [47:0] replica_bits;

  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic        count_lol;
  logic [2:0]  group_count [8];
  logic signed [10:0] remaining;
  logic        lock_ok;

  // word numbering follows capture stage 2, which holds word c - 1 in cycle c
  wire [16:0] timeout_word = {1'b0, lock_timeout};
  wire [12:0] seed         = bits[12:0];
  wire        candidate    = valid && (word >= 17'd4) && (word <= timeout_word) && (seed != 13'd0);

  // window flags of the word in stage 2
  logic word_counted;
  logic word_first;
  logic word_last;
  logic word_lol;

  always_comb begin
    word_counted = 1'b0;
    word_first   = (window_pos == 4'd0);
    word_last    = (window_pos == 4'd15);
    word_lol     = 1'b0;
    if (state == WINDOW) begin
      word_counted = 1'b1;
    end else if (state == AVERAGE && avg_word) begin
      word_counted = 1'b1;
      word_lol     = 1'b1;
    end
  end

  // seed search and windows
  always_ff @(posedge clk) begin
    lock_timeout_err <= 1'b0;
    if (rst) begin
      state       <= IDLE;
      locked      <= 1'b0;
      word        <= '0;
      window_pos  <= '0;
      gap_pos     <= '0;
      last_seed   <= 1'b0;
      window_pass <= 1'b0;
    end else if (stop) begin
      state <= IDLE;
    end else if (go) begin
      state  <= SEARCH;
      locked <= 1'b0;
      word   <= 17'd1;
    end else begin
      if (word != '1) begin
        word <= word + 17'd1;
      end
      case (state)
        SEARCH: begin
          if (candidate) begin
            state      <= WINDOW;
            window_pos <= '0;
            last_seed  <= (word + 17'd20) > timeout_word;
          end else if (word >= timeout_word) begin
            state            <= IDLE;
            lock_timeout_err <= 1'b1;
          end
        end
        WINDOW: begin
          window_pos <= window_pos + 4'd1;
          if (window_pos == 4'd15) begin
            state   <= GAP;
            gap_pos <= '0;
          end
        end
        GAP: begin
          gap_pos <= gap_pos + 2'd1;
          // decision seen with word s + 18 in stage 2
          if (gap_pos == 2'd1) begin
            window_pass <= lock_ok;
            if (lock_ok) begin
              locked <= 1'b1;
            end else if (last_seed) begin
              state            <= IDLE;
              lock_timeout_err <= 1'b1;
            end
          end
          if (gap_pos == 2'd2) begin
            window_pos <= '0;
            state      <= window_pass ? AVERAGE : SEARCH;
          end
        end
        AVERAGE: begin
          if (avg_word) begin
            window_pos <= window_pos + 4'd1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the averager issues word a0 = s + 20 at the edge after the decision
  assign avg_start = lock_ok;

  // replica, one word ahead in replica_state
  always_ff @(posedge clk) begin
    if (state == SEARCH && candidate) begin
      replica_bits  <= word_bits(MASKS_48, seed);
      replica_state <= advance(MASKS_96, seed);
    end else begin
      replica_bits  <= word_bits(MASKS_0, replica_state);
      replica_state <= advance(MASKS_48, replica_state);
    end
    if (state == GAP && gap_pos == 2'd2 && window_pass) begin
      corr_seed <= replica_state;
    end
  end

  // mismatch counts by groups of six
  wire [47:0] mismatch = (bits ^ replica_bits) & {48{valid}};

  always_ff @(posedge clk) begin
    if (rst || stop || go) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= word_counted;
    end
    count_first <= word_first;
    count_last  <= word_last;
    count_lol   <= word_lol;
    for (int g = 0; g < 8; g++) begin
      group_count[g] <= 3'(mismatch[6*g]) + 3'(mismatch[6*g+1]) + 3'(mismatch[6*g+2])
                      + 3'(mismatch[6*g+3]) + 3'(mismatch[6*g+4]) + 3'(mismatch[6*g+5]);
    end
  end

  // window sum as the threshold less the count so far
  logic [5:0] word_count;
  logic signed [10:0] remaining_before;
  logic signed [10:0] remaining_after;

  always_comb begin
    word_count = '0;
    for (int g = 0; g < 8; g++) begin
      word_count = word_count + 6'(group_count[g]);
    end
    if (count_first) begin
      remaining_before = $signed({1'b0, (count_lol ? lol_thresh : lock_thresh)});
    end else begin
      remaining_before = remaining;
    end
    remaining_after = remaining_before - $signed({5'b0, word_count});
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_after;
    if (rst || stop || go) begin
      lock_ok       <= 1'b0;
      lock_lost_err <= 1'b0;
    end else begin
      lock_ok       <= count_valid && count_last && !count_lol && (remaining_after > 0);
      lock_lost_err <= count_valid && count_last && count_lol && (remaining_after < 0);
    end
  end

  assign busy = (state != IDLE) || count_valid || lock_ok || lock_lost_err || lock_timeout_err;

endmodule
