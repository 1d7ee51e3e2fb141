module cle_corr_replica #(
  parameter int LAG_ENGINES = 4,
  parameter int ENG         = 0
) (
  input  logic        clk,
  input  logic [12:0] seed,
  input  logic        i1_valid,
  input  logic        i1_first,
  input  logic [5:0]  i1_pass,
  output logic [47:0] rep
);

  localparam int E         = LAG_ENGINES;
  localparam int LAST_ENG  = 64 % E;
  localparam int LAST_PASS = 64 / E;

  // prbs13 masks: entry j selects the state bits whose xor is x[n + base + j]
  typedef logic [63:0][12:0] masks_t;

  function automatic masks_t prbs_masks(input int base);
    logic [12:0] window [13];
    logic [12:0] next_mask;
    masks_t      result;
    for (int i = 0; i < 13; i++) begin
      window[i] = 13'(1) << i;
    end
    for (int k = 0; k < base + 64; k++) begin
      if (k >= base) begin
        result[k - base] = window[0];
      end
      next_mask = window[12] ^ window[11] ^ window[1] ^ window[0];
      for (int i = 0; i < 12; i++) begin
        window[i] = window[i+1];
      end
      window[12] = next_mask;
    end
    return result;
  endfunction

  function automatic logic [12:0] advance(input masks_t masks, input logic [12:0] state_in);
    logic [12:0] result;
    for (int j = 0; j < 13; j++) begin
      result[j] = ^(state_in & masks[j]);
    end
    return result;
  endfunction

  // lag ENG - 8 at the first pass, lag 4096 (seed plus 4095) for the last lag
  localparam masks_t MASKS_LOAD = prbs_masks(8 - ENG);
  localparam masks_t MASKS_4095 = prbs_masks(4095);
  localparam masks_t MASKS_ROW  = prbs_masks(48);
  localparam masks_t MASKS_WRAP = prbs_masks(31 - E);
  localparam masks_t MASKS_BITS = prbs_masks(0);

  // state of the row in stage i2
  logic [12:0] state;

  always_ff @(posedge clk) begin
    if (i1_valid) begin
      if (!i1_first) begin
        state <= advance(MASKS_ROW, state);
      end else if (i1_pass == 6'd0) begin
        state <= advance(MASKS_LOAD, seed);
      end else if (ENG == LAST_ENG && i1_pass == 6'(LAST_PASS)) begin
        state <= advance(MASKS_4095, seed);
      end else begin
        state <= advance(MASKS_WRAP, state);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 48; m++) begin
      rep[m] <= ^(state & MASKS_BITS[m]);
    end
  end

endmodule
