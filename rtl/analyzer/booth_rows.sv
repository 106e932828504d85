// Radix-4 Booth rows of a signed 12-bit sample times an encoded 8-bit coefficient.
module booth_rows #(
  parameter int WIDTH = 23
) (
  input  logic [11:0]           multiplicand,
  input  logic [3:0]            one,
  input  logic [3:0]            two,
  input  logic [3:0]            negative,
  output logic [4:0][WIDTH-1:0] rows
);

  // Every row is non-negative, because the sign bit of each partial product is inverted.
  // The rows therefore add up to the product plus 2^12 + 2^14 + 2^16 + 2^18, which the
  // adder tree takes off again.

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic [12:0] magnitude;
    logic [12:0] partial;

    assign magnitude = ({13{one[i]}} & {multiplicand[11], multiplicand}) | ({13{two[i]}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {13{negative[i]}};
    assign rows[i] = WIDTH'({~partial[12], partial[11:0]}) << (2 * i);
  end

  // NEGATION ROW
  assign rows[4] = WIDTH'({negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]});

endmodule
