// Register block of the capture: bus pipeline, configuration, held copies and interrupt.
module capture_registers
  import pangolin_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic [9:0]       reg_addr,
  input  logic             reg_we,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic             reg_err,
  output logic [31:0]      reg_rdata,

  output logic             arm,
  output logic             disarm,
  output logic             force_trigger,
  output logic             log_clear,
  output logic             sequence_restart,
  output logic             timestamp_load,
  output logic [1:0]       timestamp_load_mode,

  output logic [8:0]       post_rows,
  output logic [31:0]      holdoff_cycles,
  output logic             sequence_enable,
  output logic [1:0]       last_stage,
  output logic [3:0][64:0] stage_mask,
  output logic [3:0][15:0] match_limit,      // match count less one, 0 for a count of 0
  output logic [47:0]      timestamp_preset,
  output logic [3:0][31:0] tone_low,
  output logic [3:0][31:0] tone_high,
  output logic [16:0]      log_mask,
  output logic [15:0]      evt_out_mask,

  input  logic             armed,
  input  logic             trigger_recorded,
  input  logic             stopped,
  input  logic             log_full,
  input  logic [1:0]       stage,
  input  logic             holdoff_active,
  input  logic             timestamp_load_pending,
  input  logic [8:0]       log_count,
  input  logic [47:0]      timestamp,
  input  logic [3:0][47:0] stage_timestamp,
  input  logic [8:0]       trigger_row,
  input  logic [9:0]       rows_written,
  input  logic [3:0]       gap_seen,
  input  logic [3:0][8:0]  gap_first,
  input  logic [3:0][8:0]  gap_last,
  input  logic [3:0][9:0]  gap_after,
  input  logic [3:0][31:0] tone_magnitude,

  input  logic             trigger,
  input  logic             ring_stop,
  input  logic             log_full_pulse,
  output logic             tb_irq,

  output logic             log_read_start,
  output logic [7:0]       log_read_index,
  output logic             log_read_upper,
  input  logic             log_read_valid,
  input  logic [31:0]      log_read_data
);

  localparam int STAGES = 4;
  localparam logic [31:0] CAPTURE_ID = 32'h4341_0000;
  localparam logic [15:0] SOURCE_FIELDS = 16'h0007 | 16'(((1 << LIMIT_PAIRS) - 1) << 8);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_POST_ROWS = 10'h006;
  localparam logic [9:0] ADDR_HOLDOFF = 10'h007;
  localparam logic [9:0] ADDR_SEQ_CTRL = 10'h008;
  localparam logic [9:0] ADDR_STAGE = 10'h00C;          // mask 0, mask 1, configuration, every 4 words
  localparam logic [9:0] ADDR_STAGE_TS = 10'h020;       // low and high, every 2 words
  localparam logic [9:0] ADDR_TS_LOW = 10'h028;
  localparam logic [9:0] ADDR_TS_HIGH = 10'h029;
  localparam logic [9:0] ADDR_PRESET_LOW = 10'h02A;
  localparam logic [9:0] ADDR_PRESET_HIGH = 10'h02B;
  localparam logic [9:0] ADDR_TS_LOAD = 10'h02C;
  localparam logic [9:0] ADDR_TONE = 10'h030;           // low, high, magnitude, every 4 words
  localparam logic [9:0] ADDR_TRIG_ROW = 10'h040;
  localparam logic [9:0] ADDR_ROWS_WRITTEN = 10'h041;
  localparam logic [9:0] ADDR_GAP = 10'h044;            // first and last, every 2 words
  localparam logic [9:0] ADDR_LOG_MASK = 10'h060;
  localparam logic [9:0] ADDR_LOG_COUNT = 10'h061;
  localparam logic [9:0] ADDR_EVT_OUT_MASK = 10'h062;

  // Register selects
  localparam int SEL_ID = 0;
  localparam int SEL_CMD = 1;
  localparam int SEL_STATUS = 2;
  localparam int SEL_IRQ_STATUS = 3;
  localparam int SEL_IRQ_ENABLE = 4;
  localparam int SEL_POST_ROWS = 5;
  localparam int SEL_HOLDOFF = 6;
  localparam int SEL_SEQ_CTRL = 7;
  localparam int SEL_STAGE_MASK0 = 8;
  localparam int SEL_STAGE_MASK1 = 12;
  localparam int SEL_STAGE_CFG = 16;
  localparam int SEL_STAGE_TS_LOW = 20;
  localparam int SEL_STAGE_TS_HIGH = 24;
  localparam int SEL_TS_LOW = 28;
  localparam int SEL_TS_HIGH = 29;
  localparam int SEL_PRESET_LOW = 30;
  localparam int SEL_PRESET_HIGH = 31;
  localparam int SEL_TS_LOAD = 32;
  localparam int SEL_TONE_LOW = 33;
  localparam int SEL_TONE_HIGH = 37;
  localparam int SEL_TONE_MAG = 41;
  localparam int SEL_TRIG_ROW = 45;
  localparam int SEL_ROWS_WRITTEN = 46;
  localparam int SEL_GAP_FIRST = 47;
  localparam int SEL_GAP_LAST = 51;
  localparam int SEL_LOG_MASK = 55;
  localparam int SEL_LOG_COUNT = 56;
  localparam int SEL_EVT_OUT_MASK = 57;
  localparam int SELECTS = 58;

  logic          request;
  logic          write_q;
  logic [REG_ADDR_BITS-1:0] address;
  logic [31:0]   wdata;
  logic [SELECTS-1:0] decode;
  logic          log_region;
  logic          mapped;

  logic [SELECTS-1:0] select;
  logic          access_write;
  logic          access_read;
  logic          access_error;
  logic          access_log;
  logic [SELECTS-1:0] write_enable;
  logic          log_in_range;
  logic          log_refused;
  logic          ack_next;
  logic          err_next;
  logic [31:0]   rdata_next;
  logic [31:0]   read_value;
  logic [SELECTS-1:0][31:0] word;
  logic          command;
  logic          snap;

  logic [2:0]    irq_status;
  logic [2:0]    irq_enable;
  logic [2:0]    irq_clear;
  logic [STAGES-1:0][31:0] stage_mask_low;
  logic [STAGES-1:0][31:0] stage_mask_high;
  logic [STAGES-1:0]       stage_xtrig;
  logic [STAGES-1:0][15:0] match_count;
  logic [15:0]   written_match;
  logic [15:0]   written_match_minus;
  logic [15:0]   written_limit;
  logic [31:0]   status_value;

  logic [47:0]   held_timestamp;
  logic [STAGES-1:0][47:0] held_stage_timestamp;
  logic [8:0]    held_trigger_row;
  logic [9:0]    held_rows_written;
  logic [CONVERTERS-1:0]       held_gap_seen;
  logic [CONVERTERS-1:0][8:0]  held_gap_first;
  logic [CONVERTERS-1:0][8:0]  held_gap_last;
  logic [CONVERTERS-1:0][9:0]  held_gap_after;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    request <= reg_req;
  end

  capture_gated_register #(
    .WIDTH    (43),
    .USE_RESET(1'b0)
  ) u_request (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (reg_req),
    .d      ({reg_we, reg_addr, reg_wdata}),
    .q      ({write_q, address, wdata})
  );

  // DECODE
  always_comb begin
    decode = '0;
    decode[SEL_ID] = (address == ADDR_ID);
    decode[SEL_CMD] = (address == ADDR_CMD);
    decode[SEL_STATUS] = (address == ADDR_STATUS);
    decode[SEL_IRQ_STATUS] = (address == ADDR_IRQ_STATUS);
    decode[SEL_IRQ_ENABLE] = (address == ADDR_IRQ_ENABLE);
    decode[SEL_POST_ROWS] = (address == ADDR_POST_ROWS);
    decode[SEL_HOLDOFF] = (address == ADDR_HOLDOFF);
    decode[SEL_SEQ_CTRL] = (address == ADDR_SEQ_CTRL);
    for (int k = 0; k < STAGES; k++) begin
      decode[SEL_STAGE_MASK0 + k] = (address == ADDR_STAGE + 10'(4 * k));
      decode[SEL_STAGE_MASK1 + k] = (address == ADDR_STAGE + 10'(4 * k + 1));
      decode[SEL_STAGE_CFG + k] = (address == ADDR_STAGE + 10'(4 * k + 2));
      decode[SEL_STAGE_TS_LOW + k] = (address == ADDR_STAGE_TS + 10'(2 * k));
      decode[SEL_STAGE_TS_HIGH + k] = (address == ADDR_STAGE_TS + 10'(2 * k + 1));
    end
    decode[SEL_TS_LOW] = (address == ADDR_TS_LOW);
    decode[SEL_TS_HIGH] = (address == ADDR_TS_HIGH);
    decode[SEL_PRESET_LOW] = (address == ADDR_PRESET_LOW);
    decode[SEL_PRESET_HIGH] = (address == ADDR_PRESET_HIGH);
    decode[SEL_TS_LOAD] = (address == ADDR_TS_LOAD);
    for (int c = 0; c < CONVERTERS; c++) begin
      decode[SEL_TONE_LOW + c] = (address == ADDR_TONE + 10'(4 * c));
      decode[SEL_TONE_HIGH + c] = (address == ADDR_TONE + 10'(4 * c + 1));
      decode[SEL_TONE_MAG + c] = (address == ADDR_TONE + 10'(4 * c + 2));
      decode[SEL_GAP_FIRST + c] = (address == ADDR_GAP + 10'(2 * c));
      decode[SEL_GAP_LAST + c] = (address == ADDR_GAP + 10'(2 * c + 1));
    end
    decode[SEL_TRIG_ROW] = (address == ADDR_TRIG_ROW);
    decode[SEL_ROWS_WRITTEN] = (address == ADDR_ROWS_WRITTEN);
    decode[SEL_LOG_MASK] = (address == ADDR_LOG_MASK);
    decode[SEL_LOG_COUNT] = (address == ADDR_LOG_COUNT);
    decode[SEL_EVT_OUT_MASK] = (address == ADDR_EVT_OUT_MASK);
  end

  assign log_region = address[9];
  assign mapped = (|decode) | log_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_error <= 1'b0;
      access_log <= 1'b0;
    end else begin
      select <= decode & {SELECTS{request}};
      access_write <= request & write_q;
      access_read <= request & ~write_q;
      access_error <= request & ~mapped;
      access_log <= request & log_region;
    end
  end

  // ACCESS
  // Writes and commands take effect from the cycle after this stage. A log
  // read below the count waits in the log for a cycle without an entry write.
  assign write_enable = select & {SELECTS{access_write}};
  assign log_read_index = address[8:1];
  assign log_read_upper = address[0];
  assign log_in_range = {1'b0, log_read_index} < log_count;
  assign log_read_start = access_read & access_log & log_in_range;
  assign log_refused = access_read & access_log & ~log_in_range;

  assign ack_next = access_write | (access_read & ~access_log) | log_refused | log_read_valid;
  assign err_next = ((access_write | access_read) & access_error) | log_refused;

  always_comb begin
    if (log_read_valid) begin
      rdata_next = log_read_data;
    end else if (access_read) begin
      rdata_next = read_value;
    end else begin
      rdata_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= ack_next;
      reg_err <= err_next;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= rdata_next;
  end

  // COMMANDS
  assign command = write_enable[SEL_CMD];
  assign arm = command & wdata[0];
  assign disarm = command & wdata[1];
  assign force_trigger = command & wdata[2];
  assign snap = command & wdata[3];
  assign log_clear = command & wdata[4];
  assign sequence_restart = command & wdata[5];
  assign timestamp_load = write_enable[SEL_TS_LOAD];
  assign timestamp_load_mode = wdata[1:0];

  // INTERRUPT
  assign irq_clear = write_enable[SEL_IRQ_STATUS] ? wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      tb_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {log_full_pulse, ring_stop, trigger};
      tb_irq <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION
  capture_gated_register #(
    .WIDTH(3)
  ) u_irq_enable (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_IRQ_ENABLE]),
    .d      (wdata[2:0]),
    .q      (irq_enable)
  );

  capture_gated_register #(
    .WIDTH      (9),
    .RESET_VALUE(9'd256)
  ) u_post_rows (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_POST_ROWS]),
    .d      (wdata[8:0]),
    .q      (post_rows)
  );

  capture_gated_register #(
    .WIDTH(32)
  ) u_holdoff (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_HOLDOFF]),
    .d      (wdata),
    .q      (holdoff_cycles)
  );

  capture_gated_register #(
    .WIDTH(3)
  ) u_sequence_control (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_SEQ_CTRL]),
    .d      ({wdata[5:4], wdata[0]}),
    .q      ({last_stage, sequence_enable})
  );

  // The sequencer compares its count with the match count less one, which is
  // kept beside the count so that no decrement lies in the trigger path.
  assign written_match = wdata[31:16];

  capture_prefix_adder #(
    .WIDTH(16)
  ) u_match_decrement (
    .a       (written_match),
    .b       ('1),
    .carry_in(1'b0),
    .sum     (written_match_minus)
  );

  assign written_limit = (written_match == 16'd0) ? 16'd0 : written_match_minus;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    capture_gated_register #(
      .WIDTH(32)
    ) u_mask_low (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_STAGE_MASK0 + k]),
      .d      (wdata & {2{SOURCE_FIELDS}}),
      .q      (stage_mask_low[k])
    );

    capture_gated_register #(
      .WIDTH(32)
    ) u_mask_high (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_STAGE_MASK1 + k]),
      .d      (wdata & {2{SOURCE_FIELDS}}),
      .q      (stage_mask_high[k])
    );

    capture_gated_register #(
      .WIDTH      (17),
      .RESET_VALUE(17'h0_0002)
    ) u_config (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_STAGE_CFG + k]),
      .d      ({wdata[31:16], wdata[0]}),
      .q      ({match_count[k], stage_xtrig[k]})
    );

    capture_gated_register #(
      .WIDTH(16)
    ) u_limit (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_STAGE_CFG + k]),
      .d      (written_limit),
      .q      (match_limit[k])
    );

    assign stage_mask[k] = {stage_xtrig[k], stage_mask_high[k], stage_mask_low[k]};
  end

  capture_gated_register #(
    .WIDTH(32)
  ) u_preset_low (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_PRESET_LOW]),
    .d      (wdata),
    .q      (timestamp_preset[31:0])
  );

  capture_gated_register #(
    .WIDTH(16)
  ) u_preset_high (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_PRESET_HIGH]),
    .d      (wdata[15:0]),
    .q      (timestamp_preset[47:32])
  );

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_tone
    capture_gated_register #(
      .WIDTH(32)
    ) u_low (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_TONE_LOW + c]),
      .d      (wdata),
      .q      (tone_low[c])
    );

    capture_gated_register #(
      .WIDTH      (32),
      .RESET_VALUE(32'hFFFF_FFFF)
    ) u_high (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .load   (write_enable[SEL_TONE_HIGH + c]),
      .d      (wdata),
      .q      (tone_high[c])
    );
  end

  capture_gated_register #(
    .WIDTH(17)
  ) u_log_mask (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_LOG_MASK]),
    .d      (wdata[16:0]),
    .q      (log_mask)
  );

  capture_gated_register #(
    .WIDTH(16)
  ) u_evt_out_mask (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_enable[SEL_EVT_OUT_MASK]),
    .d      (wdata[15:0]),
    .q      (evt_out_mask)
  );

  // HELD REGISTERS
  capture_gated_register #(
    .WIDTH(48 * (STAGES + 1))
  ) u_held_timestamps (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (snap),
    .d      ({stage_timestamp, timestamp}),
    .q      ({held_stage_timestamp, held_timestamp})
  );

  capture_gated_register #(
    .WIDTH(19)
  ) u_held_ring (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (snap),
    .d      ({rows_written, trigger_row}),
    .q      ({held_rows_written, held_trigger_row})
  );

  capture_gated_register #(
    .WIDTH(CONVERTERS * 29)
  ) u_held_gaps (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (snap),
    .d      ({gap_seen, gap_first, gap_last, gap_after}),
    .q      ({held_gap_seen, held_gap_first, held_gap_last, held_gap_after})
  );

  // READ MULTIPLEXER
  // Every readable word is placed at its select index, then the selected one
  // is taken by an AND-OR, since at most one select is high.
  assign status_value = {7'd0, log_count, 8'd0, timestamp_load_pending, holdoff_active, stage, log_full, stopped, trigger_recorded, armed};

  assign word[SEL_ID] = CAPTURE_ID;
  assign word[SEL_CMD] = '0;
  assign word[SEL_STATUS] = status_value;
  assign word[SEL_IRQ_STATUS] = {29'd0, irq_status};
  assign word[SEL_IRQ_ENABLE] = {29'd0, irq_enable};
  assign word[SEL_POST_ROWS] = {23'd0, post_rows};
  assign word[SEL_HOLDOFF] = holdoff_cycles;
  assign word[SEL_SEQ_CTRL] = {26'd0, last_stage, 3'd0, sequence_enable};
  assign word[SEL_TS_LOW] = held_timestamp[31:0];
  assign word[SEL_TS_HIGH] = {16'd0, held_timestamp[47:32]};
  assign word[SEL_PRESET_LOW] = timestamp_preset[31:0];
  assign word[SEL_PRESET_HIGH] = {16'd0, timestamp_preset[47:32]};
  assign word[SEL_TS_LOAD] = '0;
  assign word[SEL_TRIG_ROW] = {23'd0, held_trigger_row};
  assign word[SEL_ROWS_WRITTEN] = {22'd0, held_rows_written};
  assign word[SEL_LOG_MASK] = {15'd0, log_mask};
  assign word[SEL_LOG_COUNT] = {23'd0, log_count};
  assign word[SEL_EVT_OUT_MASK] = {16'd0, evt_out_mask};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_word
    assign word[SEL_STAGE_MASK0 + k] = stage_mask_low[k];
    assign word[SEL_STAGE_MASK1 + k] = stage_mask_high[k];
    assign word[SEL_STAGE_CFG + k] = {match_count[k], 15'd0, stage_xtrig[k]};
    assign word[SEL_STAGE_TS_LOW + k] = held_stage_timestamp[k][31:0];
    assign word[SEL_STAGE_TS_HIGH + k] = {16'd0, held_stage_timestamp[k][47:32]};
  end

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_converter_word
    assign word[SEL_TONE_LOW + c] = tone_low[c];
    assign word[SEL_TONE_HIGH + c] = tone_high[c];
    assign word[SEL_TONE_MAG + c] = tone_magnitude[c];
    assign word[SEL_GAP_FIRST + c] = {held_gap_seen[c], 22'd0, held_gap_first[c]};
    assign word[SEL_GAP_LAST + c] = {6'd0, held_gap_after[c], 7'd0, held_gap_last[c]};
  end

  always_comb begin
    read_value = '0;
    for (int k = 0; k < SELECTS; k++) begin
      read_value = read_value | ({32{select[k]}} & word[k]);
    end
  end

endmodule
