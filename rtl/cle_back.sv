module cle_back (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          start,
  input  logic          abort,
  input  logic          est_rate_hi,
  input  logic [2079:0] corr_result,
  output logic          back_done,
  output logic          no_cursor_err,
  output logic [63:0]   preset_word,
  output logic [527:0]  loss_table,
  output logic [47:0]   fit_coeff,
  output logic [15:0]   main_cursor
);

  typedef enum logic [1:0] {
    IDLE,
    SPECTRUM,
    FIT,
    SELECT
  } state_t;

  state_t state;
  state_t state_next;
  logic   spectrum_done;
  logic   fit_done;
  logic   select_done;
  logic   select_error;

  // estimate sequencing
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = SPECTRUM;
        end
      end
      SPECTRUM: begin
        if (spectrum_done) begin
          state_next = FIT;
        end
      end
      FIT: begin
        if (fit_done) begin
          state_next = SELECT;
        end
      end
      default: begin
        if (select_done || select_error) begin
          state_next = IDLE;
        end
      end
    endcase
    if (abort) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // unit starts and reports, one edge after their cause
  logic spectrum_start_q;
  logic fit_start_q;
  logic select_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_start_q <= 1'b0;
      fit_start_q <= 1'b0;
      select_start_q <= 1'b0;
      back_done <= 1'b0;
      no_cursor_err <= 1'b0;
    end else begin
      spectrum_start_q <= state == IDLE && start && !abort;
      fit_start_q <= state == SPECTRUM && spectrum_done && !abort;
      select_start_q <= state == FIT && fit_done && !abort;
      back_done <= state == SELECT && select_done && !abort;
      no_cursor_err <= state == SELECT && !select_done && select_error && !abort;
    end
  end

  // spectrum clocks, running while the state is SPECTRUM: one gate for the FFT and one for
  // the loss in dB, since the two are placed in different regions
  logic fft_clk;
  logic loss_clk;

  cle_clock_gate u_fft_gate (
    .clk     (clk),
    .enable  (state_next == SPECTRUM),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

  cle_clock_gate u_loss_gate (
    .clk     (clk),
    .enable  (state_next == SPECTRUM),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (loss_clk)
  );

  // spectrum
  logic [63:0] cursors;
  logic        bin_valid;
  logic [23:0] bin_re;
  logic [23:0] bin_im;

  cle_fft u_fft (
    .clk        (fft_clk),
    .rst        (rst),
    .start      (spectrum_start_q),
    .abort      (abort),
    .corr_result(corr_result),
    .cursors    (cursors),
    .bin_valid  (bin_valid),
    .bin_re     (bin_re),
    .bin_im     (bin_im)
  );

  cle_loss_db u_loss (
    .clk       (loss_clk),
    .rst       (rst),
    .abort     (abort),
    .bin_valid (bin_valid),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .done      (spectrum_done),
    .loss_table(loss_table)
  );

  // fit and select
  cle_fit u_fit (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (fit_start_q),
    .abort     (abort),
    .loss_table(loss_table),
    .done      (fit_done),
    .coeff     (fit_coeff)
  );

  cle_select u_select (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (select_start_q),
    .abort        (abort),
    .rate_hi      (est_rate_hi),
    .coeff        (fit_coeff),
    .cursors      (cursors),
    .done         (select_done),
    .no_cursor_err(select_error),
    .preset       (preset_word)
  );

  // main cursor, written as select starts
  always_ff @(posedge clk) begin
    if (state == FIT && fit_done && !abort) begin
      main_cursor <= cursors[15:0];
    end
  end

endmodule
