// Capture partition: trigger sequencer, tone check, sample ring and event log.
module capture
  import pangolin_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [383:0]             smp_data,
  input  logic [3:0]               smp_valid,
  input  logic [3:0]               evt_glitch,
  input  logic [4*LIMIT_PAIRS-1:0] evt_limit,
  input  logic [3:0]               evt_ovr,
  input  logic [95:0]              tone_i,
  input  logic [95:0]              tone_q,
  input  logic [3:0]               tone_valid,
  input  logic                     xtrig_in,
  input  logic                     reg_req,
  input  logic [9:0]               reg_addr,
  input  logic                     reg_we,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_err,
  output logic [31:0]              reg_rdata,
  input  logic                     ring_rd_req,
  input  logic [9:0]               ring_rd_offset,
  output logic                     ring_rd_ack,
  output logic                     ring_rd_err,
  output logic [383:0]             ring_rd_data,
  output logic                     tb_trig,
  output logic [3:0]               tb_evt,
  output logic                     tb_irq,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic rst_n_q;
  logic reset;

  logic [ROW_BITS-1:0]      smp_data_q;
  logic [3:0]               smp_valid_q;
  logic [3:0]               glitch_q;
  logic [4*LIMIT_PAIRS-1:0] limit_q;
  logic [3:0]               ovr_q;
  logic                     xtrig_q;
  logic [3:0]               tone_flag;

  logic [64:0] source;
  logic [LOG_GROUPS-1:0] groups;
  logic [LOG_GROUPS-1:0] groups_previous;
  logic [LOG_GROUPS-1:0] rising;

  logic             arm;
  logic             disarm;
  logic             force_trigger;
  logic             log_clear;
  logic             sequence_restart;
  logic             timestamp_load;
  logic [1:0]       timestamp_load_mode;
  logic [8:0]       post_rows;
  logic [31:0]      holdoff_cycles;
  logic             sequence_enable;
  logic [1:0]       last_stage;
  logic [3:0][64:0] stage_mask;
  logic [3:0][15:0] match_limit;
  logic [47:0]      timestamp_preset;
  logic [3:0][31:0] tone_low;
  logic [3:0][31:0] tone_high;
  logic [16:0]      log_mask;
  logic [15:0]      evt_out_mask;

  logic [TS_BITS-1:0] timestamp;
  logic             timestamp_load_pending;
  logic             trigger;
  logic [1:0]       stage;
  logic             holdoff_active;
  logic [3:0][47:0] stage_timestamp;
  logic [3:0][31:0] tone_magnitude;

  logic             armed;
  logic             trigger_recorded;
  logic             stopped;
  logic             ring_stop;
  logic [8:0]       trigger_row;
  logic [9:0]       rows_written;
  logic [3:0]       gap_seen;
  logic [3:0][8:0]  gap_first;
  logic [3:0][8:0]  gap_last;
  logic [3:0][9:0]  gap_after;

  logic             log_read_start;
  logic [7:0]       log_read_index;
  logic             log_read_upper;
  logic             log_read_valid;
  logic [31:0]      log_read_data;
  logic [8:0]       log_count;
  logic             log_full;
  logic             log_full_pulse;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_valid_q <= smp_valid;
    glitch_q <= evt_glitch;
    limit_q <= evt_limit;
    ovr_q <= evt_ovr;
    xtrig_q <= xtrig_in;
  end

  // SOURCES AND GROUPS
  always_comb begin
    source = '0;
    for (int c = 0; c < CONVERTERS; c++) begin
      source[16*c] = glitch_q[c];
      source[16*c + 1] = ovr_q[c];
      source[16*c + 2] = tone_flag[c];
      source[16*c + 8 +: LIMIT_PAIRS] = limit_q[LIMIT_PAIRS*c +: LIMIT_PAIRS];
      groups[4*c] = glitch_q[c];
      groups[4*c + 1] = |limit_q[LIMIT_PAIRS*c +: LIMIT_PAIRS];
      groups[4*c + 2] = ovr_q[c];
      groups[4*c + 3] = tone_flag[c];
    end
    source[64] = xtrig_q;
    groups[16] = xtrig_q;
  end

  // Edges are taken against the previous cycle even in reset, so a source
  // that stays high through a reset does not count as rising afterwards.
  always_ff @(posedge clk) begin
    groups_previous <= groups;
  end

  assign rising = groups & ~groups_previous;

  // EVENT OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      tb_evt <= '0;
    end else begin
      for (int c = 0; c < CONVERTERS; c++) begin
        tb_evt[c] <= |(groups[4*c +: 4] & evt_out_mask[4*c +: 4]);
      end
    end
  end

  assign tb_trig = trigger;
  assign scan_out = '0;

  // REGISTERS
  capture_registers u_registers (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_addr              (reg_addr),
    .reg_we                (reg_we),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_err               (reg_err),
    .reg_rdata             (reg_rdata),
    .arm                   (arm),
    .disarm                (disarm),
    .force_trigger         (force_trigger),
    .log_clear             (log_clear),
    .sequence_restart      (sequence_restart),
    .timestamp_load        (timestamp_load),
    .timestamp_load_mode   (timestamp_load_mode),
    .post_rows             (post_rows),
    .holdoff_cycles        (holdoff_cycles),
    .sequence_enable       (sequence_enable),
    .last_stage            (last_stage),
    .stage_mask            (stage_mask),
    .match_limit           (match_limit),
    .timestamp_preset      (timestamp_preset),
    .tone_low              (tone_low),
    .tone_high             (tone_high),
    .log_mask              (log_mask),
    .evt_out_mask          (evt_out_mask),
    .armed                 (armed),
    .trigger_recorded      (trigger_recorded),
    .stopped               (stopped),
    .log_full              (log_full),
    .stage                 (stage),
    .holdoff_active        (holdoff_active),
    .timestamp_load_pending(timestamp_load_pending),
    .log_count             (log_count),
    .timestamp             (timestamp),
    .stage_timestamp       (stage_timestamp),
    .trigger_row           (trigger_row),
    .rows_written          (rows_written),
    .gap_seen              (gap_seen),
    .gap_first             (gap_first),
    .gap_last              (gap_last),
    .gap_after             (gap_after),
    .tone_magnitude        (tone_magnitude),
    .trigger               (trigger),
    .ring_stop             (ring_stop),
    .log_full_pulse        (log_full_pulse),
    .tb_irq                (tb_irq),
    .log_read_start        (log_read_start),
    .log_read_index        (log_read_index),
    .log_read_upper        (log_read_upper),
    .log_read_valid        (log_read_valid),
    .log_read_data         (log_read_data)
  );

  // TIMESTAMP
  capture_timestamp u_timestamp (
    .clk         (clk),
    .reset       (reset),
    .preset      (timestamp_preset),
    .load_command(timestamp_load),
    .load_mode   (timestamp_load_mode),
    .trigger     (trigger),
    .xtrig_rise  (rising[16]),
    .timestamp   (timestamp),
    .load_pending(timestamp_load_pending)
  );

  // SEQUENCER
  capture_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .source          (source),
    .stage_mask      (stage_mask),
    .match_limit     (match_limit),
    .sequence_enable (sequence_enable),
    .last_stage      (last_stage),
    .holdoff_cycles  (holdoff_cycles),
    .force_trigger   (force_trigger),
    .sequence_restart(sequence_restart),
    .timestamp       (timestamp),
    .trigger         (trigger),
    .stage           (stage),
    .holdoff_active  (holdoff_active),
    .stage_timestamp (stage_timestamp)
  );

  // TONE CHECK
  capture_tone u_tone (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_valid    (tone_valid),
    .tone_low      (tone_low),
    .tone_high     (tone_high),
    .tone_flag     (tone_flag),
    .tone_magnitude(tone_magnitude)
  );

  // RING
  capture_ring u_ring (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .smp_data        (smp_data_q),
    .smp_valid       (smp_valid_q),
    .arm             (arm),
    .disarm          (disarm),
    .trigger         (trigger),
    .post_rows       (post_rows),
    .ring_rd_req     (ring_rd_req),
    .ring_rd_offset  (ring_rd_offset),
    .ring_rd_ack     (ring_rd_ack),
    .ring_rd_err     (ring_rd_err),
    .ring_rd_data    (ring_rd_data),
    .armed           (armed),
    .trigger_recorded(trigger_recorded),
    .stopped         (stopped),
    .stop_pulse      (ring_stop),
    .trigger_row     (trigger_row),
    .rows_written    (rows_written),
    .gap_seen        (gap_seen),
    .gap_first       (gap_first),
    .gap_last        (gap_last),
    .gap_after       (gap_after)
  );

  // EVENT LOG
  capture_log u_log (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .rising    (rising),
    .timestamp (timestamp[46:0]),
    .log_mask  (log_mask),
    .log_clear (log_clear),
    .read_start(log_read_start),
    .read_index(log_read_index),
    .read_upper(log_read_upper),
    .read_valid(log_read_valid),
    .read_data (log_read_data),
    .count     (log_count),
    .full      (log_full),
    .full_pulse(log_full_pulse)
  );

endmodule
