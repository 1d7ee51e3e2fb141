module cle_fft (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          abort,
  input  logic [2079:0] corr_result,
  output logic [63:0]   cursors,
  output logic          bin_valid,
  output logic [23:0]   bin_re,
  output logic [23:0]   bin_im
);

  // last count of each phase
  localparam logic [6:0] OFFSET_LAST = 7'd64;

  // a stage's last write lands at the edge that registers the next stage's first
  // read address, so no read ever meets a write of the same cycle
  localparam logic [6:0] STAGE_LAST = 7'd69;
  localparam logic [6:0] BIN_LAST = 7'd32;
  localparam logic [6:0] SUM_FIRST = 7'd4;
  localparam logic [6:0] SUM_LAST = 7'd66;
  localparam logic [6:0] PRODUCT_FIRST = 7'd7;

  typedef enum logic [1:0] {
    IDLE,
    OFFSET,
    BUTTERFLY,
    SPECTRUM
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] stage;
  logic [2:0] stage_next;
  logic [6:0] count;
  logic [6:0] count_next;

  // word address of a butterfly input, the upper one when upper is set
  function automatic logic [5:0] butterfly_address(input logic [2:0] s, input logic [4:0] n, input logic upper);
    case (s)
      3'd0: butterfly_address = {upper, n};
      3'd1: butterfly_address = {n[4], upper, n[3:0]};
      3'd2: butterfly_address = {n[4:3], upper, n[2:0]};
      3'd3: butterfly_address = {n[4:2], upper, n[1:0]};
      3'd4: butterfly_address = {n[4:1], upper, n[0]};
      default: butterfly_address = {n, upper};
    endcase
  endfunction

  // phase sequencing
  always_comb begin
    phase_next = phase;
    stage_next = stage;
    count_next = count + 7'd1;
    case (phase)
      IDLE: begin
        stage_next = '0;
        count_next = '0;
        if (start) begin
          phase_next = OFFSET;
        end
      end
      OFFSET: begin
        if (count == OFFSET_LAST) begin
          phase_next = BUTTERFLY;
          count_next = '0;
        end
      end
      BUTTERFLY: begin
        if (count == STAGE_LAST) begin
          count_next = '0;
          stage_next = stage + 3'd1;
          if (stage == 3'd5) begin
            phase_next = SPECTRUM;
          end
        end
      end
      default: begin
        if (count == BIN_LAST) begin
          phase_next = IDLE;
          count_next = '0;
        end
      end
    endcase
    if (abort) begin
      phase_next = IDLE;
      count_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      stage <= '0;
      count <= '0;
    end else begin
      phase <= phase_next;
      stage <= stage_next;
      count <= count_next;
    end
  end

  // butterfly schedule
  logic [4:0] sum_index;
  logic [4:0] product_index;
  logic       sum_slot;
  logic       product_slot;
  logic       offset_slot;

  assign sum_index = count[5:1] - 5'd2;
  assign product_index = count[5:1] - 5'd3;
  assign sum_slot = (phase == BUTTERFLY) && !count[0] && (count >= SUM_FIRST) && (count <= SUM_LAST);
  assign product_slot = (phase == BUTTERFLY) && count[0] && (count >= PRODUCT_FIRST);
  assign offset_slot = (phase == OFFSET) && (count != '0);

  // read port
  logic       read_issue;
  logic [5:0] read_address;
  logic       read_enable_q;
  logic [5:0] read_address_q;

  always_comb begin
    read_issue = 1'b0;
    read_address = butterfly_address(stage, count[5:1], count[0]);
    if (phase == BUTTERFLY) begin
      read_issue = !count[6];
    end
    if (phase == SPECTRUM) begin
      read_issue = 1'b1;
      read_address = {count[0], count[1], count[2], count[3], count[4], count[5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_issue && !abort;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // memory
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] read_data;

  cle_rf_64x64 u_fft_ram (
    .clk          (clk),
    .read_enable  (read_enable_q),
    .read_address (read_address_q),
    .read_data    (read_data),
    .write_enable (write_enable_q),
    .write_address(write_address_q),
    .write_data   (write_data_q)
  );

  // read data, then the previous word
  logic signed [23:0] read_re_q;
  logic signed [23:0] read_im_q;
  logic signed [23:0] hold_re_q;
  logic signed [23:0] hold_im_q;

  always_ff @(posedge clk) begin
    read_re_q <= read_data[23:0];
    read_im_q <= read_data[55:32];
    hold_re_q <= read_re_q;
    hold_im_q <= read_im_q;
  end

  assign bin_re = read_re_q;
  assign bin_im = read_im_q;

  // bin stream follows the read by two edges
  logic [2:0] bin_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= '0;
    end else if (abort) begin
      bin_valid_q <= '0;
    end else begin
      bin_valid_q <= {bin_valid_q[1:0], phase == SPECTRUM};
    end
  end

  assign bin_valid = bin_valid_q[2];

  // offset removal
  logic [27:0]        lag_word [64];
  logic [5:0]         lag_index;
  logic [27:0]        lag_q;
  logic [27:0]        far_lag_q;
  logic signed [28:0] lag_delta;
  logic signed [15:0] pulse;
  logic [5:0]         write_word;

  logic [64:0] sign_bits;

  for (genvar i = 0; i < 64; i++) begin : g_lag
    assign lag_word[i] = corr_result[32*i +: 28];
  end

  for (genvar i = 0; i < 65; i++) begin : g_sign
    assign sign_bits[i] = ^corr_result[32*i + 28 +: 4];
  end

  assign lag_index = count[5:0] + 6'd8;
  assign write_word = count[5:0] - 6'd1;
  assign lag_delta = $signed({lag_q[27], lag_q}) - $signed({far_lag_q[27], far_lag_q});
  assign pulse = lag_delta[28:13];

  // the lag at 4,096 is taken once, so the subtraction starts at a register
  always_ff @(posedge clk) begin
    lag_q <= lag_word[lag_index];
    if (phase == IDLE) begin
      far_lag_q <= corr_result[64*32 +: 28];
    end
  end

  // cursors h[0] to h[3]
  logic [15:0] cursor_q [4];

  always_ff @(posedge clk) begin
    if (offset_slot && count <= 7'd4) begin
      cursor_q[write_word[1:0]] <= pulse;
    end
  end

  assign cursors = {cursor_q[3], cursor_q[2], cursor_q[1], cursor_q[0]};

  // sum and difference
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  logic signed [23:0] diff_re_q;
  logic signed [23:0] diff_im_q;

  assign sum_re = hold_re_q + read_re_q;
  assign sum_im = hold_im_q + read_im_q;

  always_ff @(posedge clk) begin
    if (!count[0]) begin
      diff_re_q <= hold_re_q - read_re_q;
      diff_im_q <= hold_im_q - read_im_q;
    end
  end

  // twiddle operands, real part first, then the imaginary part
  logic [4:0]         twiddle_index;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [15:0] operand_x_q;
  logic signed [15:0] operand_y_q;
  logic               negate_y_q;

  assign twiddle_index = sum_index << stage;

  cle_fft_twiddle_table u_twiddle (
    .index     (twiddle_index),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  always_ff @(posedge clk) begin
    operand_x_q <= count[0] ? twiddle_im : twiddle_re;
    operand_y_q <= count[0] ? twiddle_re : twiddle_im;
    negate_y_q <= !count[0];
  end

  // products, split at bit 8 of the twiddle
  logic signed [32:0] product_x_low_q;
  logic signed [31:0] product_x_high_q;
  logic signed [32:0] product_y_low_q;
  logic signed [31:0] product_y_high_q;
  logic               negate_q;

  always_ff @(posedge clk) begin
    product_x_low_q <= diff_re_q * $signed({1'b0, operand_x_q[7:0]});
    product_x_high_q <= diff_re_q * $signed(operand_x_q[15:8]);
    product_y_low_q <= diff_im_q * $signed({1'b0, operand_y_q[7:0]});
    product_y_high_q <= diff_im_q * $signed(operand_y_q[15:8]);
    negate_q <= negate_y_q;
  end

  // dr wr - di wi, or dr wi + di wr
  logic signed [39:0] term_x_high;
  logic signed [39:0] term_x_low;
  logic signed [39:0] term_y_high;
  logic signed [39:0] term_y_low;
  logic signed [39:0] product_sum;
  logic signed [23:0] product_part;
  logic signed [23:0] product_re_q;

  assign term_x_high = 40'(product_x_high_q) <<< 8;
  assign term_x_low = 40'(product_x_low_q);
  assign term_y_high = (40'(product_y_high_q) <<< 8) ^ {40{negate_q}};
  assign term_y_low = 40'(product_y_low_q) ^ {40{negate_q}};
  assign product_sum = term_x_high + term_x_low + term_y_high + term_y_low + {38'd0, negate_q, 1'b0};
  assign product_part = product_sum[37:14];

  always_ff @(posedge clk) begin
    product_re_q <= product_part;
  end

  // write port, one register for each pin of the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= (offset_slot || sum_slot || product_slot) && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_slot) begin
      write_address_q <= write_word;
      write_data_q <= {32'd0, 32'(pulse)};
    end else if (count[0]) begin
      write_address_q <= butterfly_address(stage, product_index, 1'b1);
      write_data_q <= {32'(product_part), 32'(product_re_q)};
    end else begin
      write_address_q <= butterfly_address(stage, sum_index, 1'b0);
      write_data_q <= {32'(sum_im), 32'(sum_re)};
    end
  end

  // lags stay below 2^27 in magnitude, and the memory's upper bits are sign
  logic unused_bits;

  assign unused_bits = ^{lag_delta[12:0], read_data[63:56], read_data[31:24], product_sum[39:38], product_sum[13:0], sign_bits};

endmodule
