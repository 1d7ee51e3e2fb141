module cle_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic rate_hi_async,
  input  logic core_quiet,
  output logic clk_core,
  output logic mux_started,
  output logic switch_pending,
  output logic rate_hi
);

  // clk_lo cycles added after the old chain is seen off, so that a switch
  // stops the core clock for 12 to 13 clk_lo periods and never fewer than 10
  localparam int HOLD_CYCLES = 8;

  typedef enum logic [2:0] {
    STOPPED,
    ENABLE,
    RESUME,
    RUN,
    REQUEST,
    DISABLE,
    HOLD
  } state_t;

  logic       rst_n_sync;
  logic       reset;
  logic       select;
  logic       quiet_meta;
  logic       quiet;
  logic       hi_seen;
  logic       lo_seen;
  logic       enable_hi;
  logic       enable_lo;
  state_t     state;
  logic [3:0] hold_count;

  logic       reset_hi;
  logic       enable_hi_sync;
  logic       gate_hi;
  logic       gate_lo;

  logic       clk_hi_gated;
  logic       clk_lo_gated;
  logic       clk_func;
  logic       scan_mode_n;

  // reset and select into clk_lo
  cle_sync u_rst_sync (
    .clk(clk_lo),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  cle_sync u_select_sync (
    .clk(clk_lo),
    .d  (rate_hi_async),
    .q  (select)
  );

  // core handshake
  always_ff @(posedge clk_lo) begin
    if (reset) begin
      quiet_meta <= 1'b1;
      quiet      <= 1'b1;
    end else begin
      quiet_meta <= core_quiet;
      quiet      <= quiet_meta;
    end
  end

  // chain states seen from clk_lo
  cle_sync u_hi_seen_sync (
    .clk(clk_lo),
    .d  (gate_hi),
    .q  (hi_seen)
  );

  cle_sync u_lo_seen_sync (
    .clk(clk_lo),
    .d  (gate_lo),
    .q  (lo_seen)
  );

  // controller
  always_ff @(posedge clk_lo) begin
    if (reset) begin
      state          <= STOPPED;
      hold_count     <= '0;
      enable_hi      <= 1'b0;
      enable_lo      <= 1'b0;
      rate_hi        <= 1'b0;
      mux_started    <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      case (state)
        STOPPED: begin
          if (!hi_seen && !lo_seen) begin
            rate_hi   <= select;
            enable_hi <= select;
            enable_lo <= ~select;
            state     <= ENABLE;
          end
        end

        ENABLE: begin
          if (rate_hi ? hi_seen : lo_seen) begin
            mux_started    <= 1'b1;
            switch_pending <= 1'b0;
            state          <= RESUME;
          end
        end

        // core_quiet is also 1 while the core is in reset, so the select is
        // looked at only once the core has dropped it, to avoid taking a
        // stale answer for a new request
        RESUME: begin
          if (!quiet) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (select != rate_hi) begin
            switch_pending <= 1'b1;
            state          <= REQUEST;
          end
        end

        REQUEST: begin
          if (quiet) begin
            enable_hi <= 1'b0;
            enable_lo <= 1'b0;
            state     <= DISABLE;
          end
        end

        DISABLE: begin
          if (!hi_seen && !lo_seen) begin
            hold_count <= 4'(HOLD_CYCLES);
            state      <= HOLD;
          end
        end

        HOLD: begin
          if (hold_count == '0) begin
            rate_hi   <= ~rate_hi;
            enable_hi <= ~rate_hi;
            enable_lo <= rate_hi;
            state     <= ENABLE;
          end else begin
            hold_count <= hold_count - 4'd1;
          end
        end

        default: begin
          enable_hi <= 1'b0;
          enable_lo <= 1'b0;
          state     <= STOPPED;
        end
      endcase
    end
  end

  // clk_hi chain
  cle_sync u_reset_hi_sync (
    .clk(clk_hi),
    .d  (reset),
    .q  (reset_hi)
  );

  cle_sync u_enable_hi_sync (
    .clk(clk_hi),
    .d  (enable_hi),
    .q  (enable_hi_sync)
  );

  always_ff @(negedge clk_hi) begin
    if (reset_hi) begin
      gate_hi <= 1'b0;
    end else begin
      gate_hi <= enable_hi_sync;
    end
  end

  // clk_lo chain
  // no reset here, so that the chain closes only when the controller drops
  // enable_lo and the core still sees its edges after rst_n falls
  always_ff @(negedge clk_lo) begin
    gate_lo <= enable_lo;
  end

  // clock path
  AND2x2_ASAP7_75t_R u_gate_hi_and (
    .A(clk_hi),
    .B(gate_hi),
    .Y(clk_hi_gated)
  );

  AND2x2_ASAP7_75t_R u_gate_lo_and (
    .A(clk_lo),
    .B(gate_lo),
    .Y(clk_lo_gated)
  );

  OR2x2_ASAP7_75t_R u_func_or (
    .A(clk_hi_gated),
    .B(clk_lo_gated),
    .Y(clk_func)
  );

  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1(clk_func),
    .A2(scan_mode_n),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_core)
  );

endmodule
