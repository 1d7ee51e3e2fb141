module cle_avg_slice #(
  parameter int G           = 0,
  parameter int LAG_ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      q_ce_a,
  input  logic                      q_we_a,
  input  logic [7:0]                q_addr_a,
  input  logic                      q_ce_b,
  input  logic                      q_we_b,
  input  logic [7:0]                q_addr_b,
  input  logic                      q_rsel,
  input  logic                      q_ruse,
  input  logic                      q_wrap,
  input  logic [55:0]               d_a,
  input  logic [55:0]               d_b,
  input  logic [7:0]                d_join,
  input  logic                      d_hsel,
  // wrap row controls, unused in slices without wrap row columns
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                d_wen,
  input  logic                      d_upd,
  input  logic                      d_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*LAG_ENGINES-1:0]  x,
  output logic                      ram_ce_a,
  output logic                      ram_we_a,
  output logic [7:0]                ram_addr_a,
  output logic                      ram_ce_b,
  output logic                      ram_we_b,
  output logic [7:0]                ram_addr_b,
  output logic [127:0]              ram_wd,
  input  logic [127:0]              ram_rd_a,
  input  logic [127:0]              ram_rd_b,
  output logic [19*LAG_ENGINES-1:0] psum
);

  localparam int E = LAG_ENGINES;

  // wrap row columns 0 to 30 held in this slice
  localparam int WRAP_COLS = (31 - 8*G) >= 8 ? 8 : ((31 - 8*G) > 0 ? (31 - 8*G) : 0);

  // sram input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_a <= 1'b0;
      ram_we_a <= 1'b0;
      ram_ce_b <= 1'b0;
      ram_we_b <= 1'b0;
    end else begin
      ram_ce_a <= q_ce_a;
      ram_we_a <= q_we_a;
      ram_ce_b <= q_ce_b;
      ram_we_b <= q_we_b;
    end
    ram_addr_a <= q_addr_a;
    ram_addr_b <= q_addr_b;
  end

  // read controls, delayed to the read data as per-column selects
  logic [2:0] read_ctrl [2];
  logic [7:0] use_a;
  logic [7:0] use_b;
  logic [7:0] use_wrap;

  always_ff @(posedge clk) begin
    read_ctrl[0] <= {q_wrap, q_ruse, q_rsel};
    read_ctrl[1] <= read_ctrl[0];
    for (int m = 0; m < 8; m++) begin
      use_a[m]    <= read_ctrl[1][1] && !read_ctrl[1][0];
      use_b[m]    <= read_ctrl[1][1] && read_ctrl[1][0];
      use_wrap[m] <= read_ctrl[1][2];
    end
  end

  // read data registers
  logic [127:0] rd_a_q;
  logic [127:0] rd_b_q;

  always_ff @(posedge clk) begin
    rd_a_q <= ram_rd_a;
    rd_b_q <= ram_rd_b;
  end

  // rotated word and replica bits
  logic [6:0]     a_q [8];
  logic [6:0]     b_q [8];
  logic [7:0]     join_q;
  logic           hsel_q;
  logic [8*E-1:0] x_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      a_q[m] <= d_a[7*m +: 7];
      b_q[m] <= d_b[7*m +: 7];
    end
    join_q <= d_join;
    hsel_q <= d_hsel;
    x_q    <= x;
  end

  // head of the next row
  logic [6:0] head [8];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      head[m] <= hsel_q ? b_q[m] : a_q[m];
    end
  end

  // row update
  logic [15:0] rd_sel [8];
  logic [15:0] sum [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rd_sel[m] = (rd_a_q[16*m +: 16] & {16{use_a[m]}}) | (rd_b_q[16*m +: 16] & {16{use_b[m]}});
      sum[m]    = rd_sel[m] + 16'($signed(join_q[m] ? head[m] : a_q[m]));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      ram_wd[16*m +: 16] <= sum[m];
    end
  end

  // wrap row, updated in place
  logic [15:0] wrap [8];

  for (genvar m = 0; m < 8; m++) begin : g_wrap
    if (m < WRAP_COLS) begin : g_col
      logic [15:0] bin_value;
      logic        update_q;
      logic        first_q;

      always_ff @(posedge clk) begin
        update_q <= d_upd && d_wen[m];
        first_q  <= d_first;
      end

      always_ff @(posedge clk) begin
        if (update_q) begin
          bin_value <= (first_q ? 16'd0 : bin_value) + 16'($signed(a_q[m]));
        end
      end

      assign wrap[m] = bin_value;
    end else begin : g_none
      assign wrap[m] = 16'd0;
    end
  end

  // correlator lane, columns 31 to 47 of the wrap row as zero
  logic [127:0] binv;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      binv[16*m +: 16] = rd_sel[m] | (wrap[m] & {16{use_wrap[m]}});
    end
  end

  cle_corr_lane #(
    .LAG_ENGINES(E)
  ) u_lane (
    .clk (clk),
    .binv(binv),
    .x   (x_q),
    .psum(psum)
  );

endmodule
