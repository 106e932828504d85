// Kogge-Stone adder, sum modulo 2^WIDTH.
module capture_prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Position 0 carries carry_in, so bit i of the operands sits at position i + 1.
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [LEVELS:0][WIDTH:0]   generate_level;
  logic [LEVELS-1:0][WIDTH:0] propagate_level;

  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_merge
        assign generate_level[level + 1][position] = generate_level[level][position] | (propagate_level[level][position] & generate_level[level][position - SPAN]);
      end else begin : g_pass
        assign generate_level[level + 1][position] = generate_level[level][position];
      end

      if (level + 1 < LEVELS) begin : g_propagate
        if (position >= SPAN) begin : g_merge
          assign propagate_level[level + 1][position] = propagate_level[level][position] & propagate_level[level][position - SPAN];
        end else begin : g_pass
          assign propagate_level[level + 1][position] = propagate_level[level][position];
        end
      end
    end
  end

  assign sum = propagate_level[0][WIDTH:1] ^ generate_level[LEVELS][WIDTH-1:0];

endmodule
