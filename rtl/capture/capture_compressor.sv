// Carry-save tree of 3:2 compressors from ROWS rows down to two, modulo 2^WIDTH.
module capture_compressor #(
  parameter int WIDTH = 48,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] row,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + (count % 3);
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int levels_for();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_row;

  assign level_row[0] = row;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(INPUTS);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_row[level][3*group];
      assign b = level_row[level][3*group + 1];
      assign c = level_row[level][3*group + 2];
      assign level_row[level + 1][2*group] = a ^ b ^ c;
      assign level_row[level + 1][2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign level_row[level + 1][2*GROUPS + rest - 3*GROUPS] = level_row[level][rest];
    end

    for (genvar unused = OUTPUTS; unused < ROWS; unused++) begin : g_unused
      assign level_row[level + 1][unused] = '0;
    end
  end

  assign sum = level_row[LEVELS][0];
  assign carry = level_row[LEVELS][1];

endmodule
