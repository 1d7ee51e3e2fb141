module gabbro_cle #(
  parameter int LAG_ENGINES = 2
) (
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  logic         clk_scan,
  input  logic         clk_ring,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [335:0] adc_data,
  input  logic         adc_valid,
  input  logic         train_rate_hi,
  input  logic         train_start,
  output logic         train_busy,
  output logic         train_done,
  output logic         train_error,
  output logic [63:0]  preset_data,
  output logic         preset_valid,
  input  logic         preset_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic          clk_core;
  logic          mux_started;
  logic          switch_pending;
  logic          rate_hi;
  logic          core_quiet;
  logic          rst;
  logic          ring_rst;

  // front and back
  logic          front_start;
  logic          abort;
  logic          est_rate_hi;
  logic [9:0]    lock_thresh;
  logic [9:0]    lol_thresh;
  logic [15:0]   lock_timeout;
  logic [7:0]    avg_periods_m1;
  logic          locked;
  logic          lock_timeout_err;
  logic          lock_lost_err;
  logic          corr_done;
  logic [2079:0] corr_result;
  logic          back_done;
  logic          no_cursor_err;
  logic [63:0]   preset_word;
  logic [527:0]  loss_table;
  logic [47:0]   fit_coeff;
  logic [15:0]   main_cursor;

  // control and ports
  logic          start;
  logic          switch_active;
  logic          end_done;
  logic          end_error;
  logic [2:0]    end_code;
  logic [2:0]    error_code;
  logic [7:0]    estimate_count;
  logic          preset_load;
  logic          preset_withdraw;
  logic          preset_transfer;

  // ring crossings
  logic          core_ready;
  logic          settings_request;
  logic [43:0]   settings_transfer;
  logic          settings_ack;
  logic          settings_pending;
  logic          fetch_request;
  logic [7:0]    fetch_index;
  logic          fetch_ack;
  logic [15:0]   fetch_word;
  logic [7:0]    reg_address;
  logic          reg_write;
  logic [15:0]   reg_write_data;
  logic [15:0]   reg_read_data;

  // scan chains are stitched after synthesis
  logic          unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 16'd0;

  cle_clock_mux u_clock_mux (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .rate_hi_async (train_rate_hi),
    .core_quiet    (core_quiet),
    .clk_core      (clk_core),
    .mux_started   (mux_started),
    .switch_pending(switch_pending),
    .rate_hi       (rate_hi)
  );

  cle_reset_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk   (clk_core),
    .arst_n(rst_n),
    .ready (mux_started),
    .rst   (rst)
  );

  cle_reset_sync #(
    .STAGES(2)
  ) u_ring_reset (
    .clk   (clk_ring),
    .arst_n(ring_rst_n),
    .ready (1'b1),
    .rst   (ring_rst)
  );

  cle_front #(
    .LAG_ENGINES(LAG_ENGINES)
  ) u_front (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .front_start     (front_start),
    .abort           (abort),
    .lock_thresh     (lock_thresh),
    .lol_thresh      (lol_thresh),
    .lock_timeout    (lock_timeout),
    .avg_periods_m1  (avg_periods_m1),
    .locked          (locked),
    .lock_timeout_err(lock_timeout_err),
    .lock_lost_err   (lock_lost_err),
    .corr_done       (corr_done),
    .corr_result     (corr_result)
  );

  cle_back u_back (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (corr_done),
    .abort        (abort),
    .est_rate_hi  (est_rate_hi),
    .corr_result  (corr_result),
    .back_done    (back_done),
    .no_cursor_err(no_cursor_err),
    .preset_word  (preset_word),
    .loss_table   (loss_table),
    .fit_coeff    (fit_coeff),
    .main_cursor  (main_cursor)
  );

  cle_estimate_ctrl u_estimate_ctrl (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .switch_pending   (switch_pending),
    .rate_hi          (rate_hi),
    .core_quiet       (core_quiet),
    .start            (start),
    .train_busy       (train_busy),
    .train_done       (train_done),
    .train_error      (train_error),
    .error_code       (error_code),
    .estimate_count   (estimate_count),
    .preset_transfer  (preset_transfer),
    .switch_active    (switch_active),
    .end_done         (end_done),
    .end_error        (end_error),
    .end_code         (end_code),
    .preset_load      (preset_load),
    .preset_withdraw  (preset_withdraw),
    .front_start      (front_start),
    .abort            (abort),
    .est_rate_hi      (est_rate_hi),
    .lock_thresh      (lock_thresh),
    .lol_thresh       (lol_thresh),
    .lock_timeout     (lock_timeout),
    .avg_periods_m1   (avg_periods_m1),
    .locked           (locked),
    .lock_timeout_err (lock_timeout_err),
    .lock_lost_err    (lock_lost_err),
    .corr_done        (corr_done),
    .back_done        (back_done),
    .no_cursor_err    (no_cursor_err),
    .corr_result      (corr_result),
    .loss_table       (loss_table),
    .fit_coeff        (fit_coeff),
    .main_cursor      (main_cursor),
    .preset_word      (preset_word),
    .core_ready       (core_ready),
    .settings_request (settings_request),
    .settings_transfer(settings_transfer),
    .settings_ack     (settings_ack),
    .settings_pending (settings_pending),
    .fetch_request    (fetch_request),
    .fetch_index      (fetch_index),
    .fetch_ack        (fetch_ack),
    .fetch_word       (fetch_word)
  );

  cle_train_port u_train_port (
    .clk           (clk_core),
    .rst           (rst),
    .train_start   (train_start),
    .switch_active (switch_active),
    .end_done      (end_done),
    .end_error     (end_error),
    .end_code      (end_code),
    .start         (start),
    .train_busy    (train_busy),
    .train_done    (train_done),
    .train_error   (train_error),
    .error_code    (error_code),
    .estimate_count(estimate_count)
  );

  cle_preset_port u_preset_port (
    .clk            (clk_core),
    .rst            (rst),
    .preset_load    (preset_load),
    .preset_withdraw(preset_withdraw),
    .preset_word    (preset_word),
    .preset_ready   (preset_ready),
    .preset_valid   (preset_valid),
    .preset_data    (preset_data),
    .preset_transfer(preset_transfer)
  );

  cle_ring_node u_ring_node (
    .clk           (clk_ring),
    .rst           (ring_rst),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reg_address   (reg_address),
    .reg_write     (reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  cle_regs u_regs (
    .clk              (clk_ring),
    .rst              (ring_rst),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .core_ready       (core_ready),
    .settings_request (settings_request),
    .settings_transfer(settings_transfer),
    .settings_ack     (settings_ack),
    .settings_pending (settings_pending),
    .fetch_request    (fetch_request),
    .fetch_index      (fetch_index),
    .fetch_ack        (fetch_ack),
    .fetch_word       (fetch_word)
  );

endmodule
