// Folded partial-product rows of the square of a signed 12-bit sample.
module square_rows #(
  parameter int WIDTH = 26
) (
  input  logic [11:0]           sample,
  output logic [6:0][WIDTH-1:0] rows
);

  // A negative sample is squared through its one's complement m, because
  // v * v = m * m + 2 m + 1 needs no increment ahead of the squarer.

  logic        negative;
  logic [10:0] magnitude;
  logic [10:0][WIDTH-1:0] partial;

  assign negative = sample[11];
  assign magnitude = sample[10:0] ^ {11{negative}};

  // SQUARE TERMS
  always_comb begin
    for (int j = 0; j < 11; j++) begin
      partial[j] = '0;
      partial[j][2*j] = magnitude[j];
      for (int i = j + 1; i < 11; i++) begin
        partial[j][i+j+1] = magnitude[i] & magnitude[j];
      end
    end
  end

  // Row j spans bits 2j to j+11 and row j+6 starts at 2j+12, so the two share one row.
  for (genvar j = 0; j < 5; j++) begin : g_merge
    assign rows[j] = partial[j] | partial[j+6];
  end
  assign rows[5] = partial[5];

  // SIGN CORRECTION
  assign rows[6] = negative ? WIDTH'({magnitude, 1'b1}) : '0;

endmodule
