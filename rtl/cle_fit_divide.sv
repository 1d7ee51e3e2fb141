module cle_fit_divide #(
  parameter int WIDTH = 66,
  parameter int DIVISOR_WIDTH = 36
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic                     done,
  output logic [15:0]              quotient
);

  localparam int CHUNK = WIDTH / 3;
  localparam int LOW_WIDTH = (DIVISOR_WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = DIVISOR_WIDTH + 1 - LOW_WIDTH;

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    PREPARE,
    LOW,
    HIGH,
    SIGN
  } state_t;

  state_t     state_q;
  logic [1:0] chunk_q;
  logic [3:0] step_q;
  logic       last_step;
  logic       greater_equal;
  logic       saturate_q;

  assign last_step = step_q == 4'd15;

  // sequence
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          if (chunk_q == 2'd2) begin
            state_q <= PREPARE;
          end
        end
        PREPARE: begin
          state_q <= LOW;
        end
        LOW: begin
          state_q <= HIGH;
        end
        HIGH: begin
          if (last_step || (step_q == 4'd0 && (greater_equal || saturate_q))) begin
            state_q <= SIGN;
          end else begin
            state_q <= LOW;
          end
        end
        default: begin
          state_q <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || state_q == IDLE) begin
      chunk_q <= '0;
      step_q <= '0;
    end else begin
      if (state_q == MAGNITUDE) begin
        chunk_q <= chunk_q + 2'd1;
      end
      if (state_q == HIGH) begin
        step_q <= step_q + 4'd1;
      end
    end
  end

  // magnitude, one chunk per cycle, rotated through the low end
  logic [WIDTH-1:0] magnitude_q;
  logic             negative_q;
  logic             magnitude_carry_q;
  logic [CHUNK:0]   magnitude_chunk;

  assign magnitude_chunk = {1'b0, magnitude_q[CHUNK-1:0] ^ {CHUNK{negative_q}}} + (CHUNK+1)'(magnitude_carry_q);

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      magnitude_q <= dividend;
      negative_q <= dividend[WIDTH-1];
      magnitude_carry_q <= dividend[WIDTH-1];
    end else if (state_q == MAGNITUDE) begin
      magnitude_q <= {magnitude_chunk[CHUNK-1:0], magnitude_q[WIDTH-1:CHUNK]};
      magnitude_carry_q <= magnitude_chunk[CHUNK];
    end
  end

  // restoring steps, the first only tests for a quotient of 2^15 or more
  logic [DIVISOR_WIDTH:0]  remainder_q;
  logic [14:0]             dividend_low_q;
  logic [14:0]             quotient_q;
  logic [LOW_WIDTH:0]      low_difference;
  logic [LOW_WIDTH-1:0]    low_difference_q;
  logic                    low_borrow_q;
  logic [HIGH_WIDTH:0]     high_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DIVISOR_WIDTH:0]  remainder_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_difference = {1'b0, remainder_q[LOW_WIDTH-1:0]} - {1'b0, divisor[LOW_WIDTH-1:0]};
  assign high_difference = {1'b0, remainder_q[DIVISOR_WIDTH:LOW_WIDTH]}
                         - {2'b0, divisor[DIVISOR_WIDTH-1:LOW_WIDTH]}
                         - (HIGH_WIDTH+1)'(low_borrow_q);
  assign greater_equal = !high_difference[HIGH_WIDTH];
  assign remainder_next = greater_equal ? {high_difference[HIGH_WIDTH-1:0], low_difference_q} : remainder_q;

  always_ff @(posedge clk) begin
    case (state_q)
      PREPARE: begin
        remainder_q <= {1'b0, magnitude_q[DIVISOR_WIDTH+14:15]};
        dividend_low_q <= magnitude_q[14:0];
        saturate_q <= |magnitude_q[WIDTH-1:DIVISOR_WIDTH+15];
      end
      LOW: begin
        low_difference_q <= low_difference[LOW_WIDTH-1:0];
        low_borrow_q <= low_difference[LOW_WIDTH];
      end
      HIGH: begin
        remainder_q <= {remainder_next[DIVISOR_WIDTH-1:0], dividend_low_q[14]};
        dividend_low_q <= dividend_low_q << 1;
        if (step_q == 4'd0) begin
          saturate_q <= saturate_q || greater_equal;
        end else begin
          quotient_q <= {quotient_q[13:0], greater_equal};
        end
      end
      default: begin
      end
    endcase
  end

  // sign and clamp
  always_ff @(posedge clk) begin
    if (state_q == SIGN) begin
      if (saturate_q) begin
        quotient <= negative_q ? 16'h8000 : 16'h7fff;
      end else begin
        quotient <= negative_q ? -{1'b0, quotient_q} : {1'b0, quotient_q};
      end
    end
  end

endmodule
