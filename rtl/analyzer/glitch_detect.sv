// Step-glitch detector on the second difference of the sample sequence.
module glitch_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] samples,       // A0
  input  logic        sample_valid,  // A0
  input  logic        valid_a2,
  input  logic [12:0] threshold,
  output logic        evt_glitch     // A3
);

  logic [7:0][11:0] codes;

  assign codes = samples;

  // CARRY-OVER OF PHASES 6 AND 7
  logic        history;
  logic [11:0] previous;       // phase 7 of the last valid cycle
  logic [11:0] before_previous;  // phase 6 of the last valid cycle
  logic        history_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 1'b0;
    end else if (sample_valid) begin
      history <= 1'b1;
    end
  end

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    previous <= codes[7];
    before_previous <= codes[6];
  end

  // SECOND DIFFERENCES (A1)
  // The code offset cancels in x[n] - 2 x[n-1] + x[n-2], so the codes are used directly.
  logic [9:0][11:0] sequence_codes;
  logic [7:0][13:0] difference_a1;
  logic             history_a1;

  assign sequence_codes = {codes, previous, before_previous};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      difference_a1[p] <= 14'(sequence_codes[p+2]) + 14'(sequence_codes[p]) - 14'({sequence_codes[p+1], 1'b0});
    end
    history_a1 <= history;
  end

  // MAGNITUDE COMPARE (A2)
  // For a negative difference, ~d equals |d| - 1, so the compare becomes greater or equal.
  logic [7:0] judged;
  logic [7:0] exceeds_a2;

  assign judged = {6'h3F, history_a1, history_a1};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (difference_a1[p][13]) begin
        exceeds_a2[p] <= judged[p] & (~difference_a1[p][12:0] >= threshold);
      end else begin
        exceeds_a2[p] <= judged[p] & (difference_a1[p][12:0] > threshold);
      end
    end
  end

  // EVENT (A3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_glitch <= 1'b0;
    end else begin
      evt_glitch <= valid_a2 & (|exceeds_a2);
    end
  end

endmodule
