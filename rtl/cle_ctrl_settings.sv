module cle_ctrl_settings (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        train_busy,
  input  logic        settings_request,
  input  logic [43:0] settings_transfer,
  output logic        settings_ack,
  output logic        settings_pending,
  output logic [9:0]  lock_thresh,
  output logic [9:0]  lol_thresh,
  output logic [15:0] lock_timeout,
  output logic [7:0]  avg_periods_m1
);

  logic        request_sync;
  logic        take;
  logic [43:0] staged;

  cle_sync u_request_sync (
    .clk(clk),
    .d  (settings_request),
    .q  (request_sync)
  );

  // the transfer bus is held by the ring side until it sees the acknowledge
  assign take = request_sync & ~settings_ack & ~hold;

  // a copy taken while train_busy is 1 waits here, so that the ring can send the next one
  // and the last lands at the first edge with train_busy at 0, as a start at that edge sees it
  always_ff @(posedge clk) begin
    if (take) begin
      staged <= settings_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_ack <= 1'b0;
      settings_pending <= 1'b0;
      lock_thresh <= 10'd96;
      lol_thresh <= 10'd192;
      lock_timeout <= 16'd4096;
      avg_periods_m1 <= 8'd255;
    end else begin
      if (take) begin
        settings_ack <= 1'b1;
      end else if (!request_sync) begin
        settings_ack <= 1'b0;
      end

      if (take && !train_busy) begin
        settings_pending <= 1'b0;
        lock_thresh <= settings_transfer[9:0];
        lol_thresh <= settings_transfer[19:10];
        lock_timeout <= settings_transfer[35:20];
        avg_periods_m1 <= settings_transfer[43:36];
      end else if (take) begin
        settings_pending <= 1'b1;
      end else if (settings_pending && !train_busy) begin
        settings_pending <= 1'b0;
        lock_thresh <= staged[9:0];
        lol_thresh <= staged[19:10];
        lock_timeout <= staged[35:20];
        avg_periods_m1 <= staged[43:36];
      end
    end
  end

endmodule
