module cle_loss_db (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         bin_valid,
  input  logic [23:0]  bin_re,
  input  logic [23:0]  bin_im,
  output logic         done,
  output logic [527:0] loss_table
);

  localparam logic [5:0] BIN_LAST = 6'd32;

  // valid of each stage
  logic [6:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (abort) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:0], bin_valid};
    end
  end

  // input register
  logic signed [23:0] re_q;
  logic signed [23:0] im_q;

  always_ff @(posedge clk) begin
    re_q <= bin_re;
    im_q <= bin_im;
  end

  // squares in 12-bit halves
  logic [22:0]        re_high_q;
  logic signed [24:0] re_cross_q;
  logic [23:0]        re_low_q;
  logic [22:0]        im_high_q;
  logic signed [24:0] im_cross_q;
  logic [23:0]        im_low_q;

  always_ff @(posedge clk) begin
    re_high_q <= $signed(re_q[23:12]) * $signed(re_q[23:12]);
    re_cross_q <= $signed(re_q[23:12]) * $signed({1'b0, re_q[11:0]});
    re_low_q <= re_q[11:0] * re_q[11:0];
    im_high_q <= $signed(im_q[23:12]) * $signed(im_q[23:12]);
    im_cross_q <= $signed(im_q[23:12]) * $signed({1'b0, im_q[11:0]});
    im_low_q <= im_q[11:0] * im_q[11:0];
  end

  // power
  logic signed [47:0] power_sum;
  logic [47:0]        power_q;

  assign power_sum = $signed({1'b0, re_high_q, re_low_q}) + $signed({1'b0, im_high_q, im_low_q})
                   + (48'(re_cross_q) <<< 13) + (48'(im_cross_q) <<< 13);

  always_ff @(posedge clk) begin
    power_q <= power_sum;
  end

  // leading one
  logic [5:0] exponent;
  logic       nonzero;
  logic [5:0] exponent_q;
  logic       nonzero_q;
  logic [47:0] power_hold_q;

  cle_loss_leading_one u_leading_one (
    .value   (power_q),
    .position(exponent),
    .found   (nonzero)
  );

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    nonzero_q <= nonzero;
    power_hold_q <= power_q;
  end

  // mantissa, the eight bits below the leading one
  logic [7:0]  mantissa;
  logic [7:0]  mantissa_q;
  logic [5:0]  exponent_m_q;
  logic        nonzero_m_q;

  assign mantissa = 8'({power_hold_q, 8'd0} >> exponent_q);

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa;
    exponent_m_q <= exponent_q;
    nonzero_m_q <= nonzero_q;
  end

  // log2 in 1/256
  logic [7:0]  fraction;
  logic [13:0] log_q;

  cle_loss_log2_table u_log2_table (
    .mantissa(mantissa_q),
    .fraction(fraction)
  );

  always_ff @(posedge clk) begin
    log_q <= nonzero_m_q ? {exponent_m_q, fraction} : 14'd0;
  end

  // three times the drop from bin 0, by bin
  logic [5:0]         bin_index_q;
  logic [13:0]        log_dc_q;
  logic [13:0]        log_base;
  logic signed [14:0] log_drop;
  logic signed [16:0] triple_drop_q;
  logic [5:0]         write_index_q;

  assign log_base = (bin_index_q == '0) ? log_q : log_dc_q;
  assign log_drop = $signed({1'b0, log_base}) - $signed({1'b0, log_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_index_q <= '0;
    end else if (abort) begin
      bin_index_q <= '0;
    end else if (valid_q[5]) begin
      bin_index_q <= (bin_index_q == BIN_LAST) ? 6'd0 : bin_index_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5] && bin_index_q == '0) begin
      log_dc_q <= log_q;
    end
    triple_drop_q <= 17'(log_drop) + (17'(log_drop) <<< 1);
    write_index_q <= bin_index_q;
  end

  // times 771, over 256, clamped
  logic signed [17:0] loss_wide;
  logic signed [15:0] loss;

  assign loss_wide = 18'(triple_drop_q) + 18'(triple_drop_q >>> 8);

  always_comb begin
    if (loss_wide > 18'sd32767) begin
      loss = 16'sd32767;
    end else if (loss_wide < -18'sd32768) begin
      loss = -16'sd32768;
    end else begin
      loss = loss_wide[15:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f <= 32; f++) begin
      if (valid_q[6] && write_index_q == 6'(f)) begin
        loss_table[16*f +: 16] <= loss;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= valid_q[6] && write_index_q == BIN_LAST && !abort;
    end
  end

endmodule
