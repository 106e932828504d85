// Latched result set of the last complete window and the held set copied by snap.
module window_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        latch,          // A7
  input  logic        discard,        // A7
  input  logic        snap,
  input  logic [15:0] window_number,
  input  logic [47:0] sum_total,
  input  logic [47:0] square_total,
  input  logic [11:0] minimum_code,
  input  logic [11:0] maximum_code,
  input  logic [47:0] i_total,
  input  logic [47:0] q_total,
  output logic [47:0] i_latched,      // A8
  output logic [47:0] q_latched,      // A8
  output logic        held_valid,
  output logic [15:0] held_number,
  output logic [47:0] held_sum,
  output logic [47:0] held_square,
  output logic [11:0] held_minimum,
  output logic [11:0] held_maximum,
  output logic [47:0] held_i,
  output logic [47:0] held_q
);

  // LATCHED SET (A8)
  logic        latched_valid;
  logic [15:0] latched_number;
  logic [47:0] latched_sum;
  logic [47:0] latched_square;
  logic [11:0] latched_minimum;
  logic [11:0] latched_maximum;
  logic        latch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latched_valid <= 1'b0;
    end else if (discard) begin
      latched_valid <= 1'b0;
    end else if (latch) begin
      latched_valid <= 1'b1;
    end
  end

  clock_gate u_latch_gate (
    .clk        (clk),
    .enable     (latch),
    .test_enable(scan_en),
    .gated_clk  (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    latched_number <= window_number;
    latched_sum <= sum_total;
    latched_square <= square_total;
    latched_minimum <= minimum_code;
    latched_maximum <= maximum_code;
    i_latched <= i_total;
    q_latched <= q_total;
  end

  // HELD SET
  // A snap before the first window end copies zeros, so no unknown value is ever read back.
  logic held_clk;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (snap | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n || !latched_valid) begin
      held_valid <= 1'b0;
      held_number <= '0;
      held_sum <= '0;
      held_square <= '0;
      held_minimum <= 12'h800;
      held_maximum <= 12'h800;
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_valid <= 1'b1;
      held_number <= latched_number;
      held_sum <= latched_sum;
      held_square <= latched_square;
      held_minimum <= latched_minimum;
      held_maximum <= latched_maximum;
      held_i <= i_latched;
      held_q <= q_latched;
    end
  end

endmodule
