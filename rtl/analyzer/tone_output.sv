// Tone result shift and 24-bit saturation toward the capture.
module tone_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        latch,        // A7
  input  logic [47:0] i_latched,    // A8
  input  logic [47:0] q_latched,    // A8
  input  logic [4:0]  shift,
  output logic [23:0] tone_i,       // A10
  output logic [23:0] tone_q,       // A10
  output logic        tone_valid    // A10
);

  // VALID PIPELINE
  logic [9:8] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      tone_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[8], latch};
      tone_valid <= valid_stage[9];
    end
  end

  // SHIFT AND SATURATION (A9)
  // The shifted sum fits 24 bits when its bits 47 to 23 all equal the sign.
  logic signed [47:0] i_shifted;
  logic signed [47:0] q_shifted;
  logic               i_over;
  logic               q_over;
  logic [23:0]        i_saturated_a9;
  logic [23:0]        q_saturated_a9;

  assign i_shifted = $signed(i_latched) >>> shift;
  assign q_shifted = $signed(q_latched) >>> shift;
  assign i_over = i_shifted[47:23] != {25{i_latched[47]}};
  assign q_over = q_shifted[47:23] != {25{q_latched[47]}};

  always_ff @(posedge clk) begin
    i_saturated_a9 <= i_over ? {i_latched[47], {23{~i_latched[47]}}} : i_shifted[23:0];
    q_saturated_a9 <= q_over ? {q_latched[47], {23{~q_latched[47]}}} : q_shifted[23:0];
  end

  // OUTPUT REGISTERS (A10)
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid_stage[9] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      tone_i <= '0;
      tone_q <= '0;
    end else begin
      tone_i <= i_saturated_a9;
      tone_q <= q_saturated_a9;
    end
  end

endmodule
