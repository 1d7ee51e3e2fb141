module cle_train_port (
  input  logic       clk,
  input  logic       rst,
  input  logic       train_start,
  input  logic       switch_active,
  input  logic       end_done,
  input  logic       end_error,
  input  logic [2:0] end_code,
  output logic       start,
  output logic       train_busy,
  output logic       train_done,
  output logic       train_error,
  output logic [2:0] error_code,
  output logic [7:0] estimate_count
);

  assign start = train_start & ~train_busy & ~switch_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_busy <= 1'b0;
      train_done <= 1'b0;
      train_error <= 1'b0;
      error_code <= 3'd0;
      estimate_count <= 8'd0;
    end else if (start) begin
      train_busy <= 1'b1;
      train_done <= 1'b0;
      train_error <= 1'b0;
      error_code <= 3'd0;
    end else if (end_done) begin
      train_busy <= 1'b0;
      train_done <= 1'b1;
      estimate_count <= estimate_count + 8'd1;
    end else if (end_error) begin
      train_busy <= 1'b0;
      train_error <= 1'b1;
      error_code <= end_code;
      estimate_count <= estimate_count + 8'd1;
    end
  end

endmodule
