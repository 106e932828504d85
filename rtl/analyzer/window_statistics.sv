// Window sum, sum of squares, minimum and maximum over all eight phases.
module window_statistics (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] samples,       // A3
  input  logic        accumulate,    // A6
  input  logic        restart,       // A6
  output logic [47:0] sum_total,
  output logic [47:0] square_total,
  output logic [11:0] minimum_code,
  output logic [11:0] maximum_code
);

  localparam int SQUARE_BITS = 26;
  localparam int CODE_SUM_BITS = 15;

  logic [7:0][11:0] codes;

  assign codes = samples;

  // SQUARE ROWS (A4)
  logic [55:0][SQUARE_BITS-1:0] square_products;
  logic [11:0][SQUARE_BITS-1:0] square_level;
  logic [11:0][SQUARE_BITS-1:0] square_rows_a4;

  for (genvar p = 0; p < 8; p++) begin : g_square
    square_rows #(
      .WIDTH(SQUARE_BITS)
    ) u_rows (
      .sample({~codes[p][11], codes[p][10:0]}),
      .rows  (square_products[7*p +: 7])
    );
  end

  carry_save_tree #(
    .INPUTS (56),
    .OUTPUTS(12),
    .WIDTH  (SQUARE_BITS)
  ) u_square_products (
    .rows(square_products),
    .sums(square_level)
  );

  always_ff @(posedge clk) begin
    square_rows_a4 <= square_level;
  end

  // CODE SUM (A4)
  // The sum of codes less 8 * 2048 is the sum of v, which in 15 bits is bit 14 inverted.
  logic [7:0][CODE_SUM_BITS-1:0] code_rows;
  logic [1:0][CODE_SUM_BITS-1:0] code_pair;
  logic [CODE_SUM_BITS-1:0]      code_sum_a4;
  logic [CODE_SUM_BITS-1:0]      code_sum_a5;
  logic [CODE_SUM_BITS-1:0]      value_sum_a6;

  for (genvar p = 0; p < 8; p++) begin : g_code
    assign code_rows[p] = CODE_SUM_BITS'(codes[p]);
  end

  carry_save_tree #(
    .INPUTS (8),
    .OUTPUTS(2),
    .WIDTH  (CODE_SUM_BITS)
  ) u_code_sum (
    .rows(code_rows),
    .sums(code_pair)
  );

  always_ff @(posedge clk) begin
    code_sum_a4 <= code_pair[0] + code_pair[1];
  end

  // MINIMUM AND MAXIMUM (A4)
  logic [3:0][11:0] low_first;
  logic [3:0][11:0] high_first;
  logic [1:0][11:0] low_second;
  logic [1:0][11:0] high_second;
  logic [1:0][11:0] low_pair_a4;
  logic [1:0][11:0] high_pair_a4;

  for (genvar k = 0; k < 4; k++) begin : g_first_level
    logic below;
    assign below = codes[2*k] < codes[2*k+1];
    assign low_first[k] = below ? codes[2*k] : codes[2*k+1];
    assign high_first[k] = below ? codes[2*k+1] : codes[2*k];
  end

  for (genvar k = 0; k < 2; k++) begin : g_second_level
    assign low_second[k] = (low_first[2*k] < low_first[2*k+1]) ? low_first[2*k] : low_first[2*k+1];
    assign high_second[k] = (high_first[2*k] > high_first[2*k+1]) ? high_first[2*k] : high_first[2*k+1];
  end

  always_ff @(posedge clk) begin
    low_pair_a4 <= low_second;
    high_pair_a4 <= high_second;
  end

  // SQUARE TREE AND EXTREMES (A5)
  logic [3:0][SQUARE_BITS-1:0] square_merged;
  logic [3:0][SQUARE_BITS-1:0] square_rows_a5;
  logic [11:0]                 low_a5;
  logic [11:0]                 high_a5;

  carry_save_tree #(
    .INPUTS (12),
    .OUTPUTS(4),
    .WIDTH  (SQUARE_BITS)
  ) u_square_merge (
    .rows(square_rows_a4),
    .sums(square_merged)
  );

  always_ff @(posedge clk) begin
    square_rows_a5 <= square_merged;
    code_sum_a5 <= code_sum_a4;
    low_a5 <= (low_pair_a4[0] < low_pair_a4[1]) ? low_pair_a4[0] : low_pair_a4[1];
    high_a5 <= (high_pair_a4[0] > high_pair_a4[1]) ? high_pair_a4[0] : high_pair_a4[1];
  end

  // CYCLE SUMS (A6)
  logic [1:0][SQUARE_BITS-1:0] square_pair;
  logic [SQUARE_BITS-1:0]      square_sum_a6;
  logic [11:0]                 low_a6;
  logic [11:0]                 high_a6;

  carry_save_tree #(
    .INPUTS (4),
    .OUTPUTS(2),
    .WIDTH  (SQUARE_BITS)
  ) u_square_final (
    .rows(square_rows_a5),
    .sums(square_pair)
  );

  always_ff @(posedge clk) begin
    square_sum_a6 <= square_pair[0] + square_pair[1];
    value_sum_a6 <= {~code_sum_a5[14], code_sum_a5[13:0]};
    low_a6 <= low_a5;
    high_a6 <= high_a5;
  end

  // ACCUMULATORS (A7)
  split_accumulator #(
    .OPERAND_WIDTH (CODE_SUM_BITS),
    .SIGNED_OPERAND(1'b1)
  ) u_sum_accumulator (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .add    (accumulate),
    .restart(restart),
    .operand(value_sum_a6),
    .total  (sum_total)
  );

  split_accumulator #(
    .OPERAND_WIDTH (SQUARE_BITS),
    .SIGNED_OPERAND(1'b0)
  ) u_square_accumulator (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .add    (accumulate),
    .restart(restart),
    .operand(square_sum_a6),
    .total  (square_total)
  );

  // RUNNING EXTREMES (A7)
  logic extreme_clk;

  clock_gate u_extreme_gate (
    .clk        (clk),
    .enable     (accumulate),
    .test_enable(scan_en),
    .gated_clk  (extreme_clk)
  );

  always_ff @(posedge extreme_clk) begin
    if (restart || low_a6 < minimum_code) begin
      minimum_code <= low_a6;
    end
    if (restart || high_a6 > maximum_code) begin
      maximum_code <= high_a6;
    end
  end

endmodule
