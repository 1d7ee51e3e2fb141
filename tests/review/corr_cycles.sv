module corr_cycles;

  longint edges = 0;
  longint start = -1;

  // core edges from the edge that samples corr_go to the one that samples corr_done
  always @(posedge gabbro_cle_tb.dut.clk_core) begin
    edges++;
    if (gabbro_cle_tb.dut.u_front.corr_go && start < 0) begin
      start = edges;
    end
    if (gabbro_cle_tb.dut.u_front.corr_done && start >= 0) begin
      $display("correlation: %0d core cycles, %0d lag engines", edges - start, gabbro_cle_tb.dut.LAG_ENGINES);
      start = -1;
    end
  end

endmodule
