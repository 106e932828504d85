// Limit pairs and over-range flag over the eight samples of a cycle.
module range_check
  import pangolin_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [95:0]                       samples,     // A0
  input  logic [7:0]                        overrange,   // A0
  input  logic                              valid_a2,
  input  logic [LIMIT_PAIRS-1:0][11:0]      low_bound,
  input  logic [LIMIT_PAIRS-1:0][11:0]      high_bound,
  output logic [LIMIT_PAIRS-1:0]            evt_limit,   // A3
  output logic                              evt_ovr      // A3
);

  logic [7:0][11:0] codes;

  assign codes = samples;

  // BOUND COMPARES (A1)
  logic [LIMIT_PAIRS-1:0][7:0] outside_a1;
  logic                        overrange_a1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LIMIT_PAIRS; k++) begin
      for (int p = 0; p < 8; p++) begin
        outside_a1[k][p] <= (codes[p] < low_bound[k]) | (codes[p] > high_bound[k]);
      end
    end
    overrange_a1 <= |overrange;
  end

  // REDUCTION (A2)
  logic [LIMIT_PAIRS-1:0] outside_a2;
  logic                   overrange_a2;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LIMIT_PAIRS; k++) begin
      outside_a2[k] <= |outside_a1[k];
    end
    overrange_a2 <= overrange_a1;
  end

  // EVENTS (A3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_limit <= '0;
      evt_ovr <= 1'b0;
    end else begin
      evt_limit <= outside_a2 & {LIMIT_PAIRS{valid_a2}};
      evt_ovr <= overrange_a2 & valid_a2;
    end
  end

endmodule
