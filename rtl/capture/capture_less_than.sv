// Unsigned a < b by a balanced compare tree.
module capture_less_than #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  logic [LEVELS:0][LEAVES-1:0]   level_less;
  logic [LEVELS-1:0][LEAVES-1:0] level_equal;

  // Padding leaves compare equal.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_bit
      assign level_less[0][leaf] = ~a[leaf] & b[leaf];
      assign level_equal[0][leaf] = ~(a[leaf] ^ b[leaf]);
    end else begin : g_pad
      assign level_less[0][leaf] = 1'b0;
      assign level_equal[0][leaf] = 1'b1;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < LEAVES; node++) begin : g_node
      if (node < (LEAVES >> (level + 1))) begin : g_merge
        assign level_less[level + 1][node] = level_less[level][2*node + 1] | (level_equal[level][2*node + 1] & level_less[level][2*node]);
      end else begin : g_unused
        assign level_less[level + 1][node] = 1'b0;
      end

      if (level + 1 < LEVELS) begin : g_equal
        if (node < (LEAVES >> (level + 1))) begin : g_merge
          assign level_equal[level + 1][node] = level_equal[level][2*node + 1] & level_equal[level][2*node];
        end else begin : g_unused
          assign level_equal[level + 1][node] = 1'b0;
        end
      end
    end
  end

  assign less = level_less[LEVELS][0];

endmodule
