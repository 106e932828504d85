// Square of a 24-bit unsigned operand in carry-save form, one stage.
module capture_square (
  input  logic        clk,
  input  logic [23:0] operand,
  output logic [47:0] square_sum,
  output logic [47:0] square_carry
);

  localparam int ROWS = 13;

  logic [ROWS*48-1:0]    row_bits;
  logic [ROWS-1:0][47:0] row;
  logic [47:0] sum_next;
  logic [47:0] carry_next;

  // PARTIAL PRODUCTS
  // Folded square: the diagonal terms x[i] form one row, and each product
  // x[i] x[j] with i < j is counted twice by placing it one column up. The
  // cross terms of i and i + 12 never overlap, so they share a row.
  always_comb begin
    row_bits = '0;
    for (int i = 0; i < 24; i++) begin
      row_bits[48*(ROWS-1) + 2*i] = operand[i];
    end
    for (int i = 0; i < 23; i++) begin
      for (int j = 0; j < 24; j++) begin
        if (j > i) begin
          row_bits[48*(i % 12) + i + j + 1] = operand[i] & operand[j];
        end
      end
    end
  end

  assign row = row_bits;

  // CARRY-SAVE TREE
  capture_compressor #(
    .WIDTH(48),
    .ROWS (ROWS)
  ) u_tree (
    .row  (row),
    .sum  (sum_next),
    .carry(carry_next)
  );

  always_ff @(posedge clk) begin
    square_sum <= sum_next;
    square_carry <= carry_next;
  end

endmodule
