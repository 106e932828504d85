// Register group loaded through its own clock gate.
module capture_gated_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit USE_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic clock_enable;
  logic gated_clk;

  // The gate also opens in reset so that the reset value is loaded.
  assign clock_enable = load | (USE_RESET & reset);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (USE_RESET && reset) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
