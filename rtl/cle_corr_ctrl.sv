module cle_corr_ctrl #(
  parameter int LAG_ENGINES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       stop,
  input  logic       corr_go,
  output logic       corr_req_valid,
  output logic [7:0] corr_req_row,
  output logic       i1_valid,
  output logic       i1_first,
  output logic [5:0] i1_pass,
  output logic       i6_valid,
  output logic       i6_first,
  output logic       i7_valid,
  output logic       i8_valid,
  output logic       i8_last,
  output logic [5:0] i8_pass,
  output logic       corr_busy
);

  localparam int E      = LAG_ENGINES;
  localparam int PASSES = (65 + E - 1) / E;

  // next row to issue
  logic       active;
  logic [7:0] row;
  logic [5:0] pass;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      active <= 1'b0;
    end else if (corr_go) begin
      active <= 1'b1;
      row    <= '0;
      pass   <= '0;
    end else if (active) begin
      if (row == 8'd170) begin
        row  <= '0;
        pass <= pass + 6'd1;
        if (pass == 6'(PASSES - 1)) begin
          active <= 1'b0;
        end
      end else begin
        row <= row + 8'd1;
      end
    end
  end

  assign corr_req_valid = active;
  assign corr_req_row   = row;

  // issued rows down the pipeline
  logic       stage_valid [9];
  logic       stage_first [9];
  logic       stage_last [9];
  logic [5:0] stage_pass [9];

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      for (int k = 0; k < 9; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= active;
      for (int k = 1; k < 9; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
    stage_first[0] <= (row == 8'd0);
    stage_last[0]  <= (row == 8'd170);
    stage_pass[0]  <= pass;
    for (int k = 1; k < 9; k++) begin
      stage_first[k] <= stage_first[k-1];
      stage_last[k]  <= stage_last[k-1];
      stage_pass[k]  <= stage_pass[k-1];
    end
  end

  assign i1_valid = stage_valid[1];
  assign i1_first = stage_first[1];
  assign i1_pass  = stage_pass[1];
  assign i6_valid = stage_valid[6];
  assign i6_first = stage_first[6];
  assign i7_valid = stage_valid[7];
  assign i8_valid = stage_valid[8];
  assign i8_last  = stage_last[8];
  assign i8_pass  = stage_pass[8];

  always_comb begin
    corr_busy = active;
    for (int k = 0; k < 9; k++) begin
      corr_busy = corr_busy | stage_valid[k];
    end
  end

endmodule
