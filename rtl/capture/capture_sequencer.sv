// Four-stage trigger sequencer with holdoff and stage timestamps.
module capture_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [64:0]      source,           // converter c at [16c +: 16], xtrig_in at 64
  input  logic [3:0][64:0] stage_mask,
  input  logic [3:0][15:0] match_limit,      // match count less one
  input  logic             sequence_enable,
  input  logic [1:0]       last_stage,
  input  logic [31:0]      holdoff_cycles,
  input  logic             force_trigger,
  input  logic             sequence_restart,
  input  logic [47:0]      timestamp,
  output logic             trigger,
  output logic [1:0]       stage,
  output logic             holdoff_active,
  output logic [3:0][47:0] stage_timestamp
);

  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_hit;
  logic [47:0]       event_timestamp;
  logic [15:0]       count;
  logic [15:0]       count_plus;
  logic [STAGES-1:0] below_match;
  logic [31:0]       holdoff_count;
  logic [31:0]       holdoff_minus;
  logic              counting;
  logic              hit;
  logic              reached;
  logic              complete;
  logic              sequence_done;
  logic              fire;
  logic              rewind;

  // STAGE MATCH
  // Every stage is matched in parallel, so a stage that starts in the cycle
  // after a completion judges that cycle's events with its own mask.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_hit <= '0;
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        stage_hit[k] <= |(source & stage_mask[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    event_timestamp <= timestamp;
  end

  // COUNT AND COMPLETION
  assign counting = sequence_enable & ~sequence_restart & ~holdoff_active;
  assign hit = counting & stage_hit[stage];

  capture_prefix_adder #(
    .WIDTH(16)
  ) u_count_increment (
    .a       (count),
    .b       (16'd0),
    .carry_in(1'b1),
    .sum     (count_plus)
  );

  // The hit that brings the count to the match count completes the stage.
  // Every stage limit is compared in parallel to keep the stage select last.
  for (genvar k = 0; k < STAGES; k++) begin : g_match
    capture_less_than #(
      .WIDTH(16)
    ) u_match (
      .a   (count),
      .b   (match_limit[k]),
      .less(below_match[k])
    );
  end

  assign reached = ~below_match[stage];
  assign complete = hit & reached;
  assign sequence_done = complete & (stage >= last_stage);

  // A forced trigger leaves the stage and its count as they are.
  assign fire = (sequence_done | force_trigger) & ~holdoff_active;
  assign rewind = sequence_done | sequence_restart | ~sequence_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
      count <= '0;
    end else if (rewind) begin
      stage <= '0;
      count <= '0;
    end else if (complete) begin
      stage <= stage + 2'd1;
      count <= '0;
    end else if (hit) begin
      count <= count_plus;
    end
  end

  // TRIGGER AND HOLDOFF
  // The active flag is kept as a register beside the count, equal to a
  // nonzero count, so that no 32-bit zero test lies in the trigger path.
  capture_prefix_adder #(
    .WIDTH(32)
  ) u_holdoff_decrement (
    .a       (holdoff_count),
    .b       ('1),
    .carry_in(1'b0),
    .sum     (holdoff_minus)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      trigger <= 1'b0;
      holdoff_count <= '0;
      holdoff_active <= 1'b0;
    end else begin
      trigger <= fire;
      if (fire) begin
        holdoff_count <= holdoff_cycles;
        holdoff_active <= |holdoff_cycles;
      end else if (holdoff_active) begin
        holdoff_count <= holdoff_minus;
        holdoff_active <= |holdoff_count[31:1];
      end
    end
  end

  // STAGE TIMESTAMPS
  for (genvar k = 0; k < STAGES; k++) begin : g_stage_timestamp
    capture_gated_register #(
      .WIDTH(48)
    ) u_timestamp (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (complete & (stage == k[1:0])),
      .d      (event_timestamp),
      .q      (stage_timestamp[k])
    );
  end

endmodule
