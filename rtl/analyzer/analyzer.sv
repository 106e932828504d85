// Per-converter analyzer partition: events, statistics, tone correlator and code map.
module analyzer
  import pangolin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [95:0]            smp_data,
  input  logic [7:0]             smp_ovr,
  input  logic                   smp_valid,
  input  logic                   sync_start,
  input  logic                   reg_req,
  input  logic [9:0]             reg_addr,
  input  logic                   reg_we,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  output logic [31:0]            reg_rdata,
  output logic                   evt_glitch,
  output logic [LIMIT_PAIRS-1:0] evt_limit,
  output logic                   evt_ovr,
  output logic [23:0]            tone_i,
  output logic [23:0]            tone_q,
  output logic                   tone_valid,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // INPUT REGISTERS (A0)
  logic        reset_n;
  logic [95:0] samples_a0;
  logic [7:0]  overrange_a0;
  logic        valid_a0;
  logic        sync_a0;
  logic        request;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    samples_a0 <= smp_data;
    overrange_a0 <= smp_ovr;
    address <= reg_addr;
    write <= reg_we;
    write_data <= reg_wdata;
  end

  // These three take the reset pin rather than its registered copy, so that a request or sample
  // in the first cycle after reset is kept, and the logic behind them is out of reset one cycle later.
  always_ff @(posedge clk) begin
    valid_a0 <= smp_valid & rst_n;
    sync_a0 <= sync_start & rst_n;
    request <= reg_req & rst_n;
  end

  // SAMPLE PIPELINE (A1 TO A3)
  // The correlator reads its coefficients at A2, where a row fetched on sync_start has just arrived,
  // and multiplies at A3.
  logic [95:0] samples_a1;
  logic [95:0] samples_a2;
  logic [95:0] samples_a3;
  logic        valid_a1;
  logic        valid_a2;

  always_ff @(posedge clk) begin
    samples_a1 <= samples_a0;
    samples_a2 <= samples_a1;
    samples_a3 <= samples_a2;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_a1 <= 1'b0;
      valid_a2 <= 1'b0;
    end else begin
      valid_a1 <= valid_a0;
      valid_a2 <= valid_a1;
    end
  end

  // REGISTER BLOCK
  logic                         run;
  logic                         map_enable;
  logic [7:0]                   window_periods;
  logic [4:0]                   tone_shift;
  logic [12:0]                  glitch_threshold;
  logic [LIMIT_PAIRS-1:0][11:0] low_bound;
  logic [LIMIT_PAIRS-1:0][11:0] high_bound;
  logic                         snap;
  logic                         map_clear;
  logic                         map_busy;
  logic                         window_active;
  logic                         held_valid;
  logic [15:0]                  held_number;
  logic [47:0]                  held_sum;
  logic [47:0]                  held_square;
  logic [11:0]                  held_minimum;
  logic [11:0]                  held_maximum;
  logic [47:0]                  held_i;
  logic [47:0]                  held_q;
  logic                         map_read;
  logic [5:0]                   map_read_row;
  logic [63:0]                  map_read_data;
  logic                         coef_word_write;
  logic [5:0]                   coef_word_row;
  logic [2:0]                   coef_word_index;
  logic [31:0]                  coef_word_data;
  logic                         coef_completes_row;
  logic                         coef_row_written;
  logic                         coef_table_read;
  logic [5:0]                   coef_table_row;
  logic                         coef_table_grant;
  logic [255:0]                 coef_read_data;
  logic [5:0]                   coef_stage_row;
  logic [255:0]                 coef_stage_data;

  analyzer_registers u_registers (
    .clk               (clk),
    .rst_n             (reset_n),
    .reset_pin_n       (rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .address           (address),
    .write             (write),
    .write_data        (write_data),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .run               (run),
    .map_enable        (map_enable),
    .window_periods    (window_periods),
    .tone_shift        (tone_shift),
    .glitch_threshold  (glitch_threshold),
    .low_bound         (low_bound),
    .high_bound        (high_bound),
    .snap              (snap),
    .map_clear         (map_clear),
    .evt_glitch        (evt_glitch),
    .evt_ovr           (evt_ovr),
    .evt_limit         (evt_limit),
    .map_busy          (map_busy),
    .window_active     (window_active),
    .held_valid        (held_valid),
    .held_number       (held_number),
    .held_sum          (held_sum),
    .held_square       (held_square),
    .held_minimum      (held_minimum),
    .held_maximum      (held_maximum),
    .held_i            (held_i),
    .held_q            (held_q),
    .map_read          (map_read),
    .map_read_row      (map_read_row),
    .map_read_data     (map_read_data),
    .coef_word_write   (coef_word_write),
    .coef_word_row     (coef_word_row),
    .coef_word_index   (coef_word_index),
    .coef_word_data    (coef_word_data),
    .coef_completes_row(coef_completes_row),
    .coef_row_written  (coef_row_written),
    .coef_table_read   (coef_table_read),
    .coef_table_row    (coef_table_row),
    .coef_table_grant  (coef_table_grant),
    .coef_read_data    (coef_read_data)
  );

  // EVENTS (A1 TO A3)
  glitch_detect u_glitch (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .samples     (samples_a0),
    .sample_valid(valid_a0),
    .valid_a2    (valid_a2),
    .threshold   (glitch_threshold),
    .evt_glitch  (evt_glitch)
  );

  range_check u_range (
    .clk       (clk),
    .rst_n     (reset_n),
    .samples   (samples_a0),
    .overrange (overrange_a0),
    .valid_a2  (valid_a2),
    .low_bound (low_bound),
    .high_bound(high_bound),
    .evt_limit (evt_limit),
    .evt_ovr   (evt_ovr)
  );

  // MISSING-CODE MAP
  code_map u_code_map (
    .clk         (clk),
    .rst_n       (reset_n),
    .samples     (samples_a0),
    .sample_valid(valid_a0),
    .sync_start  (sync_a0),
    .map_enable  (map_enable),
    .clear_start (map_clear),
    .read_enable (map_read),
    .read_row    (map_read_row),
    .read_data   (map_read_data),
    .clear_busy  (map_busy)
  );

  // WINDOW CONTROL
  logic        coef_slot;
  logic        coef_half;
  logic        accumulate;
  logic        restart;
  logic        discard;
  logic        latch;
  logic        prefetch_read;
  logic [5:0]  prefetch_row;
  logic [15:0] close_number;
  logic [4:0]  close_shift;

  window_control u_window (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .sample_valid  (valid_a0),
    .sync_start    (sync_a0),
    .run           (run),
    .window_periods(window_periods),
    .tone_shift    (tone_shift),
    .coef_slot     (coef_slot),
    .coef_half     (coef_half),
    .accumulate    (accumulate),
    .restart       (restart),
    .discard       (discard),
    .latch         (latch),
    .prefetch_read (prefetch_read),
    .prefetch_row  (prefetch_row),
    .window_active (window_active),
    .close_number  (close_number),
    .close_shift   (close_shift)
  );

  // COEFFICIENT TABLE
  coef_ram u_coef_ram (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .prefetch_read     (prefetch_read),
    .prefetch_row      (prefetch_row),
    .word_write        (coef_word_write),
    .word_row          (coef_word_row),
    .word_index        (coef_word_index),
    .word_data         (coef_word_data),
    .word_completes_row(coef_completes_row),
    .table_read        (coef_table_read),
    .table_row         (coef_table_row),
    .table_read_grant  (coef_table_grant),
    .row_written       (coef_row_written),
    .stage_row         (coef_stage_row),
    .stage_data        (coef_stage_data),
    .read_data         (coef_read_data)
  );

  // STATISTICS AND CORRELATOR (A3 TO A7)
  logic [47:0] sum_total;
  logic [47:0] square_total;
  logic [11:0] minimum_code;
  logic [11:0] maximum_code;
  logic [47:0] i_total;
  logic [47:0] q_total;

  window_statistics u_statistics (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .samples     (samples_a3),
    .accumulate  (accumulate),
    .restart     (restart),
    .sum_total   (sum_total),
    .square_total(square_total),
    .minimum_code(minimum_code),
    .maximum_code(maximum_code)
  );

  tone_correlator u_correlator (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .samples      (samples_a3),
    .coef_slot    (coef_slot),
    .coef_half    (coef_half),
    .prefetch_read(prefetch_read),
    .prefetch_row (prefetch_row),
    .table_data   (coef_read_data),
    .row_written  (coef_row_written),
    .stage_row    (coef_stage_row),
    .stage_data   (coef_stage_data),
    .accumulate   (accumulate),
    .restart      (restart),
    .i_total      (i_total),
    .q_total      (q_total)
  );

  // RESULTS (A8)
  logic [47:0] i_latched;
  logic [47:0] q_latched;

  window_results u_results (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .latch        (latch),
    .discard      (discard),
    .snap         (snap),
    .window_number(close_number),
    .sum_total    (sum_total),
    .square_total (square_total),
    .minimum_code (minimum_code),
    .maximum_code (maximum_code),
    .i_total      (i_total),
    .q_total      (q_total),
    .i_latched    (i_latched),
    .q_latched    (q_latched),
    .held_valid   (held_valid),
    .held_number  (held_number),
    .held_sum     (held_sum),
    .held_square  (held_square),
    .held_minimum (held_minimum),
    .held_maximum (held_maximum),
    .held_i       (held_i),
    .held_q       (held_q)
  );

  // TONE OUTPUT (A9, A10)
  tone_output u_tone (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .latch     (latch),
    .i_latched (i_latched),
    .q_latched (q_latched),
    .shift     (close_shift),
    .tone_i    (tone_i),
    .tone_q    (tone_q),
    .tone_valid(tone_valid)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
