module cle_fit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [527:0] loss_table,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic [47:0]  coeff
);

  // every sum stays below 2^63 in magnitude, D below 2^36
  localparam int WIDTH = 66;
  localparam int TAG_WIDTH = 10;

  // multiplicand sources
  localparam logic [4:0] M_A0 = 5'd0;
  localparam logic [4:0] M_A1 = 5'd1;
  localparam logic [4:0] M_A2 = 5'd2;
  localparam logic [4:0] M_WY = 5'd3;
  localparam logic [4:0] M_PACK1 = 5'd4;
  localparam logic [4:0] M_PACK2 = 5'd5;
  localparam logic [4:0] M_S00 = 5'd6;
  localparam logic [4:0] M_S01 = 5'd7;
  localparam logic [4:0] M_S02 = 5'd8;
  localparam logic [4:0] M_S11 = 5'd9;
  localparam logic [4:0] M_S12 = 5'd10;
  localparam logic [4:0] M_C00 = 5'd11;
  localparam logic [4:0] M_C01 = 5'd12;
  localparam logic [4:0] M_C02 = 5'd13;
  localparam logic [4:0] M_C11 = 5'd14;
  localparam logic [4:0] M_C12 = 5'd15;
  localparam logic [4:0] M_C22 = 5'd16;

  // multiplier sources
  localparam logic [3:0] X_64 = 4'd0;
  localparam logic [3:0] X_B1 = 4'd1;
  localparam logic [3:0] X_B2 = 4'd2;
  localparam logic [3:0] X_W = 4'd3;
  localparam logic [3:0] X_S00 = 4'd4;
  localparam logic [3:0] X_S01 = 4'd5;
  localparam logic [3:0] X_S02 = 4'd6;
  localparam logic [3:0] X_S11 = 4'd7;
  localparam logic [3:0] X_S12 = 4'd8;
  localparam logic [3:0] X_S22 = 4'd9;
  localparam logic [3:0] X_T0 = 4'd10;
  localparam logic [3:0] X_T1 = 4'd11;
  localparam logic [3:0] X_T2 = 4'd12;

  // result destinations
  localparam logic [3:0] D_NONE = 4'd0;
  localparam logic [3:0] D_RESIDUAL = 4'd1;
  localparam logic [3:0] D_PACK1 = 4'd2;
  localparam logic [3:0] D_PACK2 = 4'd3;
  localparam logic [3:0] D_T1 = 4'd4;
  localparam logic [3:0] D_T2 = 4'd5;
  localparam logic [3:0] D_C00 = 4'd6;
  localparam logic [3:0] D_C01 = 4'd7;
  localparam logic [3:0] D_C02 = 4'd8;
  localparam logic [3:0] D_C11 = 4'd9;
  localparam logic [3:0] D_C12 = 4'd10;
  localparam logic [3:0] D_C22 = 4'd11;
  localparam logic [3:0] D_DET = 4'd12;
  localparam logic [3:0] D_N0 = 4'd13;
  localparam logic [3:0] D_N1 = 4'd14;
  localparam logic [3:0] D_N2 = 4'd15;

  typedef struct packed {
    logic [4:0] multiplicand;
    logic       scaled;
    logic [3:0] multiplier;
    logic       sub;
    logic       first;
    logic       last;
    logic [3:0] dest;
  } product_t;

  // cofactors, then the determinant and numerators after a drain
  function automatic product_t product_entry(input logic [4:0] index);
    case (index)
      5'd0: product_entry = '{M_S11, 1'b0, X_S22, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd1: product_entry = '{M_S12, 1'b0, X_S12, 1'b1, 1'b0, 1'b1, D_C00};
      5'd2: product_entry = '{M_S02, 1'b0, X_S12, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd3: product_entry = '{M_S01, 1'b0, X_S22, 1'b1, 1'b0, 1'b1, D_C01};
      5'd4: product_entry = '{M_S01, 1'b0, X_S12, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd5: product_entry = '{M_S11, 1'b0, X_S02, 1'b1, 1'b0, 1'b1, D_C02};
      5'd6: product_entry = '{M_S00, 1'b0, X_S22, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd7: product_entry = '{M_S02, 1'b0, X_S02, 1'b1, 1'b0, 1'b1, D_C11};
      5'd8: product_entry = '{M_S01, 1'b0, X_S02, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd9: product_entry = '{M_S00, 1'b0, X_S12, 1'b1, 1'b0, 1'b1, D_C12};
      5'd10: product_entry = '{M_S00, 1'b0, X_S11, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd11: product_entry = '{M_S01, 1'b0, X_S01, 1'b1, 1'b0, 1'b1, D_C22};
      5'd12: product_entry = '{M_C00, 1'b0, X_S00, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd13: product_entry = '{M_C01, 1'b0, X_S01, 1'b0, 1'b0, 1'b0, D_NONE};
      5'd14: product_entry = '{M_C02, 1'b0, X_S02, 1'b0, 1'b0, 1'b1, D_DET};
      5'd15: product_entry = '{M_C00, 1'b0, X_T0, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd16: product_entry = '{M_C01, 1'b0, X_T1, 1'b0, 1'b0, 1'b0, D_NONE};
      5'd17: product_entry = '{M_C02, 1'b0, X_T2, 1'b0, 1'b0, 1'b1, D_N0};
      5'd18: product_entry = '{M_C01, 1'b1, X_T0, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd19: product_entry = '{M_C11, 1'b1, X_T1, 1'b0, 1'b0, 1'b0, D_NONE};
      5'd20: product_entry = '{M_C12, 1'b1, X_T2, 1'b0, 1'b0, 1'b1, D_N1};
      5'd21: product_entry = '{M_C02, 1'b1, X_T0, 1'b0, 1'b1, 1'b0, D_NONE};
      5'd22: product_entry = '{M_C12, 1'b1, X_T1, 1'b0, 1'b0, 1'b0, D_NONE};
      default: product_entry = '{M_C22, 1'b1, X_T2, 1'b0, 1'b0, 1'b1, D_N2};
    endcase
  endfunction

  // last multiplier byte, by the width of each source
  function automatic logic [1:0] last_digit(input logic [3:0] multiplier);
    case (multiplier)
      X_64, X_B1, X_B2, X_W: last_digit = 2'd0;
      X_S00, X_S01, X_S02: last_digit = 2'd1;
      X_T1, X_T2: last_digit = 2'd3;
      default: last_digit = 2'd2;
    endcase
  endfunction

  // run control, on the free clock
  logic active_q;
  logic begin_q;
  logic finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      begin_q <= 1'b0;
      done <= 1'b0;
    end else begin
      begin_q <= start && !abort;
      done <= active_q && finish && !abort;
      if (abort) begin
        active_q <= 1'b0;
      end else if (start) begin
        active_q <= 1'b1;
      end else if (finish) begin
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

  typedef enum logic [2:0] {
    IDLE,
    RESIDUAL,
    SUMS,
    PRODUCTS,
    DRAIN,
    DIVIDE
  } phase_t;

  phase_t     phase_q;
  logic [1:0] iteration_q;
  logic [5:0] bin_q;
  logic [1:0] term_q;
  logic [4:0] product_q;
  logic [1:0] digit_q;
  logic [1:0] divide_select_q;
  logic       divide_start_q;
  logic       divide_done;
  logic       pipe_busy;
  product_t   entry;
  logic       entry_end;

  assign entry = product_entry(product_q);
  assign entry_end = digit_q == last_digit(entry.multiplier);
  assign finish = phase_q == DIVIDE && divide_done && divide_select_q == 2'd2 && iteration_q == 2'd3;

  // issue
  logic       issue_valid;
  logic       issue_load;
  logic       issue_first;
  logic       issue_last;
  logic       issue_sub;
  logic       issue_scaled;
  logic [4:0] issue_multiplicand;
  logic [3:0] issue_multiplier;
  logic [3:0] issue_dest;

  always_comb begin
    issue_valid = 1'b0;
    issue_load = 1'b1;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_sub = 1'b0;
    issue_scaled = 1'b0;
    issue_multiplicand = M_A0;
    issue_multiplier = X_64;
    issue_dest = D_NONE;
    case (phase_q)
      RESIDUAL: begin
        issue_valid = 1'b1;
        issue_first = term_q == 2'd0;
        issue_last = term_q == 2'd2;
        issue_dest = D_RESIDUAL;
        case (term_q)
          2'd0: begin
            issue_multiplicand = M_A0;
            issue_multiplier = X_64;
          end
          2'd1: begin
            issue_multiplicand = M_A1;
            issue_multiplier = X_B1;
          end
          default: begin
            issue_multiplicand = M_A2;
            issue_multiplier = X_B2;
          end
        endcase
      end
      SUMS: begin
        issue_valid = 1'b1;
        issue_first = bin_q == 6'd1;
        issue_last = bin_q == 6'd32;
        case (term_q)
          2'd0: begin
            issue_multiplicand = M_PACK1;
            issue_multiplier = X_W;
            issue_dest = D_PACK1;
          end
          2'd1: begin
            issue_multiplicand = M_PACK2;
            issue_multiplier = X_W;
            issue_dest = D_PACK2;
          end
          2'd2: begin
            issue_multiplicand = M_WY;
            issue_multiplier = X_B1;
            issue_dest = D_T1;
          end
          default: begin
            issue_multiplicand = M_WY;
            issue_multiplier = X_B2;
            issue_dest = D_T2;
          end
        endcase
      end
      PRODUCTS: begin
        issue_valid = 1'b1;
        issue_load = digit_q == 2'd0;
        issue_first = entry.first && digit_q == 2'd0;
        issue_last = entry.last && entry_end;
        issue_sub = entry.sub;
        issue_scaled = entry.scaled;
        issue_multiplicand = entry.multiplicand;
        issue_multiplier = entry.multiplier;
        issue_dest = entry.dest;
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge gclk) begin
    if (rst || !active_q) begin
      phase_q <= IDLE;
      iteration_q <= '0;
      bin_q <= '0;
      term_q <= '0;
      product_q <= '0;
      digit_q <= '0;
      divide_select_q <= '0;
      divide_start_q <= 1'b0;
    end else if (begin_q) begin
      phase_q <= SUMS;
      iteration_q <= '0;
      bin_q <= 6'd1;
      term_q <= '0;
      product_q <= '0;
      digit_q <= '0;
      divide_select_q <= '0;
      divide_start_q <= 1'b0;
    end else begin
      divide_start_q <= 1'b0;
      case (phase_q)
        RESIDUAL: begin
          if (term_q == 2'd2) begin
            term_q <= '0;
            if (bin_q == 6'd32) begin
              bin_q <= 6'd1;
              phase_q <= SUMS;
            end else begin
              bin_q <= bin_q + 6'd1;
            end
          end else begin
            term_q <= term_q + 2'd1;
          end
        end
        SUMS: begin
          if (bin_q == 6'd32) begin
            bin_q <= 6'd1;
            term_q <= term_q + 2'd1;
            if (term_q == 2'd3) begin
              product_q <= '0;
              phase_q <= DRAIN;
            end
          end else begin
            bin_q <= bin_q + 6'd1;
          end
        end
        PRODUCTS: begin
          if (entry_end) begin
            digit_q <= '0;
            product_q <= product_q + 5'd1;
            if (product_q == 5'd11 || product_q == 5'd23) begin
              phase_q <= DRAIN;
            end
          end else begin
            digit_q <= digit_q + 2'd1;
          end
        end
        DRAIN: begin
          if (!pipe_busy) begin
            if (product_q == 5'd24) begin
              divide_select_q <= '0;
              divide_start_q <= 1'b1;
              phase_q <= DIVIDE;
            end else begin
              phase_q <= PRODUCTS;
            end
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            if (divide_select_q == 2'd2) begin
              divide_select_q <= '0;
              if (iteration_q == 2'd3) begin
                phase_q <= IDLE;
              end else begin
                iteration_q <= iteration_q + 2'd1;
                bin_q <= 6'd1;
                term_q <= '0;
                phase_q <= RESIDUAL;
              end
            end else begin
              divide_select_q <= divide_select_q + 2'd1;
              divide_start_q <= 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // losses of bins 1 to 32, by bin - 1
  logic [511:0] losses;

  assign losses = loss_table[527:16];

  // weights as shifts, 3 for a weight of 8
  logic [1:0] weight_shift_q [32];

  // operand stage
  logic               stage_valid_q;
  logic               stage_load_q;
  logic               stage_first_q;
  logic               stage_last_q;
  logic               stage_sub_q;
  logic               stage_scaled_q;
  logic [4:0]         stage_multiplicand_q;
  logic [3:0]         stage_multiplier_q;
  logic [3:0]         stage_dest_q;
  logic [5:0]         stage_bin_q;
  logic signed [15:0] stage_y_q;
  logic [1:0]         stage_shift_q;
  logic [6:0]         stage_b1_q;
  logic [12:0]        stage_b1_b1_q;
  logic [12:0]        stage_b1_b2_q;
  logic [12:0]        stage_b2_b2_q;
  logic [6:0]         b1;
  logic [12:0]        b1_b1;
  logic [12:0]        b1_b2;
  logic [12:0]        b2_b2;

  cle_fit_basis u_basis (
    .bin  (bin_q),
    .b1   (b1),
    .b1_b1(b1_b1),
    .b1_b2(b1_b2),
    .b2_b2(b2_b2)
  );

  always_ff @(posedge gclk) begin
    if (rst || !active_q || begin_q) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage_load_q <= issue_load;
    stage_first_q <= issue_first;
    stage_last_q <= issue_last;
    stage_sub_q <= issue_sub;
    stage_scaled_q <= issue_scaled;
    stage_multiplicand_q <= issue_multiplicand;
    stage_multiplier_q <= issue_multiplier;
    stage_dest_q <= issue_dest;
    stage_bin_q <= bin_q;
    stage_y_q <= losses[16*5'(bin_q - 6'd1) +: 16];
    stage_shift_q <= weight_shift_q[5'(bin_q - 6'd1)];
    stage_b1_q <= b1;
    stage_b1_b1_q <= b1_b1;
    stage_b1_b2_q <= b1_b2;
    stage_b2_b2_q <= b2_b2;
  end

  // normal sums, cofactors, determinant and numerators
  // The sums take the constant basis as 1, not 64. That divides D by 4096, N0 by 64 and N1, N2 by 4096,
  // so a0 = trunc(N0 / D) and a1, a2 = trunc(64 N / D) here give exactly the coefficients of the basis of 64.
  logic [8:0]                s00_q;
  logic [13:0]               s01_q;
  logic [13:0]               s02_q;
  logic [19:0]               s11_q;
  logic [18:0]               s12_q;
  logic [18:0]               s22_q;
  logic signed [23:0]        t0_q;
  logic signed [29:0]        t1_q;
  logic signed [29:0]        t2_q;
  logic signed [39:0]        c00_q;
  logic signed [39:0]        c01_q;
  logic signed [39:0]        c02_q;
  logic signed [39:0]        c11_q;
  logic signed [39:0]        c12_q;
  logic signed [39:0]        c22_q;
  logic [35:0]               determinant_q;
  logic [WIDTH-1:0]          numerator_q [3];

  // operand select
  // Each pack sums several weighted basis products at once, in fields wide enough that none carries into
  // the next: S00, S01, S02 and S11 in the first, S12, S22 and T0 (signed, on top) in the second.
  logic signed [WIDTH-1:0] operand;
  logic [WIDTH-1:0]        multiplicand;
  logic [31:0]             multiplier;
  logic [6:0]              b2;

  assign b2 = {stage_bin_q, 1'b0};

  always_comb begin
    case (stage_multiplicand_q)
      M_A0: operand = WIDTH'($signed(coeff[15:0]));
      M_A1: operand = WIDTH'($signed(coeff[31:16]));
      M_A2: operand = WIDTH'($signed(coeff[47:32]));
      M_WY: operand = WIDTH'(stage_y_q) <<< stage_shift_q;
      M_PACK1: operand = (WIDTH'(stage_b1_b1_q) << 37) | (WIDTH'(b2) << 23) | (WIDTH'(stage_b1_q) << 9) | WIDTH'(1);
      M_PACK2: operand = (WIDTH'(stage_y_q) <<< 38) | (WIDTH'(stage_b2_b2_q) << 19) | WIDTH'(stage_b1_b2_q);
      M_S00: operand = WIDTH'(s00_q);
      M_S01: operand = WIDTH'(s01_q);
      M_S02: operand = WIDTH'(s02_q);
      M_S11: operand = WIDTH'(s11_q);
      M_S12: operand = WIDTH'(s12_q);
      M_C00: operand = WIDTH'(c00_q);
      M_C01: operand = WIDTH'(c01_q);
      M_C02: operand = WIDTH'(c02_q);
      M_C11: operand = WIDTH'(c11_q);
      M_C12: operand = WIDTH'(c12_q);
      default: operand = WIDTH'(c22_q);
    endcase
  end

  assign multiplicand = stage_scaled_q ? operand << 6 : operand;

  always_comb begin
    case (stage_multiplier_q)
      X_64: multiplier = 32'd64;
      X_B1: multiplier = 32'(stage_b1_q);
      X_B2: multiplier = 32'(b2);
      X_W: multiplier = 32'd1 << stage_shift_q;
      X_S00: multiplier = 32'(s00_q);
      X_S01: multiplier = 32'(s01_q);
      X_S02: multiplier = 32'(s02_q);
      X_S11: multiplier = 32'(s11_q);
      X_S12: multiplier = 32'(s12_q);
      X_S22: multiplier = 32'(s22_q);
      X_T0: multiplier = 32'(t0_q);
      X_T1: multiplier = 32'(t1_q);
      default: multiplier = 32'(t2_q);
    endcase
  end

  // multiply-accumulate
  logic                 mac_busy;
  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [WIDTH-1:0]     result;
  logic [3:0]           result_dest;
  logic [5:0]           result_bin;

  cle_fit_mac #(
    .WIDTH    (WIDTH),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_mac (
    .clk         (gclk),
    .rst         (rst),
    .flush       (!active_q || begin_q),
    .issue_valid (stage_valid_q),
    .issue_load  (stage_load_q),
    .issue_first (stage_first_q),
    .issue_last  (stage_last_q),
    .issue_sub   (stage_sub_q),
    .issue_tag   ({stage_dest_q, stage_bin_q}),
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .busy        (mac_busy),
    .result_valid(result_valid),
    .result_tag  (result_tag),
    .result      (result)
  );

  assign result_dest = result_tag[9:6];
  assign result_bin = result_tag[5:0];
  assign pipe_busy = stage_valid_q || mac_busy;

  // sums and products by destination
  always_ff @(posedge gclk) begin
    if (result_valid) begin
      case (result_dest)
        D_PACK1: begin
          s00_q <= result[8:0];
          s01_q <= result[22:9];
          s02_q <= result[36:23];
          s11_q <= result[56:37];
        end
        D_PACK2: begin
          s12_q <= result[18:0];
          s22_q <= result[37:19];
          t0_q <= result[61:38];
        end
        D_T1: t1_q <= result[29:0];
        D_T2: t2_q <= result[29:0];
        D_C00: c00_q <= result[39:0];
        D_C01: c01_q <= result[39:0];
        D_C02: c02_q <= result[39:0];
        D_C11: c11_q <= result[39:0];
        D_C12: c12_q <= result[39:0];
        D_C22: c22_q <= result[39:0];
        D_DET: determinant_q <= result[35:0];
        D_N0: numerator_q[0] <= result;
        D_N1: numerator_q[1] <= result;
        D_N2: numerator_q[2] <= result;
        default: begin
        end
      endcase
    end
  end

  // residual and its weight
  logic               residual_valid_q;
  logic signed [17:0] residual_fit_q;
  logic signed [15:0] residual_y_q;
  logic [5:0]         residual_bin_q;
  logic               error_valid_q;
  logic signed [18:0] error_q;
  logic [5:0]         error_bin_q;
  logic [1:0]         error_shift;

  always_ff @(posedge gclk) begin
    if (rst || !active_q) begin
      residual_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      residual_valid_q <= result_valid && result_dest == D_RESIDUAL;
      error_valid_q <= residual_valid_q;
    end
  end

  // 64 fit stays below 2^23 in magnitude, so bits 23:6 of the sum are the fit
  always_ff @(posedge gclk) begin
    residual_fit_q <= result[23:6];
    residual_y_q <= losses[16*5'(result_bin - 6'd1) +: 16];
    residual_bin_q <= result_bin;
    error_q <= 19'(residual_y_q) - 19'(residual_fit_q);
    error_bin_q <= residual_bin_q;
  end

  always_comb begin
    if (error_q > -19'sd256 && error_q < 19'sd256) begin
      error_shift = 2'd3;
    end else if (error_q > -19'sd512 && error_q < 19'sd512) begin
      error_shift = 2'd2;
    end else if (error_q > -19'sd1024 && error_q < 19'sd1024) begin
      error_shift = 2'd1;
    end else begin
      error_shift = 2'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (begin_q) begin
      for (int f = 0; f < 32; f++) begin
        weight_shift_q[f] <= 2'd3;
      end
    end else if (error_valid_q) begin
      weight_shift_q[5'(error_bin_q - 6'd1)] <= error_shift;
    end
  end

  // divisions, coefficients written together at the end of an iteration
  logic [WIDTH-1:0] dividend;
  logic [15:0]      divide_quotient;
  logic [15:0]      quotient_0_q;
  logic [15:0]      quotient_1_q;

  always_comb begin
    case (divide_select_q)
      2'd0: dividend = numerator_q[0];
      2'd1: dividend = numerator_q[1];
      default: dividend = numerator_q[2];
    endcase
  end

  cle_fit_divide #(
    .WIDTH        (WIDTH),
    .DIVISOR_WIDTH(36)
  ) u_divide (
    .clk     (gclk),
    .rst     (rst),
    .flush   (!active_q || begin_q),
    .start   (divide_start_q),
    .dividend(dividend),
    .divisor (determinant_q),
    .done    (divide_done),
    .quotient(divide_quotient)
  );

  always_ff @(posedge gclk) begin
    if (active_q && !abort && phase_q == DIVIDE && divide_done) begin
      case (divide_select_q)
        2'd0: quotient_0_q <= divide_quotient;
        2'd1: quotient_1_q <= divide_quotient;
        default: coeff <= {divide_quotient, quotient_1_q, quotient_0_q};
      endcase
    end
  end

endmodule
