module cle_corr_accum #(
  parameter int LAG_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stop,
  input  logic [6*19*LAG_ENGINES-1:0] psum,
  input  logic                        i6_valid,
  input  logic                        i6_first,
  input  logic                        i7_valid,
  input  logic                        i8_valid,
  input  logic                        i8_last,
  input  logic [5:0]                  i8_pass,
  output logic                        corr_done,
  output logic [2079:0]               corr_result
);

  localparam int E      = LAG_ENGINES;
  localparam int PASSES = (65 + E - 1) / E;

  logic [21:0] final_sum [E];
  logic [31:0] acc [E];
  logic        acc_first [E];

  // final adders
  always_ff @(posedge clk) begin
    if (i6_valid) begin
      for (int e = 0; e < E; e++) begin
        final_sum[e] <= 22'($signed(psum[19*(0*E+e) +: 19])) + 22'($signed(psum[19*(1*E+e) +: 19]))
                      + 22'($signed(psum[19*(2*E+e) +: 19])) + 22'($signed(psum[19*(3*E+e) +: 19]))
                      + 22'($signed(psum[19*(4*E+e) +: 19])) + 22'($signed(psum[19*(5*E+e) +: 19]));
      end
    end
  end

  // accumulators, each with its own copy of the first-row flag
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      acc_first[e] <= i6_first;
    end
    if (i7_valid) begin
      for (int e = 0; e < E; e++) begin
        acc[e] <= (acc_first[e] ? 32'd0 : acc[e]) + 32'($signed(final_sum[e]));
      end
    end
  end

  // r_i from engine i mod E after pass i div E
  always_ff @(posedge clk) begin
    for (int i = 0; i < 65; i++) begin
      if (i8_valid && i8_last && i8_pass == 6'(i / E)) begin
        corr_result[32*i +: 32] <= acc[i % E];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= i8_valid && i8_last && (i8_pass == 6'(PASSES - 1));
    end
  end

endmodule
