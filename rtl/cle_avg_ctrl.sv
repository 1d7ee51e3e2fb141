module cle_avg_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       go,
  input  logic       stop,
  input  logic       avg_start,
  input  logic [7:0] avg_periods_m1,
  input  logic       corr_req_valid,
  input  logic [7:0] corr_req_row,
  output logic       corr_go,
  output logic       req_ce_a,
  output logic       req_we_a,
  output logic [7:0] req_addr_a,
  output logic       req_ce_b,
  output logic       req_we_b,
  output logic [7:0] req_addr_b,
  output logic       req_rsel,
  output logic       req_ruse,
  output logic       req_wrap,
  output logic       rc_avg,
  output logic [5:0] rc_c,
  output logic       rc_r169,
  output logic       rc_r170,
  output logic       rc_first,
  output logic       avg_run,
  output logic       avg_busy
);

  localparam int ROWS = 170;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOCK,
    AVERAGE
  } state_t;

  state_t state;

  // phase of the next word to issue
  logic [7:0] phase_row;
  logic [5:0] phase_col;
  logic [7:0] phase_period;

  // per-row home set (1 for set B) and written bits
  logic [ROWS-1:0] home;
  logic [ROWS-1:0] written;
  logic [255:0]    home_padded;
  logic [255:0]    written_padded;

  assign home_padded    = {{(256 - ROWS){1'b0}}, home};
  assign written_padded = {{(256 - ROWS){1'b0}}, written};

  // row updates of the last three requests
  logic       update_hist [3];
  logic [7:0] row_hist [3];

  // issued word, then the word in capture stage 2
  logic       issued_avg;
  logic       issued_r169;
  logic       issued_r170;
  logic       issued_first;
  logic [5:0] issued_col;

  // next request
  logic       issue_avg;
  logic       last_word;
  logic       update;
  logic [7:0] row_index;
  logic       rd_en;
  logic       rd_set;
  logic       rd_use;
  logic       rd_wrap;
  logic       wr_en;
  logic       wr_set;
  logic [7:0] wr_row;
  logic [7:0] next_row;
  logic [5:0] next_col;
  logic [7:0] next_period;

  always_comb begin
    issue_avg = (state == AVERAGE) || (state == WAIT_LOCK && avg_start);
    last_word = (phase_period == avg_periods_m1) &&
                (phase_row == 8'd170 || (phase_row == 8'd169 && phase_col >= 6'd31));
    corr_go   = issue_avg && last_word;

    row_index = corr_req_valid ? corr_req_row : phase_row;
    update    = issue_avg && (phase_row < 8'(ROWS));
    rd_set    = home_padded[row_index];
    rd_en     = 1'b0;
    rd_use    = 1'b0;
    rd_wrap   = 1'b0;
    // a row not yet written in this estimate adds to zero and is not read
    if (update) begin
      rd_en  = written_padded[row_index];
      rd_use = written_padded[row_index];
    end else if (corr_req_valid) begin
      if (corr_req_row < 8'(ROWS)) begin
        rd_en  = 1'b1;
        rd_use = 1'b1;
      end else begin
        rd_wrap = 1'b1;
      end
    end

    // write-back of the update three requests ago, to the set not read now
    wr_en  = update_hist[2];
    wr_row = row_hist[2];
    wr_set = rd_en ? ~rd_set : 1'b0;

    // a word moves the first bin on by 48, modulo 8191
    next_row    = phase_row + 8'd1;
    next_col    = phase_col;
    next_period = phase_period;
    if (phase_row == 8'd169) begin
      if (phase_col <= 6'd30) begin
        next_row = 8'd170;
      end else begin
        next_row    = 8'd0;
        next_col    = phase_col - 6'd31;
        next_period = phase_period + 8'd1;
      end
    end else if (phase_row == 8'd170) begin
      next_row    = 8'd0;
      next_col    = phase_col + 6'd17;
      next_period = phase_period + 8'd1;
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
    end else if (go) begin
      state <= WAIT_LOCK;
    end else if (issue_avg) begin
      state <= last_word ? IDLE : AVERAGE;
    end

    if (go) begin
      phase_row    <= '0;
      phase_col    <= '0;
      phase_period <= '0;
    end else if (issue_avg) begin
      phase_row    <= next_row;
      phase_col    <= next_col;
      phase_period <= next_period;
    end

    if (rst || stop || go) begin
      for (int i = 0; i < 3; i++) begin
        update_hist[i] <= 1'b0;
      end
    end else begin
      update_hist[0] <= update;
      update_hist[1] <= update_hist[0];
      update_hist[2] <= update_hist[1];
    end
    row_hist[0] <= phase_row;
    row_hist[1] <= row_hist[0];
    row_hist[2] <= row_hist[1];
  end

  // home and written bits follow the write a cycle later, long before the row is read again
  logic       home_update;
  logic [7:0] home_row;
  logic       home_set;

  always_ff @(posedge clk) begin
    if (rst || stop || go) begin
      home_update <= 1'b0;
    end else begin
      home_update <= wr_en;
    end
    home_row <= wr_row;
    home_set <= wr_set;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      written <= '0;
    end else if (home_update && !rst && !stop) begin
      written[home_row] <= 1'b1;
    end
    if (home_update) begin
      home[home_row] <= home_set;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst || stop || go) begin
      req_ce_a <= 1'b0;
      req_we_a <= 1'b0;
      req_ce_b <= 1'b0;
      req_we_b <= 1'b0;
      req_wrap <= 1'b0;
    end else begin
      req_ce_a <= (rd_en && !rd_set) || (wr_en && !wr_set);
      req_we_a <= wr_en && !wr_set;
      req_ce_b <= (rd_en && rd_set) || (wr_en && wr_set);
      req_we_b <= wr_en && wr_set;
      req_wrap <= rd_wrap;
    end
    req_addr_a <= (wr_en && !wr_set) ? wr_row : row_index;
    req_addr_b <= (wr_en && wr_set) ? wr_row : row_index;
    req_rsel   <= rd_set;
    req_ruse   <= rd_use;
  end

  // rotator controls, aligned with capture stage 2
  always_ff @(posedge clk) begin
    if (rst || stop || go) begin
      issued_avg <= 1'b0;
      rc_avg     <= 1'b0;
    end else begin
      issued_avg <= issue_avg;
      rc_avg     <= issued_avg;
    end
    issued_col   <= phase_col;
    issued_r169  <= (phase_row == 8'd169);
    issued_r170  <= (phase_row == 8'd170);
    issued_first <= (phase_period == 8'd0);
    rc_c         <= issued_col;
    rc_r169      <= issued_r169;
    rc_r170      <= issued_r170;
    rc_first     <= issued_first;
  end

  assign avg_run  = (state == AVERAGE) || update_hist[0] || update_hist[1] || update_hist[2] || home_update;
  assign avg_busy = (state != IDLE) || avg_run || issued_avg || rc_avg;

  // row update checks, on the request stream as the slices take it
  logic       check_update [4];
  logic [7:0] check_row [4];
  logic       check_read [4];
  logic [7:0] check_read_row [4];
  logic       write_back;

  assign write_back = (req_we_a && req_addr_a == check_row[3]) || (req_we_b && req_addr_b == check_row[3]);

  always_ff @(posedge clk) begin
    if (rst || stop || go) begin
      for (int i = 0; i < 4; i++) begin
        check_update[i] <= 1'b0;
        check_read[i]   <= 1'b0;
      end
    end else begin
      assert (!(rd_en && wr_en && rd_set == wr_set))
        else $error("set %0d read and written in one cycle", rd_set);
      if (check_update[3]) begin
        assert (write_back)
          else $error("row %0d not written back 4 cycles after its read", check_row[3]);
      end
      if (rd_en && update) begin
        for (int i = 0; i < 4; i++) begin
          if (check_read[i]) begin
            assert (check_read_row[i] != row_index)
              else $error("row %0d read again within 4 cycles", row_index);
          end
        end
      end
      check_update[0] <= update;
      check_read[0]   <= rd_en;
      for (int i = 1; i < 4; i++) begin
        check_update[i] <= check_update[i-1];
        check_read[i]   <= check_read[i-1];
      end
    end
    check_row[0]      <= phase_row;
    check_read_row[0] <= row_index;
    for (int i = 1; i < 4; i++) begin
      check_row[i]      <= check_row[i-1];
      check_read_row[i] <= check_read_row[i-1];
    end
  end

endmodule
