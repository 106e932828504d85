// 48-bit accumulator in two 24-bit halves with the low carry registered into the high half.
module split_accumulator #(
  parameter int OPERAND_WIDTH = 24,
  parameter bit SIGNED_OPERAND = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     add,
  input  logic                     restart,
  input  logic [OPERAND_WIDTH-1:0] operand,
  output logic [47:0]              total
);

  logic [47:0] extended;
  logic [23:0] low;
  logic [23:0] high;
  logic        carry;
  logic [23:0] low_base;
  logic [23:0] low_sum;
  logic        low_carry;
  logic [23:0] high_base;
  logic [23:0] high_addend;
  logic        high_carry;
  logic [23:0] high_sum;
  logic        low_clk;
  logic        high_clk;

  // OPERAND
  if (SIGNED_OPERAND) begin : g_signed
    assign extended = {{(48 - OPERAND_WIDTH){operand[OPERAND_WIDTH-1]}}, operand};
  end else begin : g_unsigned
    assign extended = {{(48 - OPERAND_WIDTH){1'b0}}, operand};
  end

  // LOW HALF
  assign low_base = restart ? '0 : low;
  assign {low_carry, low_sum} = {1'b0, low_base} + {1'b0, extended[23:0]};

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (add),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= low_sum;
  end

  // HIGH HALF
  // The high half also runs in the gap cycle after a low carry, so the carry is never held.
  assign high_base = restart ? '0 : high;
  assign high_addend = add ? extended[47:24] : '0;
  assign high_carry = carry & ~restart;
  assign high_sum = high_base + high_addend + 24'(high_carry);

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (add | carry | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high <= high_sum;
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else begin
      carry <= add & low_carry;
    end
  end

  // RESULT
  // A window result takes the pending carry here, while the high half may already restart.
  assign total = {high + 24'(carry), low};

endmodule
