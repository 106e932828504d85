// Free-running 48-bit timestamp with preset loads.
module capture_timestamp (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] preset,
  input  logic        load_command,     // TS_LOAD written
  input  logic [1:0]  load_mode,
  input  logic        trigger,          // trigger register, high the cycle before tb_trig at the pin
  input  logic        xtrig_rise,       // rising edge in the input register, 2 cycles after the pin
  output logic [47:0] timestamp,        // the stamp of this cycle
  output logic        load_pending
);

  localparam logic [1:0] MODE_NOW = 2'd1;
  localparam logic [1:0] MODE_TRIGGER = 2'd2;
  localparam logic [1:0] MODE_XTRIG = 2'd3;

  // The cross-trigger edge is seen 2 cycles after the pin and the counter is
  // loaded one cycle later, so the preset is advanced by 3 for the counter and
  // by 2 for the stamps taken in the cycle of the edge itself.
  localparam logic [47:0] XTRIG_EDGE_LEAD = 48'd2;
  localparam logic [47:0] XTRIG_LOAD_LEAD = 48'd3;

  logic        pending_trigger;
  logic        pending_xtrig;
  logic        load_preset;
  logic        load_ahead;
  logic [47:0] preset_edge;
  logic [47:0] preset_ahead;
  logic [47:0] counter;
  logic [47:0] counter_plus;
  logic [47:0] counter_next;

  // LOAD SELECT
  assign load_preset = (load_command & (load_mode == MODE_NOW)) | (pending_trigger & trigger);
  assign load_ahead = pending_xtrig & xtrig_rise & ~load_preset;

  capture_prefix_adder #(
    .WIDTH(48)
  ) u_preset_edge (
    .a       (preset),
    .b       (XTRIG_EDGE_LEAD),
    .carry_in(1'b0),
    .sum     (preset_edge)
  );

  capture_prefix_adder #(
    .WIDTH(48)
  ) u_preset_ahead (
    .a       (preset),
    .b       (XTRIG_LOAD_LEAD),
    .carry_in(1'b0),
    .sum     (preset_ahead)
  );

  // One 48-bit incrementer without a split carry, because a stamp can be
  // taken in any cycle.
  capture_prefix_adder #(
    .WIDTH(48)
  ) u_increment (
    .a       (counter),
    .b       (48'd0),
    .carry_in(1'b1),
    .sum     (counter_plus)
  );

  always_comb begin
    if (load_preset) begin
      counter_next = preset;
    end else if (load_ahead) begin
      counter_next = preset_ahead;
    end else begin
      counter_next = counter_plus;
    end
  end

  // COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      counter <= counter_next;
    end
  end

  assign timestamp = load_ahead ? preset_edge : counter;

  // PENDING LOADS
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_trigger <= 1'b0;
      pending_xtrig <= 1'b0;
    end else if (load_command) begin
      pending_trigger <= (load_mode == MODE_TRIGGER);
      pending_xtrig <= (load_mode == MODE_XTRIG);
    end else begin
      pending_trigger <= pending_trigger & ~trigger;
      pending_xtrig <= pending_xtrig & ~xtrig_rise;
    end
  end

  assign load_pending = pending_trigger | pending_xtrig;

endmodule
