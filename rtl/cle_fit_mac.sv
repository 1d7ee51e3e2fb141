module cle_fit_mac #(
  parameter int WIDTH = 66,
  parameter int TAG_WIDTH = 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 issue_valid,
  input  logic                 issue_load,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_sub,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  logic [WIDTH-1:0]     multiplicand,
  input  logic [31:0]          multiplier,
  output logic                 busy,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [WIDTH-1:0]     result
);

  localparam int CHUNK = WIDTH / 3;

  // stage flags
  logic                 valid_i_q;
  logic                 first_i_q;
  logic                 last_i_q;
  logic [TAG_WIDTH-1:0] tag_i_q;
  logic                 valid_p_q;
  logic                 first_p_q;
  logic                 last_p_q;
  logic [TAG_WIDTH-1:0] tag_p_q;
  logic                 last_a_q;
  logic [TAG_WIDTH-1:0] tag_a_q;
  logic [2:0]           step_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_i_q <= 1'b0;
      valid_p_q <= 1'b0;
      last_a_q <= 1'b0;
      step_q <= '0;
    end else begin
      valid_i_q <= issue_valid;
      valid_p_q <= valid_i_q;
      last_a_q <= valid_p_q && last_p_q;
      step_q <= {step_q[1:0], last_a_q};
    end
  end

  always_ff @(posedge clk) begin
    first_i_q <= issue_first;
    last_i_q <= issue_last;
    tag_i_q <= issue_tag;
    first_p_q <= first_i_q;
    last_p_q <= last_i_q;
    tag_p_q <= tag_i_q;
    tag_a_q <= tag_p_q;
    if (last_a_q) begin
      result_tag <= tag_a_q;
    end
  end

  assign busy = valid_i_q || valid_p_q || last_a_q || (|step_q);
  assign result_valid = step_q[2];

  // multiplier byte, lowest first
  logic [7:0]  digit;
  logic        digit_below;
  logic [23:0] multiplier_rest_q;
  logic        multiplier_below_q;

  assign digit = issue_load ? multiplier[7:0] : multiplier_rest_q[7:0];
  assign digit_below = issue_load ? 1'b0 : multiplier_below_q;

  // radix-4 booth digits, negated for a subtracted product
  logic [3:0] one;
  logic [3:0] two;
  logic [3:0] negative;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic high;
      logic middle;
      logic low;
      high = digit[2*j+1];
      middle = digit[2*j];
      low = (j == 0) ? digit_below : digit[2*j-1];
      one[j] = middle ^ low;
      two[j] = (high && !middle && !low) || (!high && middle && low);
      negative[j] = (one[j] || two[j]) && ((high && !(middle && low)) ^ issue_sub);
    end
  end

  // issue stage
  logic [WIDTH-1:0] multiplicand_q;
  logic [3:0]       one_q;
  logic [3:0]       two_q;
  logic [3:0]       negative_q;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      multiplicand_q <= issue_load ? multiplicand : multiplicand_q << 8;
      multiplier_rest_q <= issue_load ? multiplier[31:8] : {{8{multiplier_rest_q[23]}}, multiplier_rest_q[23:8]};
      multiplier_below_q <= digit[7];
      one_q <= one;
      two_q <= two;
      negative_q <= negative;
    end
  end

  // partial products, each correction bit in a free low bit of the next row
  logic [WIDTH-1:0] pick [4];
  logic [WIDTH-1:0] row [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pick[j] = ({WIDTH{one_q[j]}} & multiplicand_q) | ({WIDTH{two_q[j]}} & (multiplicand_q << 1));
      row[j] = ({WIDTH{negative_q[j]}} ^ pick[j]) << (2 * j);
    end
    row[1][0] = negative_q[0];
    row[2][2] = negative_q[1];
    row[3][4] = negative_q[2];
  end

  // product stage, four rows to two
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;
  logic [WIDTH-1:0] sum_2;
  logic [WIDTH-1:0] carry_2;
  logic [WIDTH-1:0] product_sum_q;
  logic [WIDTH-1:0] product_carry_q;
  logic             product_extra_q;

  assign sum_1 = row[0] ^ row[1] ^ row[2];
  assign carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ row[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

  always_ff @(posedge clk) begin
    product_sum_q <= sum_2;
    product_carry_q <= carry_2;
    product_extra_q <= negative_q[3];
  end

  // carry-save accumulator, with the last row's correction at bit 6
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;
  logic [WIDTH-1:0] extra;
  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;
  logic [WIDTH-1:0] accumulator_sum_q;
  logic [WIDTH-1:0] accumulator_carry_q;

  assign base_sum = first_p_q ? '0 : accumulator_sum_q;
  assign base_carry = first_p_q ? '0 : accumulator_carry_q;
  assign extra = WIDTH'(product_extra_q) << 6;
  assign sum_a = base_sum ^ base_carry ^ product_sum_q;
  assign carry_a = ((base_sum & base_carry) | (base_sum & product_sum_q) | (base_carry & product_sum_q)) << 1;
  assign sum_b = sum_a ^ carry_a ^ product_carry_q;
  assign carry_b = ((sum_a & carry_a) | (sum_a & product_carry_q) | (carry_a & product_carry_q)) << 1;
  assign sum_c = sum_b ^ carry_b ^ extra;
  assign carry_c = ((sum_b & carry_b) | (sum_b & extra) | (carry_b & extra)) << 1;

  always_ff @(posedge clk) begin
    if (valid_p_q) begin
      accumulator_sum_q <= sum_c;
      accumulator_carry_q <= carry_c;
    end
  end

  // resolve in three chunks, one carry hop per cycle
  logic [WIDTH-1:0] add_a;
  logic [WIDTH-1:0] add_b;
  logic [WIDTH-1:0] chunk_sum;
  logic [1:0]       chunk_carry;
  logic [1:0]       chunk_carry_q;

  assign add_a = last_a_q ? accumulator_sum_q : result;
  assign add_b = last_a_q ? accumulator_carry_q : '0;

  logic [2:0]       carry_in;

  assign carry_in = last_a_q ? 3'd0 : {chunk_carry_q, 1'b0};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {chunk_carry[k], chunk_sum[CHUNK*k +: CHUNK]} = {1'b0, add_a[CHUNK*k +: CHUNK]} + {1'b0, add_b[CHUNK*k +: CHUNK]}
                                                    + (CHUNK+1)'(carry_in[k]);
    end
    chunk_sum[WIDTH-1:2*CHUNK] = add_a[WIDTH-1:2*CHUNK] + add_b[WIDTH-1:2*CHUNK] + CHUNK'(carry_in[2]);
  end

  always_ff @(posedge clk) begin
    if (last_a_q || step_q[0] || step_q[1]) begin
      result <= chunk_sum;
      chunk_carry_q <= chunk_carry[1:0];
    end
  end

  // a new sum must not land while the previous one still resolves. The check judges only
  // after the unit's first reset: before it, the registers hold the simulation's start state.
`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(last_a_q && (step_q[0] || step_q[1])));
    end
  end
`endif

endmodule
