`timescale 1ps/1fs

// stands in for cle_sync in the metastable runs. A bit that changed less than
// WINDOW before the sampling edge resolves to its old or new value at random,
// so the crossings are also exercised one cycle late.
module cle_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW = 100.0;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] previous;
  realtime          changed_at [WIDTH];
  logic [WIDTH-1:0] first;

  initial begin
    if (!sync_stats::metastable) begin
      sync_stats::state = $urandom;
    end
    sync_stats::metastable = 1'b1;
    previous = d;
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0e9;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== previous[i]) begin
        changed_at[i] = $realtime;
      end
    end
    previous = d;
  end

  always @(posedge clk) begin
    first = d;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed_at[i] < WINDOW && sync_stats::draw()) begin
        first[i] = stage[0][i];
        sync_stats::late++;
      end
    end
    stage[0] <= first;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
