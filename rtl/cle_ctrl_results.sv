module cle_ctrl_results (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          hold,
  input  logic          fetch_request,
  input  logic [7:0]    fetch_index,
  input  logic [15:0]   status_word,
  input  logic [63:0]   preset_word,
  input  logic [47:0]   fit_coeff,
  input  logic [15:0]   main_cursor,
  input  logic [527:0]  loss_table,
  input  logic [2079:0] corr_result,
  output logic          fetch_ack,
  output logic [15:0]   fetch_word
);

  localparam int GROUPS = 13;

  logic         request_sync;
  logic         take;
  logic         capture;
  logic         select;
  logic [15:0]  word_select;
  logic [3:0]   group;
  logic         gclk;
  logic [15:0]  word [GROUPS * 16];
  logic [15:0]  group_word [GROUPS];

  cle_sync u_request_sync (
    .clk(clk),
    .d  (fetch_request),
    .q  (request_sync)
  );

  // handshake
  assign take = request_sync & ~fetch_ack & ~capture & ~select & ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      select <= 1'b0;
      fetch_ack <= 1'b0;
    end else begin
      capture <= take;
      select <= capture & ~hold;
      if (select && !hold) begin
        fetch_ack <= 1'b1;
      end else if (!request_sync) begin
        fetch_ack <= 1'b0;
      end
    end
  end

  // the low index bits are kept one-hot to spare the wide read mux a decoder
  always_ff @(posedge clk) begin
    if (take) begin
      word_select <= 16'd1 << fetch_index[3:0];
      group <= fetch_index[7:4];
    end
  end

  // result map
  always_comb begin
    for (int w = 0; w < GROUPS * 16; w++) begin
      word[w] = 16'd0;
    end
    word[0] = status_word;
    for (int i = 0; i < 4; i++) begin
      word[1 + i] = preset_word[16 * i +: 16];
    end
    for (int i = 0; i < 3; i++) begin
      word[5 + i] = fit_coeff[16 * i +: 16];
    end
    word[8] = main_cursor;
    for (int f = 0; f < 33; f++) begin
      word[16 + f] = loss_table[16 * f +: 16];
    end
    for (int h = 0; h < 130; h++) begin
      word[64 + h] = corr_result[16 * h +: 16];
    end
  end

  // gated read pipeline
  cle_clock_gate u_gate (
    .clk     (clk),
    .enable  (take | capture),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // every source is sampled at the capture edge, the group choice follows
  always_ff @(posedge gclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] <= 16'd0;
      for (int i = 0; i < 16; i++) begin
        if (word_select[i]) begin
          group_word[g] <= word[16 * g + i];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (group < 4'(GROUPS)) begin
      fetch_word <= group_word[group];
    end else begin
      fetch_word <= 16'd0;
    end
  end

endmodule
