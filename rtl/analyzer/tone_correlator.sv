// Coherent I/Q tone correlator over the eight phases, with its coefficient buffer.
module tone_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [95:0]  samples,        // A3
  input  logic         coef_slot,      // A2
  input  logic         coef_half,      // A2
  input  logic         prefetch_read,
  input  logic [5:0]   prefetch_row,
  input  logic [255:0] table_data,
  input  logic         row_written,
  input  logic [5:0]   stage_row,
  input  logic [255:0] stage_data,
  input  logic         accumulate,     // A6
  input  logic         restart,        // A6
  output logic [47:0]  i_total,
  output logic [47:0]  q_total
);

  localparam int TREE_BITS = 23;
  localparam int PRODUCT_BIAS = 348160;   // offset of one product's Booth rows
  localparam logic [TREE_BITS-1:0] BIAS_CORRECTION = TREE_BITS'((1 << TREE_BITS) - 8 * PRODUCT_BIAS);

  // COEFFICIENT BUFFER
  // A prefetch read is captured in the cycle after the macro access, into the slot of its row parity.
  // A table row write also refreshes a slot that holds that row, because rows 0 and 1 of a window are
  // fetched before it starts and would otherwise miss a write acknowledged just ahead of the start.
  logic              capture_pending;
  logic [5:0]        capture_row;
  logic [1:0]        slot_clk;
  logic [1:0][255:0] slot_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= prefetch_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= prefetch_row;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         capture;
    logic [4:0]   held_row;      // row number over two, the slot holds one parity
    logic [4:0]   next_row;
    logic         refresh;
    logic [255:0] row;

    assign capture = capture_pending & (capture_row[0] == 1'(s));
    assign next_row = capture ? capture_row[5:1] : held_row;
    assign refresh = row_written & (stage_row[0] == 1'(s)) & (stage_row[5:1] == next_row);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_row <= '0;
      end else begin
        held_row <= next_row;
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (capture | refresh),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      row <= refresh ? stage_data : table_data;
    end

    assign slot_rows[s] = row;
  end

  // COEFFICIENT DIGITS (A3)
  logic [255:0]     slot_row;
  logic [127:0]     half_row;
  logic [15:0][3:0] one_a3;
  logic [15:0][3:0] two_a3;
  logic [15:0][3:0] negative_a3;

  assign slot_row = slot_rows[coef_slot];
  assign half_row = coef_half ? slot_row[255:128] : slot_row[127:0];

  for (genvar c = 0; c < 16; c++) begin : g_coefficient
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;

    booth_encoder u_encoder (
      .multiplier(half_row[8*c +: 8]),
      .one       (one),
      .two       (two),
      .negative  (negative)
    );

    always_ff @(posedge clk) begin
      one_a3[c] <= one;
      two_a3[c] <= two;
      negative_a3[c] <= negative;
    end
  end

  // BOOTH ROWS (A4)
  // Coefficient 2p is the I and 2p + 1 the Q coefficient of phase p.
  logic [39:0][TREE_BITS-1:0]  i_products;
  logic [39:0][TREE_BITS-1:0]  q_products;
  logic [11:0][TREE_BITS-1:0]  i_level;
  logic [11:0][TREE_BITS-1:0]  q_level;
  logic [11:0][TREE_BITS-1:0]  i_rows_a4;
  logic [11:0][TREE_BITS-1:0]  q_rows_a4;

  for (genvar p = 0; p < 8; p++) begin : g_phase
    logic [11:0] value;

    assign value = {~samples[12*p+11], samples[12*p +: 11]};

    booth_rows #(
      .WIDTH(TREE_BITS)
    ) u_i_rows (
      .multiplicand(value),
      .one         (one_a3[2*p]),
      .two         (two_a3[2*p]),
      .negative    (negative_a3[2*p]),
      .rows        (i_products[5*p +: 5])
    );

    booth_rows #(
      .WIDTH(TREE_BITS)
    ) u_q_rows (
      .multiplicand(value),
      .one         (one_a3[2*p+1]),
      .two         (two_a3[2*p+1]),
      .negative    (negative_a3[2*p+1]),
      .rows        (q_products[5*p +: 5])
    );
  end

  carry_save_tree #(
    .INPUTS (40),
    .OUTPUTS(12),
    .WIDTH  (TREE_BITS)
  ) u_i_products (
    .rows(i_products),
    .sums(i_level)
  );

  carry_save_tree #(
    .INPUTS (40),
    .OUTPUTS(12),
    .WIDTH  (TREE_BITS)
  ) u_q_products (
    .rows(q_products),
    .sums(q_level)
  );

  always_ff @(posedge clk) begin
    i_rows_a4 <= i_level;
    q_rows_a4 <= q_level;
  end

  // PHASE TREES (A5)
  logic [3:0][TREE_BITS-1:0] i_merged;
  logic [3:0][TREE_BITS-1:0] q_merged;
  logic [3:0][TREE_BITS-1:0] i_rows_a5;
  logic [3:0][TREE_BITS-1:0] q_rows_a5;

  carry_save_tree #(
    .INPUTS (13),
    .OUTPUTS(4),
    .WIDTH  (TREE_BITS)
  ) u_i_phases (
    .rows({BIAS_CORRECTION, i_rows_a4}),
    .sums(i_merged)
  );

  carry_save_tree #(
    .INPUTS (13),
    .OUTPUTS(4),
    .WIDTH  (TREE_BITS)
  ) u_q_phases (
    .rows({BIAS_CORRECTION, q_rows_a4}),
    .sums(q_merged)
  );

  always_ff @(posedge clk) begin
    i_rows_a5 <= i_merged;
    q_rows_a5 <= q_merged;
  end

  // CYCLE SUMS (A6)
  logic [1:0][TREE_BITS-1:0] i_pair;
  logic [1:0][TREE_BITS-1:0] q_pair;
  logic [TREE_BITS-1:0]      i_sum_a6;
  logic [TREE_BITS-1:0]      q_sum_a6;

  carry_save_tree #(
    .INPUTS (4),
    .OUTPUTS(2),
    .WIDTH  (TREE_BITS)
  ) u_i_final (
    .rows(i_rows_a5),
    .sums(i_pair)
  );

  carry_save_tree #(
    .INPUTS (4),
    .OUTPUTS(2),
    .WIDTH  (TREE_BITS)
  ) u_q_final (
    .rows(q_rows_a5),
    .sums(q_pair)
  );

  always_ff @(posedge clk) begin
    i_sum_a6 <= i_pair[0] + i_pair[1];
    q_sum_a6 <= q_pair[0] + q_pair[1];
  end

  // ACCUMULATORS (A7)
  split_accumulator #(
    .OPERAND_WIDTH (TREE_BITS),
    .SIGNED_OPERAND(1'b1)
  ) u_i_accumulator (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .add    (accumulate),
    .restart(restart),
    .operand(i_sum_a6),
    .total  (i_total)
  );

  split_accumulator #(
    .OPERAND_WIDTH (TREE_BITS),
    .SIGNED_OPERAND(1'b1)
  ) u_q_accumulator (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .add    (accumulate),
    .restart(restart),
    .operand(q_sum_a6),
    .total  (q_total)
  );

endmodule
