// Carry-save reduction of equal-width rows, one full-adder level per recursion step.
module carry_save_tree #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  // Rows are summed modulo 2^WIDTH, so a carry out of the top column is dropped.
  localparam int ADDERS = (INPUTS / 3 < INPUTS - OUTPUTS) ? INPUTS / 3 : INPUTS - OUTPUTS;
  localparam int NEXT = INPUTS - ADDERS;

  if (INPUTS <= OUTPUTS) begin : g_done

    for (genvar r = 0; r < OUTPUTS; r++) begin : g_row
      if (r < INPUTS) begin : g_pass
        assign sums[r] = rows[r];
      end else begin : g_zero
        assign sums[r] = '0;
      end
    end

  end else begin : g_level

    logic [NEXT-1:0][WIDTH-1:0] level;

    for (genvar a = 0; a < ADDERS; a++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;
      assign x = rows[3*a];
      assign y = rows[3*a+1];
      assign z = rows[3*a+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign level[2*a] = x ^ y ^ z;
      assign level[2*a+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * ADDERS; r < INPUTS; r++) begin : g_pass
      assign level[r-ADDERS] = rows[r];
    end

    carry_save_tree #(
      .INPUTS (NEXT),
      .OUTPUTS(OUTPUTS),
      .WIDTH  (WIDTH)
    ) u_next (
      .rows(level),
      .sums(sums)
    );

  end

endmodule
