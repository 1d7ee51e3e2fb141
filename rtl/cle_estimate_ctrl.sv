module cle_estimate_ctrl (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // clock mux
  input  logic          switch_pending,
  input  logic          rate_hi,
  output logic          core_quiet,

  // training and preset ports
  input  logic          start,
  input  logic          train_busy,
  input  logic          train_done,
  input  logic          train_error,
  input  logic [2:0]    error_code,
  input  logic [7:0]    estimate_count,
  input  logic          preset_transfer,
  output logic          switch_active,
  output logic          end_done,
  output logic          end_error,
  output logic [2:0]    end_code,
  output logic          preset_load,
  output logic          preset_withdraw,

  // front and back
  output logic          front_start,
  output logic          abort,
  output logic          est_rate_hi,
  output logic [9:0]    lock_thresh,
  output logic [9:0]    lol_thresh,
  output logic [15:0]   lock_timeout,
  output logic [7:0]    avg_periods_m1,
  input  logic          locked,
  input  logic          lock_timeout_err,
  input  logic          lock_lost_err,
  input  logic          corr_done,
  input  logic          back_done,
  input  logic          no_cursor_err,
  input  logic [2079:0] corr_result,
  input  logic [527:0]  loss_table,
  input  logic [47:0]   fit_coeff,
  input  logic [15:0]   main_cursor,
  input  logic [63:0]   preset_word,

  // ring domain
  output logic          core_ready,
  input  logic          settings_request,
  input  logic [43:0]   settings_transfer,
  output logic          settings_ack,
  output logic          settings_pending,
  input  logic          fetch_request,
  input  logic [7:0]    fetch_index,
  output logic          fetch_ack,
  output logic [15:0]   fetch_word
);

  logic        switch_sync;
  logic        rate_sync;
  logic        rate_core;
  logic        answering;
  logic        switch_answer;
  logic        hold;
  logic        running;
  logic        back_phase;
  logic        front_error;
  logic        back_error;
  logic [15:0] status_word;

  cle_sync u_switch_sync (
    .clk(clk),
    .d  (switch_pending),
    .q  (switch_sync)
  );

  cle_sync u_rate_sync (
    .clk(clk),
    .d  (rate_hi),
    .q  (rate_sync)
  );

  // rate switch answer
  assign switch_active = switch_sync;
  assign switch_answer = switch_sync & ~answering & ~core_quiet;

  // crossings wait while the clock may stop, so that no synchronizer output is stale
  assign hold = switch_sync | core_quiet;

  // end of an estimate
  assign front_error = running & ~back_phase & (lock_timeout_err | lock_lost_err);
  assign back_error = running & back_phase & no_cursor_err;
  assign preset_load = running & back_phase & back_done & ~switch_answer;
  assign preset_withdraw = switch_answer;
  assign end_done = preset_transfer;

  always_comb begin
    if (switch_answer) begin
      end_error = train_busy & ~preset_transfer;
      end_code = 3'd3;
    end else begin
      end_error = front_error | back_error;
      if (front_error && lock_timeout_err) begin
        end_code = 3'd1;
      end else if (front_error) begin
        end_code = 3'd2;
      end else begin
        end_code = 3'd4;
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      core_quiet <= 1'b1;
      core_ready <= 1'b0;
      answering <= 1'b0;
      running <= 1'b0;
      back_phase <= 1'b0;
      front_start <= 1'b0;
      abort <= 1'b0;
      est_rate_hi <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      answering <= switch_answer;
      front_start <= start;
      abort <= switch_answer & running;

      if (answering) begin
        core_quiet <= 1'b1;
      end else if (!switch_sync) begin
        core_quiet <= 1'b0;
      end

      if (start) begin
        est_rate_hi <= rate_core;
      end

      if (start) begin
        running <= 1'b1;
        back_phase <= 1'b0;
      end else if (switch_answer || front_error || back_error || preset_load) begin
        running <= 1'b0;
      end else if (running && corr_done) begin
        back_phase <= 1'b1;
      end
    end
  end

  // the running rate only moves while the clock is stopped or in reset
  always_ff @(posedge clk) begin
    if (rst || core_quiet) begin
      rate_core <= rate_sync;
    end
  end

  assign status_word = {estimate_count, rate_core, error_code, locked, train_error, train_done, train_busy};

  // the copy waits only for the switch, as train_start does, so that a start at the
  // last quiet edge takes the waiting copy; its request is fresh once switch_sync is 0
  cle_ctrl_settings u_settings (
    .clk              (clk),
    .rst              (rst),
    .hold             (switch_sync),
    .train_busy       (train_busy),
    .settings_request (settings_request),
    .settings_transfer(settings_transfer),
    .settings_ack     (settings_ack),
    .settings_pending (settings_pending),
    .lock_thresh      (lock_thresh),
    .lol_thresh       (lol_thresh),
    .lock_timeout     (lock_timeout),
    .avg_periods_m1   (avg_periods_m1)
  );

  cle_ctrl_results u_results (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .hold         (hold),
    .fetch_request(fetch_request),
    .fetch_index  (fetch_index),
    .status_word  (status_word),
    .preset_word  (preset_word),
    .fit_coeff    (fit_coeff),
    .main_cursor  (main_cursor),
    .loss_table   (loss_table),
    .corr_result  (corr_result),
    .fetch_ack    (fetch_ack),
    .fetch_word   (fetch_word)
  );

endmodule
