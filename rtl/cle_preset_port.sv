module cle_preset_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        preset_load,
  input  logic        preset_withdraw,
  input  logic [63:0] preset_word,
  input  logic        preset_ready,
  output logic        preset_valid,
  output logic [63:0] preset_data,
  output logic        preset_transfer
);

  assign preset_transfer = preset_valid & preset_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      preset_valid <= 1'b0;
    end else if (preset_load) begin
      preset_valid <= 1'b1;
    end else if (preset_transfer | preset_withdraw) begin
      preset_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (preset_load) begin
      preset_data <= preset_word;
    end
  end

endmodule
