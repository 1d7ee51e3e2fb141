module cle_capture (
  input  logic         clk,
  input  logic [335:0] adc_data,
  input  logic         adc_valid,
  output logic [335:0] cap_data,
  output logic         cap_valid,
  output logic [47:0]  cap_bits
);

  logic [335:0] stage1_data;
  logic         stage1_valid;

  // both stages run every edge, valid or not
  always_ff @(posedge clk) begin
    stage1_data  <= adc_data;
    stage1_valid <= adc_valid;
    cap_data     <= stage1_data;
    cap_valid    <= stage1_valid;
  end

  // slicing
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      cap_bits[i] = ~cap_data[7*i+6];
    end
  end

endmodule
