module cle_front #(
  parameter int LAG_ENGINES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [335:0]  adc_data,
  input  logic          adc_valid,
  input  logic          front_start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic          abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [9:0]    lock_thresh,
  input  logic [9:0]    lol_thresh,
  input  logic [15:0]   lock_timeout,
  input  logic [7:0]    avg_periods_m1,
  output logic          locked,
  output logic          lock_timeout_err,
  output logic          lock_lost_err,
  output logic          corr_done,
  output logic [2079:0] corr_result
);

  localparam int E = LAG_ENGINES;

  logic gclk_front;
  logic gclk_slice [6];

  logic       start_q;
  logic       lock_busy;
  logic       avg_busy;
  logic       avg_run;
  logic       corr_busy;
  logic       avg_start;
  logic [3:0] tail_front;
  logic [3:0] tail_slice;
  logic       front_req;
  logic       slice_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= front_start;
    end
  end

  // the tails give the pipelines and sram input registers edges to empty
  assign front_req = front_start | start_q | lock_busy | avg_busy | corr_busy
                   | corr_done | lock_timeout_err | lock_lost_err;
  assign slice_req = avg_start | avg_run | corr_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_front <= '0;
      tail_slice <= '0;
    end else begin
      tail_front <= front_req ? 4'd8 : (tail_front != 4'd0 ? tail_front - 4'd1 : 4'd0);
      tail_slice <= slice_req ? 4'd8 : (tail_slice != 4'd0 ? tail_slice - 4'd1 : 4'd0);
    end
  end

  cle_clock_gate u_cg_front (
    .clk     (clk),
    .enable  (front_req | (tail_front != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_front)
  );

  cle_clock_gate u_cg_slice0 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[0])
  );
  cle_clock_gate u_cg_slice1 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[1])
  );
  cle_clock_gate u_cg_slice2 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[2])
  );
  cle_clock_gate u_cg_slice3 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[3])
  );
  cle_clock_gate u_cg_slice4 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[4])
  );
  cle_clock_gate u_cg_slice5 (
    .clk     (clk),
    .enable  (slice_req | (tail_slice != 4'd0)),
    .force_on(rst),
    .scan_en (scan_en),
    .gclk    (gclk_slice[5])
  );
  // capture and lock
  logic [335:0] cap_data;
  logic         cap_valid;
  logic [47:0]  cap_bits;

  cle_capture u_capture (
    .clk      (clk),
    .adc_data (adc_data),
    .adc_valid(adc_valid),
    .cap_data (cap_data),
    .cap_valid(cap_valid),
    .cap_bits (cap_bits)
  );

  logic        stop;
  logic        rc_avg;
  logic [12:0] corr_seed;

  assign stop = abort | lock_timeout_err | lock_lost_err;

  cle_prbs_lock u_lock (
    .clk             (gclk_front),
    .rst             (rst),
    .go              (start_q),
    .stop            (abort | lock_lost_err),
    .lock_thresh     (lock_thresh),
    .lol_thresh      (lol_thresh),
    .lock_timeout    (lock_timeout),
    .bits            (cap_bits),
    .valid           (cap_valid),
    .avg_word        (rc_avg),
    .avg_start       (avg_start),
    .locked          (locked),
    .lock_timeout_err(lock_timeout_err),
    .lock_lost_err   (lock_lost_err),
    .corr_seed       (corr_seed),
    .busy            (lock_busy)
  );

  // averager control and rotation
  logic       corr_req_valid;
  logic       corr_go;
  logic [7:0] corr_req_row;
  logic       req_ce_a;
  logic       req_we_a;
  logic       req_ce_b;
  logic       req_we_b;
  logic [7:0] req_addr_a;
  logic [7:0] req_addr_b;
  logic       req_rsel;
  logic       req_ruse;
  logic       req_wrap;
  logic [5:0] rc_c;
  logic       rc_r169;
  logic       rc_r170;
  logic       rc_first;

  cle_avg_ctrl u_avg_ctrl (
    .clk           (gclk_front),
    .rst           (rst),
    .go            (start_q),
    .stop          (stop),
    .avg_start     (avg_start),
    .avg_periods_m1(avg_periods_m1),
    .corr_req_valid(corr_req_valid),
    .corr_req_row  (corr_req_row),
    .corr_go       (corr_go),
    .req_ce_a      (req_ce_a),
    .req_we_a      (req_we_a),
    .req_addr_a    (req_addr_a),
    .req_ce_b      (req_ce_b),
    .req_we_b      (req_we_b),
    .req_addr_b    (req_addr_b),
    .req_rsel      (req_rsel),
    .req_ruse      (req_ruse),
    .req_wrap      (req_wrap),
    .rc_avg        (rc_avg),
    .rc_c          (rc_c),
    .rc_r169       (rc_r169),
    .rc_r170       (rc_r170),
    .rc_first      (rc_first),
    .avg_run       (avg_run),
    .avg_busy      (avg_busy)
  );

  logic [335:0] rot_data;
  logic [47:0]  rot_join;
  logic [30:0]  rot_wen;
  logic         rot_hsel;
  logic         rot_upd;
  logic         rot_first;

  cle_avg_rotate u_avg_rotate (
    .clk      (gclk_front),
    .cap_data (cap_data),
    .cap_valid(cap_valid),
    .rc_avg   (rc_avg),
    .rc_c     (rc_c),
    .rc_r169  (rc_r169),
    .rc_r170  (rc_r170),
    .rc_first (rc_first),
    .rot_data (rot_data),
    .rot_join (rot_join),
    .rot_wen  (rot_wen),
    .rot_hsel (rot_hsel),
    .rot_upd  (rot_upd),
    .rot_first(rot_first)
  );

  // correlator control and replica generators
  logic       i1_valid;
  logic       i1_first;
  logic       i6_valid;
  logic       i6_first;
  logic       i7_valid;
  logic       i8_valid;
  logic       i8_last;
  logic [5:0] i1_pass;
  logic [5:0] i8_pass;

  cle_corr_ctrl #(.LAG_ENGINES(E)) u_corr_ctrl (
    .clk           (gclk_front),
    .rst           (rst),
    .stop          (stop),
    .corr_go       (corr_go),
    .corr_req_valid(corr_req_valid),
    .corr_req_row  (corr_req_row),
    .i1_valid      (i1_valid),
    .i1_first      (i1_first),
    .i1_pass       (i1_pass),
    .i6_valid      (i6_valid),
    .i6_first      (i6_first),
    .i7_valid      (i7_valid),
    .i8_valid      (i8_valid),
    .i8_last       (i8_last),
    .i8_pass       (i8_pass),
    .corr_busy     (corr_busy)
  );

  logic [47:0] rep [E];

  for (genvar e = 0; e < E; e++) begin : g_rep
    cle_corr_replica #(.LAG_ENGINES(E), .ENG(e)) u_rep (
      .clk     (gclk_front),
      .seed    (corr_seed),
      .i1_valid(i1_valid),
      .i1_first(i1_first),
      .i1_pass (i1_pass),
      .rep     (rep[e])
    );
  end

  // band registers, slices and sram pairs
  localparam int QW = 23;
  localparam int DW = 131;
  logic [QW-1:0] band_q_d;
  logic [QW-1:0] band_q [6];
  logic [DW-1:0] band_d_d [6];
  logic [DW-1:0] band_d [6];
  logic [8*E-1:0] slice_x [6];
  logic [19*E-1:0] slice_psum [6];
  logic [6*19*E-1:0] psum_all;

  assign band_q_d = {req_addr_a, req_addr_b, req_rsel, req_ruse, req_wrap,
                     req_ce_a, req_we_a, req_ce_b, req_we_b};

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      band_d_d[g][55:0] = rot_data[56*g +: 56];
      // second output, column k from column k - 17 mod 48
      for (int m = 0; m < 8; m++) begin
        band_d_d[g][56 + 7*m +: 7] = rot_data[7*((8*g + m + 31) % 48) +: 7];
      end
      band_d_d[g][119:112] = rot_join[8*g +: 8];
      for (int m = 0; m < 8; m++) begin
        band_d_d[g][120 + m] = (8*g + m <= 30) ? rot_wen[(8*g + m) % 31] : 1'b0;
      end
      band_d_d[g][128] = rot_hsel;
      band_d_d[g][129] = rot_upd;
      band_d_d[g][130] = rot_first;
      for (int e = 0; e < E; e++) begin
        slice_x[g][8*e +: 8] = rep[e][8*g +: 8];
      end
      psum_all[19*E*g +: 19*E] = slice_psum[g];
    end
  end
  // slice 0
  logic         ram0_ce_a;
  logic         ram0_we_a;
  logic         ram0_ce_b;
  logic         ram0_we_b;
  logic [7:0]   ram0_addr_a;
  logic [7:0]   ram0_addr_b;
  logic [127:0] ram0_wd;
  logic [127:0] ram0_rd_a;
  logic [127:0] ram0_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band0 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[0], band_q_d}),
    .q  ({band_d[0], band_q[0]})
  );

  cle_avg_slice #(.G(0), .LAG_ENGINES(E)) u_avg_slice0 (
    .clk       (gclk_slice[0]),
    .rst       (rst),
    .q_ce_a    (band_q[0][3]),
    .q_we_a    (band_q[0][2]),
    .q_addr_a  (band_q[0][22:15]),
    .q_ce_b    (band_q[0][1]),
    .q_we_b    (band_q[0][0]),
    .q_addr_b  (band_q[0][14:7]),
    .q_rsel    (band_q[0][6]),
    .q_ruse    (band_q[0][5]),
    .q_wrap    (band_q[0][4]),
    .d_a       (band_d[0][55:0]),
    .d_b       (band_d[0][111:56]),
    .d_join    (band_d[0][119:112]),
    .d_wen     (band_d[0][127:120]),
    .d_hsel    (band_d[0][128]),
    .d_upd     (band_d[0][129]),
    .d_first   (band_d[0][130]),
    .x         (slice_x[0]),
    .ram_ce_a  (ram0_ce_a),
    .ram_we_a  (ram0_we_a),
    .ram_addr_a(ram0_addr_a),
    .ram_ce_b  (ram0_ce_b),
    .ram_we_b  (ram0_we_b),
    .ram_addr_b(ram0_addr_b),
    .ram_wd    (ram0_wd),
    .ram_rd_a  (ram0_rd_a),
    .ram_rd_b  (ram0_rd_b),
    .psum      (slice_psum[0])
  );

  cle_sram_256x128 u_avg_ram_a0 (
    .clk (gclk_slice[0]),
    .ce  (ram0_ce_a),
    .we  (ram0_we_a),
    .addr(ram0_addr_a),
    .wd  (ram0_wd),
    .rd  (ram0_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b0 (
    .clk (gclk_slice[0]),
    .ce  (ram0_ce_b),
    .we  (ram0_we_b),
    .addr(ram0_addr_b),
    .wd  (ram0_wd),
    .rd  (ram0_rd_b)
  );
  // slice 1
  logic         ram1_ce_a;
  logic         ram1_we_a;
  logic         ram1_ce_b;
  logic         ram1_we_b;
  logic [7:0]   ram1_addr_a;
  logic [7:0]   ram1_addr_b;
  logic [127:0] ram1_wd;
  logic [127:0] ram1_rd_a;
  logic [127:0] ram1_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band1 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[1], band_q_d}),
    .q  ({band_d[1], band_q[1]})
  );

  cle_avg_slice #(.G(1), .LAG_ENGINES(E)) u_avg_slice1 (
    .clk       (gclk_slice[1]),
    .rst       (rst),
    .q_ce_a    (band_q[1][3]),
    .q_we_a    (band_q[1][2]),
    .q_addr_a  (band_q[1][22:15]),
    .q_ce_b    (band_q[1][1]),
    .q_we_b    (band_q[1][0]),
    .q_addr_b  (band_q[1][14:7]),
    .q_rsel    (band_q[1][6]),
    .q_ruse    (band_q[1][5]),
    .q_wrap    (band_q[1][4]),
    .d_a       (band_d[1][55:0]),
    .d_b       (band_d[1][111:56]),
    .d_join    (band_d[1][119:112]),
    .d_wen     (band_d[1][127:120]),
    .d_hsel    (band_d[1][128]),
    .d_upd     (band_d[1][129]),
    .d_first   (band_d[1][130]),
    .x         (slice_x[1]),
    .ram_ce_a  (ram1_ce_a),
    .ram_we_a  (ram1_we_a),
    .ram_addr_a(ram1_addr_a),
    .ram_ce_b  (ram1_ce_b),
    .ram_we_b  (ram1_we_b),
    .ram_addr_b(ram1_addr_b),
    .ram_wd    (ram1_wd),
    .ram_rd_a  (ram1_rd_a),
    .ram_rd_b  (ram1_rd_b),
    .psum      (slice_psum[1])
  );

  cle_sram_256x128 u_avg_ram_a1 (
    .clk (gclk_slice[1]),
    .ce  (ram1_ce_a),
    .we  (ram1_we_a),
    .addr(ram1_addr_a),
    .wd  (ram1_wd),
    .rd  (ram1_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b1 (
    .clk (gclk_slice[1]),
    .ce  (ram1_ce_b),
    .we  (ram1_we_b),
    .addr(ram1_addr_b),
    .wd  (ram1_wd),
    .rd  (ram1_rd_b)
  );
  // slice 2
  logic         ram2_ce_a;
  logic         ram2_we_a;
  logic         ram2_ce_b;
  logic         ram2_we_b;
  logic [7:0]   ram2_addr_a;
  logic [7:0]   ram2_addr_b;
  logic [127:0] ram2_wd;
  logic [127:0] ram2_rd_a;
  logic [127:0] ram2_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band2 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[2], band_q_d}),
    .q  ({band_d[2], band_q[2]})
  );

  cle_avg_slice #(.G(2), .LAG_ENGINES(E)) u_avg_slice2 (
    .clk       (gclk_slice[2]),
    .rst       (rst),
    .q_ce_a    (band_q[2][3]),
    .q_we_a    (band_q[2][2]),
    .q_addr_a  (band_q[2][22:15]),
    .q_ce_b    (band_q[2][1]),
    .q_we_b    (band_q[2][0]),
    .q_addr_b  (band_q[2][14:7]),
    .q_rsel    (band_q[2][6]),
    .q_ruse    (band_q[2][5]),
    .q_wrap    (band_q[2][4]),
    .d_a       (band_d[2][55:0]),
    .d_b       (band_d[2][111:56]),
    .d_join    (band_d[2][119:112]),
    .d_wen     (band_d[2][127:120]),
    .d_hsel    (band_d[2][128]),
    .d_upd     (band_d[2][129]),
    .d_first   (band_d[2][130]),
    .x         (slice_x[2]),
    .ram_ce_a  (ram2_ce_a),
    .ram_we_a  (ram2_we_a),
    .ram_addr_a(ram2_addr_a),
    .ram_ce_b  (ram2_ce_b),
    .ram_we_b  (ram2_we_b),
    .ram_addr_b(ram2_addr_b),
    .ram_wd    (ram2_wd),
    .ram_rd_a  (ram2_rd_a),
    .ram_rd_b  (ram2_rd_b),
    .psum      (slice_psum[2])
  );

  cle_sram_256x128 u_avg_ram_a2 (
    .clk (gclk_slice[2]),
    .ce  (ram2_ce_a),
    .we  (ram2_we_a),
    .addr(ram2_addr_a),
    .wd  (ram2_wd),
    .rd  (ram2_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b2 (
    .clk (gclk_slice[2]),
    .ce  (ram2_ce_b),
    .we  (ram2_we_b),
    .addr(ram2_addr_b),
    .wd  (ram2_wd),
    .rd  (ram2_rd_b)
  );
  // slice 3
  logic         ram3_ce_a;
  logic         ram3_we_a;
  logic         ram3_ce_b;
  logic         ram3_we_b;
  logic [7:0]   ram3_addr_a;
  logic [7:0]   ram3_addr_b;
  logic [127:0] ram3_wd;
  logic [127:0] ram3_rd_a;
  logic [127:0] ram3_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band3 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[3], band_q_d}),
    .q  ({band_d[3], band_q[3]})
  );

  cle_avg_slice #(.G(3), .LAG_ENGINES(E)) u_avg_slice3 (
    .clk       (gclk_slice[3]),
    .rst       (rst),
    .q_ce_a    (band_q[3][3]),
    .q_we_a    (band_q[3][2]),
    .q_addr_a  (band_q[3][22:15]),
    .q_ce_b    (band_q[3][1]),
    .q_we_b    (band_q[3][0]),
    .q_addr_b  (band_q[3][14:7]),
    .q_rsel    (band_q[3][6]),
    .q_ruse    (band_q[3][5]),
    .q_wrap    (band_q[3][4]),
    .d_a       (band_d[3][55:0]),
    .d_b       (band_d[3][111:56]),
    .d_join    (band_d[3][119:112]),
    .d_wen     (band_d[3][127:120]),
    .d_hsel    (band_d[3][128]),
    .d_upd     (band_d[3][129]),
    .d_first   (band_d[3][130]),
    .x         (slice_x[3]),
    .ram_ce_a  (ram3_ce_a),
    .ram_we_a  (ram3_we_a),
    .ram_addr_a(ram3_addr_a),
    .ram_ce_b  (ram3_ce_b),
    .ram_we_b  (ram3_we_b),
    .ram_addr_b(ram3_addr_b),
    .ram_wd    (ram3_wd),
    .ram_rd_a  (ram3_rd_a),
    .ram_rd_b  (ram3_rd_b),
    .psum      (slice_psum[3])
  );

  cle_sram_256x128 u_avg_ram_a3 (
    .clk (gclk_slice[3]),
    .ce  (ram3_ce_a),
    .we  (ram3_we_a),
    .addr(ram3_addr_a),
    .wd  (ram3_wd),
    .rd  (ram3_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b3 (
    .clk (gclk_slice[3]),
    .ce  (ram3_ce_b),
    .we  (ram3_we_b),
    .addr(ram3_addr_b),
    .wd  (ram3_wd),
    .rd  (ram3_rd_b)
  );
  // slice 4
  logic         ram4_ce_a;
  logic         ram4_we_a;
  logic         ram4_ce_b;
  logic         ram4_we_b;
  logic [7:0]   ram4_addr_a;
  logic [7:0]   ram4_addr_b;
  logic [127:0] ram4_wd;
  logic [127:0] ram4_rd_a;
  logic [127:0] ram4_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band4 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[4], band_q_d}),
    .q  ({band_d[4], band_q[4]})
  );

  cle_avg_slice #(.G(4), .LAG_ENGINES(E)) u_avg_slice4 (
    .clk       (gclk_slice[4]),
    .rst       (rst),
    .q_ce_a    (band_q[4][3]),
    .q_we_a    (band_q[4][2]),
    .q_addr_a  (band_q[4][22:15]),
    .q_ce_b    (band_q[4][1]),
    .q_we_b    (band_q[4][0]),
    .q_addr_b  (band_q[4][14:7]),
    .q_rsel    (band_q[4][6]),
    .q_ruse    (band_q[4][5]),
    .q_wrap    (band_q[4][4]),
    .d_a       (band_d[4][55:0]),
    .d_b       (band_d[4][111:56]),
    .d_join    (band_d[4][119:112]),
    .d_wen     (band_d[4][127:120]),
    .d_hsel    (band_d[4][128]),
    .d_upd     (band_d[4][129]),
    .d_first   (band_d[4][130]),
    .x         (slice_x[4]),
    .ram_ce_a  (ram4_ce_a),
    .ram_we_a  (ram4_we_a),
    .ram_addr_a(ram4_addr_a),
    .ram_ce_b  (ram4_ce_b),
    .ram_we_b  (ram4_we_b),
    .ram_addr_b(ram4_addr_b),
    .ram_wd    (ram4_wd),
    .ram_rd_a  (ram4_rd_a),
    .ram_rd_b  (ram4_rd_b),
    .psum      (slice_psum[4])
  );

  cle_sram_256x128 u_avg_ram_a4 (
    .clk (gclk_slice[4]),
    .ce  (ram4_ce_a),
    .we  (ram4_we_a),
    .addr(ram4_addr_a),
    .wd  (ram4_wd),
    .rd  (ram4_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b4 (
    .clk (gclk_slice[4]),
    .ce  (ram4_ce_b),
    .we  (ram4_we_b),
    .addr(ram4_addr_b),
    .wd  (ram4_wd),
    .rd  (ram4_rd_b)
  );
  // slice 5
  logic         ram5_ce_a;
  logic         ram5_we_a;
  logic         ram5_ce_b;
  logic         ram5_we_b;
  logic [7:0]   ram5_addr_a;
  logic [7:0]   ram5_addr_b;
  logic [127:0] ram5_wd;
  logic [127:0] ram5_rd_a;
  logic [127:0] ram5_rd_b;

  cle_avg_pipe #(
    .W         (QW + DW),
    .RESET_BITS(4)
  ) u_avg_band5 (
    .clk(gclk_front),
    .rst(rst),
    .d  ({band_d_d[5], band_q_d}),
    .q  ({band_d[5], band_q[5]})
  );

  cle_avg_slice #(.G(5), .LAG_ENGINES(E)) u_avg_slice5 (
    .clk       (gclk_slice[5]),
    .rst       (rst),
    .q_ce_a    (band_q[5][3]),
    .q_we_a    (band_q[5][2]),
    .q_addr_a  (band_q[5][22:15]),
    .q_ce_b    (band_q[5][1]),
    .q_we_b    (band_q[5][0]),
    .q_addr_b  (band_q[5][14:7]),
    .q_rsel    (band_q[5][6]),
    .q_ruse    (band_q[5][5]),
    .q_wrap    (band_q[5][4]),
    .d_a       (band_d[5][55:0]),
    .d_b       (band_d[5][111:56]),
    .d_join    (band_d[5][119:112]),
    .d_wen     (band_d[5][127:120]),
    .d_hsel    (band_d[5][128]),
    .d_upd     (band_d[5][129]),
    .d_first   (band_d[5][130]),
    .x         (slice_x[5]),
    .ram_ce_a  (ram5_ce_a),
    .ram_we_a  (ram5_we_a),
    .ram_addr_a(ram5_addr_a),
    .ram_ce_b  (ram5_ce_b),
    .ram_we_b  (ram5_we_b),
    .ram_addr_b(ram5_addr_b),
    .ram_wd    (ram5_wd),
    .ram_rd_a  (ram5_rd_a),
    .ram_rd_b  (ram5_rd_b),
    .psum      (slice_psum[5])
  );

  cle_sram_256x128 u_avg_ram_a5 (
    .clk (gclk_slice[5]),
    .ce  (ram5_ce_a),
    .we  (ram5_we_a),
    .addr(ram5_addr_a),
    .wd  (ram5_wd),
    .rd  (ram5_rd_a)
  );

  cle_sram_256x128 u_avg_ram_b5 (
    .clk (gclk_slice[5]),
    .ce  (ram5_ce_b),
    .we  (ram5_we_b),
    .addr(ram5_addr_b),
    .wd  (ram5_wd),
    .rd  (ram5_rd_b)
  );
  // final adders, accumulators and results
  cle_corr_accum #(.LAG_ENGINES(E)) u_corr_accum (
    .clk        (gclk_front),
    .rst        (rst),
    .stop       (stop),
    .psum       (psum_all),
    .i6_valid   (i6_valid),
    .i6_first   (i6_first),
    .i7_valid   (i7_valid),
    .i8_valid   (i8_valid),
    .i8_last    (i8_last),
    .i8_pass    (i8_pass),
    .corr_done  (corr_done),
    .corr_result(corr_result)
  );

endmodule
