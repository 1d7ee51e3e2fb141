module cle_avg_pipe #(
  parameter int W          = 1,
  parameter int RESET_BITS = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // the low RESET_BITS bits are controls and clear in reset
  always_ff @(posedge clk) begin
    q <= d;
    if (rst) begin
      q[RESET_BITS-1:0] <= '0;
    end
  end

endmodule
