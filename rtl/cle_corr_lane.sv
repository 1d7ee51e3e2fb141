module cle_corr_lane #(
  parameter int LAG_ENGINES = 4
) (
  input  logic                      clk,
  input  logic [127:0]              binv,
  input  logic [8*LAG_ENGINES-1:0]  x,
  output logic [19*LAG_ENGINES-1:0] psum
);

  localparam int E = LAG_ENGINES;

  // a bin under a zero replica bit is subtracted as its complement plus one
  logic [17:0] term [E][8];
  logic [2:0]  zeros [E][2];
  logic [17:0] half [E][2];
  logic [17:0] half_q [E][2];

  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int h = 0; h < 2; h++) begin
        zeros[e][h] = '0;
        for (int m = 4*h; m < 4*h + 4; m++) begin
          term[e][m]  = 18'($signed(binv[16*m +: 16])) ^ {18{!x[8*e+m]}};
          zeros[e][h] = zeros[e][h] + 3'(!x[8*e+m]);
        end
        half[e][h] = term[e][4*h] + term[e][4*h+1] + term[e][4*h+2] + term[e][4*h+3] + 18'(zeros[e][h]);
      end
    end
  end

  // sums of four bins, then of eight
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      half_q[e][0] <= half[e][0];
      half_q[e][1] <= half[e][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      psum[19*e +: 19] <= 19'($signed(half_q[e][0])) + 19'($signed(half_q[e][1]));
    end
  end

endmodule
