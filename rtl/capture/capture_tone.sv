// Tone magnitude check on one shared pair of squarers.
module capture_tone
  import pangolin_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [95:0]      tone_i,
  input  logic [95:0]      tone_q,
  input  logic [3:0]       tone_valid,
  input  logic [3:0][31:0] tone_low,
  input  logic [3:0][31:0] tone_high,
  output logic [3:0]       tone_flag,        // event cycle 18 + c
  output logic [3:0][31:0] tone_magnitude
);

  logic [CONVERTERS-1:0]       valid_q;
  logic [CONVERTERS-1:0][23:0] held_i;
  logic [CONVERTERS-1:0][23:0] held_q;

  logic       due_1;
  logic [1:0] due_2;
  logic [2:0] due_3;
  logic [CONVERTERS-1:0] due;
  logic [CONVERTERS-1:0] waiting;
  logic [CONVERTERS-1:0] wanted;
  logic [CONVERTERS-1:0] grant;
  logic [1:0]  grant_index;
  logic [TONE_BITS-1:0] selected_i;
  logic [TONE_BITS-1:0] selected_q;
  logic [23:0] negated_i;
  logic [23:0] negated_q;
  logic [23:0] magnitude_i_next;
  logic [23:0] magnitude_q_next;

  logic        operand_valid;
  logic [1:0]  operand_converter;
  logic [23:0] operand_i;
  logic [23:0] operand_q;

  logic        square_valid;
  logic [1:0]  square_converter;
  logic [47:0] square_i_sum;
  logic [47:0] square_i_carry;
  logic [47:0] square_q_sum;
  logic [47:0] square_q_carry;

  logic        merge_valid;
  logic [1:0]  merge_converter;
  logic [47:0] merge_sum_next;
  logic [47:0] merge_carry_next;
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;

  logic        sum_valid;
  logic [1:0]  sum_converter;
  logic [47:0] sum_next;
  logic [31:0] sum_upper;
  logic [31:0] low_bound;
  logic [31:0] high_bound;
  logic [CONVERTERS-1:0] sum_select;
  logic        below_low;
  logic        above_high;
  logic        out_of_bounds;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    valid_q <= tone_valid;
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_hold
    capture_gated_register #(
      .WIDTH    (48),
      .USE_RESET(1'b0)
    ) u_hold (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (tone_valid[c]),
      .d      ({tone_q[24*c +: 24], tone_i[24*c +: 24]}),
      .q      ({held_q[c], held_i[c]})
    );
  end

  // CONVERTER ORDER
  // Converter c is due c cycles after its result arrives, so its flag always
  // comes in cycle 18 + c. Results that still collide wait, lowest first.
  always_ff @(posedge clk) begin
    if (reset) begin
      due_1 <= 1'b0;
      due_2 <= '0;
      due_3 <= '0;
      waiting <= '0;
    end else begin
      due_1 <= valid_q[1];
      due_2 <= {due_2[0], valid_q[2]};
      due_3 <= {due_3[1:0], valid_q[3]};
      waiting <= wanted & ~grant;
    end
  end

  assign due = {due_3[2], due_2[1], due_1, valid_q[0]};
  assign wanted = due | waiting;

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int c = CONVERTERS - 1; c >= 0; c--) begin
      if (wanted[c]) begin
        grant = '0;
        grant[c] = 1'b1;
        grant_index = c[1:0];
      end
    end
  end

  // OPERANDS
  assign selected_i = held_i[grant_index];
  assign selected_q = held_q[grant_index];

  capture_prefix_adder #(
    .WIDTH(24)
  ) u_negate_i (
    .a       (~selected_i),
    .b       (24'd0),
    .carry_in(1'b1),
    .sum     (negated_i)
  );

  capture_prefix_adder #(
    .WIDTH(24)
  ) u_negate_q (
    .a       (~selected_q),
    .b       (24'd0),
    .carry_in(1'b1),
    .sum     (negated_q)
  );

  assign magnitude_i_next = selected_i[23] ? negated_i : selected_i;
  assign magnitude_q_next = selected_q[23] ? negated_q : selected_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= |wanted;
    end
  end

  capture_gated_register #(
    .WIDTH    (50),
    .USE_RESET(1'b0)
  ) u_operand (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (|wanted),
    .d      ({grant_index, magnitude_q_next, magnitude_i_next}),
    .q      ({operand_converter, operand_q, operand_i})
  );

  // SQUARES
  capture_square u_square_i (
    .clk         (clk),
    .operand     (operand_i),
    .square_sum  (square_i_sum),
    .square_carry(square_i_carry)
  );

  capture_square u_square_q (
    .clk         (clk),
    .operand     (operand_q),
    .square_sum  (square_q_sum),
    .square_carry(square_q_carry)
  );

  // MAGNITUDE
  capture_compressor #(
    .WIDTH(48),
    .ROWS (4)
  ) u_merge (
    .row  ({square_q_carry, square_q_sum, square_i_carry, square_i_sum}),
    .sum  (merge_sum_next),
    .carry(merge_carry_next)
  );

  always_ff @(posedge clk) begin
    merge_sum <= merge_sum_next;
    merge_carry <= merge_carry_next;
  end

  // Only bits 47 to 16 are kept. The lower bits are needed for their carry alone.
  capture_prefix_adder #(
    .WIDTH(48)
  ) u_sum (
    .a       (merge_sum),
    .b       (merge_carry),
    .carry_in(1'b0),
    .sum     (sum_next)
  );

  // The bounds of the converter are selected one stage early, so the
  // compare starts from registers.
  always_ff @(posedge clk) begin
    sum_upper <= sum_next[47:16];
    square_converter <= operand_converter;
    merge_converter <= square_converter;
    sum_converter <= merge_converter;
    low_bound <= tone_low[merge_converter];
    high_bound <= tone_high[merge_converter];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      merge_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      square_valid <= operand_valid;
      merge_valid <= square_valid;
      sum_valid <= merge_valid;
    end
  end

  // BOUNDS

  capture_less_than #(
    .WIDTH(32)
  ) u_below_low (
    .a   (sum_upper),
    .b   (low_bound),
    .less(below_low)
  );

  capture_less_than #(
    .WIDTH(32)
  ) u_above_high (
    .a   (high_bound),
    .b   (sum_upper),
    .less(above_high)
  );

  assign out_of_bounds = below_low | above_high;

  always_comb begin
    for (int c = 0; c < CONVERTERS; c++) begin
      sum_select[c] = sum_valid & (sum_converter == c[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_flag <= '0;
    end else begin
      tone_flag <= sum_select & {CONVERTERS{out_of_bounds}};
    end
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_magnitude
    capture_gated_register #(
      .WIDTH(32)
    ) u_magnitude (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (sum_select[c]),
      .d      (sum_upper),
      .q      (tone_magnitude[c])
    );
  end

endmodule
