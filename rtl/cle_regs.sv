module cle_regs (
  input  logic        clk,
  input  logic        rst,

  // ring node
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  // core domain
  input  logic        core_ready,
  output logic        settings_request,
  output logic [43:0] settings_transfer,
  input  logic        settings_ack,
  input  logic        settings_pending,
  output logic        fetch_request,
  output logic [7:0]  fetch_index,
  input  logic        fetch_ack,
  input  logic [15:0] fetch_word
);

  localparam logic [15:0] ID = 16'hCE01;

  logic        ready_sync;
  logic        settings_ack_sync;
  logic        settings_pending_sync;
  logic        fetch_ack_sync;

  logic [9:0]  lock_thresh;
  logic [9:0]  lol_thresh;
  logic [15:0] lock_timeout;
  logic [7:0]  avg_periods;
  logic [9:0]  lock_thresh_next;
  logic [9:0]  lol_thresh_next;
  logic [15:0] lock_timeout_next;
  logic [7:0]  avg_periods_next;
  logic        settings_dirty;
  logic        settings_write;
  logic        settings_issue;
  logic        settings_status;

  logic [7:0]  result_index;
  logic [15:0] result_data;
  logic        result_status;
  logic        fetch_open;
  logic        fetch_wanted;
  logic        fetch_idle;
  logic        index_write;

  cle_sync u_ready_sync (
    .clk(clk),
    .d  (core_ready),
    .q  (ready_sync)
  );

  cle_sync u_settings_ack_sync (
    .clk(clk),
    .d  (settings_ack),
    .q  (settings_ack_sync)
  );

  cle_sync u_settings_pending_sync (
    .clk(clk),
    .d  (settings_pending),
    .q  (settings_pending_sync)
  );

  cle_sync u_fetch_ack_sync (
    .clk(clk),
    .d  (fetch_ack),
    .q  (fetch_ack_sync)
  );

  // requests and acknowledges are levels that return to zero, so that a reset of
  // either domain leaves the handshake idle and no word of a dropped fetch lands

  // settings
  always_comb begin
    lock_thresh_next = lock_thresh;
    lol_thresh_next = lol_thresh;
    lock_timeout_next = lock_timeout;
    avg_periods_next = avg_periods;
    if (reg_write) begin
      case (reg_address)
        8'h01: lock_thresh_next = reg_write_data[9:0];
        8'h02: lol_thresh_next = reg_write_data[9:0];
        8'h03: lock_timeout_next = reg_write_data;
        8'h04: avg_periods_next = reg_write_data[7:0];
        default: begin
        end
      endcase
    end
  end

  assign settings_write = reg_write & (reg_address >= 8'h01) & (reg_address <= 8'h04);
  assign settings_issue = (settings_dirty | settings_write) & ~settings_request & ~settings_ack_sync & ready_sync;
  // pending rises with the acknowledge and the request falls an edge after that is seen,
  // so the status stays 1 while the core holds a copy for the next estimate
  assign settings_status = settings_dirty | settings_request | settings_pending_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_thresh <= 10'd96;
      lol_thresh <= 10'd192;
      lock_timeout <= 16'd4096;
      avg_periods <= 8'd255;
      settings_dirty <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      lock_thresh <= lock_thresh_next;
      lol_thresh <= lol_thresh_next;
      lock_timeout <= lock_timeout_next;
      avg_periods <= avg_periods_next;
      if (settings_issue) begin
        settings_request <= 1'b1;
        settings_dirty <= 1'b0;
      end else begin
        if (settings_request && settings_ack_sync) begin
          settings_request <= 1'b0;
        end
        if (settings_write || !ready_sync) begin
          settings_dirty <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settings_issue) begin
      settings_transfer <= {avg_periods_next, lock_timeout_next, lol_thresh_next, lock_thresh_next};
    end
  end

  // result fetch, newest index wins
  assign index_write = reg_write & (reg_address == 8'h10);
  assign fetch_idle = ~fetch_request & ~fetch_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_index <= 8'd0;
      result_data <= 16'd0;
      result_status <= 1'b0;
      fetch_request <= 1'b0;
      fetch_open <= 1'b0;
      fetch_wanted <= 1'b0;
    end else if (index_write) begin
      result_index <= reg_write_data[7:0];
      result_status <= 1'b0;
      if (fetch_idle) begin
        fetch_request <= 1'b1;
        fetch_open <= 1'b1;
        fetch_wanted <= 1'b0;
      end else begin
        fetch_open <= 1'b0;
        fetch_wanted <= 1'b1;
      end
      if (fetch_request && fetch_ack_sync) begin
        fetch_request <= 1'b0;
      end
    end else if (fetch_request && fetch_ack_sync) begin
      fetch_request <= 1'b0;
      fetch_open <= 1'b0;
      if (fetch_open) begin
        result_data <= fetch_word;
        result_status <= 1'b1;
      end
    end else if (fetch_wanted && fetch_idle) begin
      fetch_request <= 1'b1;
      fetch_open <= 1'b1;
      fetch_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (index_write && fetch_idle) begin
      fetch_index <= reg_write_data[7:0];
    end else if (!index_write && fetch_wanted && fetch_idle) begin
      fetch_index <= result_index;
    end
  end

  // read data
  always_comb begin
    case (reg_address)
      8'h00: reg_read_data = ID;
      8'h01: reg_read_data = {6'd0, lock_thresh};
      8'h02: reg_read_data = {6'd0, lol_thresh};
      8'h03: reg_read_data = lock_timeout;
      8'h04: reg_read_data = {8'd0, avg_periods};
      8'h08: reg_read_data = {15'd0, settings_status};
      8'h10: reg_read_data = {8'd0, result_index};
      8'h11: reg_read_data = result_data;
      8'h12: reg_read_data = {15'd0, result_status};
      default: reg_read_data = 16'd0;
    endcase
  end

endmodule
