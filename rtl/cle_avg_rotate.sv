module cle_avg_rotate (
  input  logic         clk,
  input  logic [335:0] cap_data,
  input  logic         cap_valid,
  input  logic         rc_avg,
  input  logic [5:0]   rc_c,
  input  logic         rc_r169,
  input  logic         rc_r170,
  input  logic         rc_first,
  output logic [335:0] rot_data,
  output logic [47:0]  rot_join,
  output logic [30:0]  rot_wen,
  output logic         rot_hsel,
  output logic         rot_upd,
  output logic         rot_first
);

  // invalid words rotate as zero samples
  logic [6:0] stage [7][48];

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      stage[0][i] = cap_valid ? cap_data[7*i +: 7] : 7'd0;
    end
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < 48; k++) begin
        stage[b+1][k] = rc_c[b] ? stage[b][(k + 48 - (1 << b)) % 48] : stage[b][k];
      end
    end
  end

  // column controls
  logic [47:0] join_col;
  logic [30:0] wrap_col;

  always_comb begin
    for (int k = 0; k < 48; k++) begin
      join_col[k] = (6'(k) < rc_c);
    end
    for (int k = 0; k < 31; k++) begin
      wrap_col[k] = (rc_r169 && (6'(k) < rc_c)) || (rc_r170 && (6'(k) >= rc_c));
    end
  end

  // the second output is a fixed 17-column shift of this one, taken in the band
  always_ff @(posedge clk) begin
    for (int k = 0; k < 48; k++) begin
      rot_data[7*k +: 7] <= stage[6][k];
    end
    rot_join  <= join_col;
    rot_wen   <= wrap_col;
    rot_hsel  <= rc_r170 || (rc_r169 && rc_c >= 6'd32);
    rot_upd   <= rc_avg;
    rot_first <= rc_first;
  end

endmodule
