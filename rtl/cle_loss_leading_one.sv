module cle_loss_leading_one (
  input  logic [47:0] value,
  output logic [5:0]  position,
  output logic        found
);

  // pairs of halves, the upper half winning
  logic [63:0] found_level [7];
  logic [5:0]  position_level [7][64];

  always_comb begin
    found_level[0] = {16'd0, value};
    for (int i = 0; i < 64; i++) begin
      position_level[0][i] = '0;
    end
    for (int l = 1; l < 7; l++) begin
      found_level[l] = '0;
      for (int i = 0; i < 64; i++) begin
        position_level[l][i] = '0;
      end
      for (int i = 0; i < (64 >> l); i++) begin
        found_level[l][i] = found_level[l-1][2*i+1] | found_level[l-1][2*i];
        if (found_level[l-1][2*i+1]) begin
          position_level[l][i] = position_level[l-1][2*i+1] | (6'd1 << (l - 1));
        end else begin
          position_level[l][i] = position_level[l-1][2*i];
        end
      end
    end
  end

  assign position = position_level[6][0];
  assign found = found_level[6][0];

endmodule
