module cle_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        rate_hi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] coeff,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] cursors,
  output logic        done,
  output logic        no_cursor_err,
  output logic [63:0] preset
);

  // run control, on the free clock
  logic active_q;
  logic begin_q;
  logic finish;
  logic fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      begin_q <= 1'b0;
      done <= 1'b0;
      no_cursor_err <= 1'b0;
    end else begin
      begin_q <= start && !abort;
      done <= active_q && finish && !abort;
      no_cursor_err <= active_q && fail && !abort;
      if (abort) begin
        active_q <= 1'b0;
      end else if (start) begin
        active_q <= 1'b1;
      end else if (finish || fail) begin
        active_q <= 1'b0;
      end
    end
  end

  logic gclk;

  cle_clock_gate u_gate (
    .clk     (clk),
    .enable  (start || active_q),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic signed [15:0] cursor_q [4];
  logic               rate_q;
  logic signed [15:0] skin_q;
  logic signed [15:0] dielectric_q;
  logic signed [15:0] nyquist_q;
  logic signed [16:0] nyquist_sum;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    TAPS
  } phase_t;

  phase_t     phase_q;
  logic [1:0] tap_index_q;
  logic [3:0] step_q;
  logic       last_step;

  assign last_step = step_q == 4'd15;
  assign fail = phase_q == CHECK && (cursor_q[0][15] || cursor_q[0] == '0);
  assign finish = phase_q == TAPS && tap_index_q == 2'd3 && last_step;

  // sequence
  always_ff @(posedge gclk) begin
    if (rst || !active_q) begin
      phase_q <= IDLE;
      tap_index_q <= '0;
      step_q <= '0;
    end else if (begin_q) begin
      phase_q <= CHECK;
      tap_index_q <= 2'd1;
      step_q <= '0;
    end else begin
      case (phase_q)
        CHECK: begin
          phase_q <= fail ? IDLE : TAPS;
        end
        TAPS: begin
          step_q <= step_q + 4'd1;
          if (last_step) begin
            tap_index_q <= tap_index_q + 2'd1;
            if (tap_index_q == 2'd3) begin
              phase_q <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // inputs, taken at the first edge
  always_ff @(posedge gclk) begin
    if (begin_q) begin
      for (int j = 0; j < 4; j++) begin
        cursor_q[j] <= cursors[16*j +: 16];
      end
      rate_q <= rate_hi;
      skin_q <= coeff[31:16];
      dielectric_q <= coeff[47:32];
    end
  end

  // fitted loss at nyquist
  assign nyquist_sum = 17'(skin_q) + 17'(dielectric_q);

  always_ff @(posedge gclk) begin
    if (phase_q == CHECK) begin
      if (nyquist_sum > 17'sd32767) begin
        nyquist_q <= 16'sh7fff;
      end else if (nyquist_sum < -17'sd32768) begin
        nyquist_q <= 16'sh8000;
      end else begin
        nyquist_q <= nyquist_sum[15:0];
      end
    end
  end

  // ctle code, one threshold a cycle
  // The count runs on nyq - T(0) before the clamp, because every threshold lies far inside the clamp.
  logic [4:0]         threshold_index_q;
  logic signed [17:0] margin_q;
  logic [4:0]         code_q;

  always_ff @(posedge gclk) begin
    if (phase_q == CHECK) begin
      threshold_index_q <= '0;
      margin_q <= 18'(skin_q) + 18'(dielectric_q) - (rate_q ? 18'sd768 : 18'sd512);
      code_q <= '0;
    end else if (phase_q == TAPS && threshold_index_q != 5'd31) begin
      threshold_index_q <= threshold_index_q + 5'd1;
      margin_q <= margin_q - (rate_q ? 18'sd256 : 18'sd192);
      if (!margin_q[17]) begin
        code_q <= code_q + 5'd1;
      end
    end
  end

  // dfe seeds, restoring division of 4096 h[j] by h[0]
  logic signed [15:0] tap_q;
  logic [16:0]        tap_magnitude;
  logic [15:0]        remainder_q;
  logic               low_bit_q;
  logic               negative_q;
  logic               saturate_q;
  logic [12:0]        quotient_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]        trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               greater_equal;
  logic [14:0]        kept;
  logic [13:0]        seed;
  logic [13:0]        dfe_1_q;
  logic [13:0]        dfe_2_q;

  assign tap_magnitude = tap_q[15] ? -17'(tap_q) : 17'(tap_q);
  assign trial = {1'b0, remainder_q} - {2'b0, cursor_q[0][14:0]};
  assign greater_equal = !trial[16];
  assign kept = greater_equal ? trial[14:0] : remainder_q[14:0];

  always_comb begin
    if (saturate_q) begin
      seed = negative_q ? 14'h2000 : 14'h1fff;
    end else begin
      seed = negative_q ? -{1'b0, quotient_q} : {1'b0, quotient_q};
    end
  end

  always_ff @(posedge gclk) begin
    if (phase_q == CHECK) begin
      tap_q <= cursor_q[1];
    end else if (phase_q == TAPS) begin
      if (step_q == 4'd0) begin
        remainder_q <= tap_magnitude[16:1];
        low_bit_q <= tap_magnitude[0];
        negative_q <= tap_q[15];
      end else if (step_q == 4'd1) begin
        saturate_q <= greater_equal;
        remainder_q <= {kept, low_bit_q};
      end else if (!last_step) begin
        quotient_q <= {quotient_q[11:0], greater_equal};
        remainder_q <= {kept, 1'b0};
      end else begin
        tap_q <= cursor_q[2'(tap_index_q + 2'd1)];
        if (tap_index_q == 2'd1) begin
          dfe_1_q <= seed;
        end else begin
          dfe_2_q <= seed;
        end
      end
    end
  end

  // preset word
  always_ff @(posedge gclk) begin
    if (active_q && !abort && finish) begin
      preset <= {seed, dfe_2_q, dfe_1_q, nyquist_q, rate_q, code_q};
    end
  end

endmodule
