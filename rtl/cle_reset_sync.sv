module cle_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic ready,
  output logic rst
);

  // asserted at once by arst_n, released on clk once ready has been seen
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], ready};
    end
  end

  assign rst = ~stage[STAGES-1];

endmodule
