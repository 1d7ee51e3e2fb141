module core_model (
  input  logic clk_core,
  input  logic rst_n,
  input  logic mux_started,
  input  logic switch_pending,
  output logic core_reset,
  output logic core_quiet
);

  logic       pending;
  logic [2:0] answer_count;

  cle_reset_sync u_reset_sync (
    .clk   (clk_core),
    .arst_n(rst_n),
    .ready (mux_started),
    .rst   (core_reset)
  );

  cle_sync u_pending_sync (
    .clk(clk_core),
    .d  (switch_pending),
    .q  (pending)
  );

  // answers a switch request one to six core cycles after it is seen
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_quiet   <= 1'b1;
      answer_count <= 3'($urandom_range(0, 5));
    end else if (!pending) begin
      core_quiet   <= 1'b0;
      answer_count <= 3'($urandom_range(0, 5));
    end else if (answer_count == 3'd0) begin
      core_quiet <= 1'b1;
    end else begin
      answer_count <= answer_count - 3'd1;
    end
  end

endmodule
