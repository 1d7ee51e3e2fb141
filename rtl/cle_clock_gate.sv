module cle_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  // the enable register sits beside the gate and drives it directly
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable | force_on;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable_q),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
