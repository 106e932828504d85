// Analyzer register block: decode, configuration, sticky status and the read path.
module analyzer_registers
  import pangolin_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset_pin_n,
  input  logic                         scan_en,
  input  logic                         request,
  input  logic [9:0]                   address,
  input  logic                         write,
  input  logic [31:0]                  write_data,
  output logic                         reg_ack,
  output logic                         reg_err,
  output logic [31:0]                  reg_rdata,
  output logic                         run,
  output logic                         map_enable,
  output logic [7:0]                   window_periods,
  output logic [4:0]                   tone_shift,
  output logic [12:0]                  glitch_threshold,
  output logic [LIMIT_PAIRS-1:0][11:0] low_bound,
  output logic [LIMIT_PAIRS-1:0][11:0] high_bound,
  output logic                         snap,
  output logic                         map_clear,
  input  logic                         evt_glitch,
  input  logic                         evt_ovr,
  input  logic [LIMIT_PAIRS-1:0]       evt_limit,
  input  logic                         map_busy,
  input  logic                         window_active,
  input  logic                         held_valid,
  input  logic [15:0]                  held_number,
  input  logic [47:0]                  held_sum,
  input  logic [47:0]                  held_square,
  input  logic [11:0]                  held_minimum,
  input  logic [11:0]                  held_maximum,
  input  logic [47:0]                  held_i,
  input  logic [47:0]                  held_q,
  output logic                         map_read,
  output logic [5:0]                   map_read_row,
  input  logic [63:0]                  map_read_data,
  output logic                         coef_word_write,
  output logic [5:0]                   coef_word_row,
  output logic [2:0]                   coef_word_index,
  output logic [31:0]                  coef_word_data,
  input  logic                         coef_completes_row,
  input  logic                         coef_row_written,
  output logic                         coef_table_read,
  output logic [5:0]                   coef_table_row,
  input  logic                         coef_table_grant,
  input  logic [255:0]                 coef_read_data
);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_CMD = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_WINDOW = 6'h04;
  localparam logic [5:0] WORD_TONE_SHIFT = 6'h05;
  localparam logic [5:0] WORD_GLITCH_THR = 6'h06;
  localparam logic [5:0] WORD_RES_SEQ = 6'h20;
  localparam logic [5:0] WORD_RES_SUM_LOW = 6'h21;
  localparam logic [5:0] WORD_RES_SUM_HIGH = 6'h22;
  localparam logic [5:0] WORD_RES_SUMSQ_LOW = 6'h23;
  localparam logic [5:0] WORD_RES_SUMSQ_HIGH = 6'h24;
  localparam logic [5:0] WORD_RES_MIN = 6'h25;
  localparam logic [5:0] WORD_RES_MAX = 6'h26;
  localparam logic [5:0] WORD_RES_I_LOW = 6'h27;
  localparam logic [5:0] WORD_RES_I_HIGH = 6'h28;
  localparam logic [5:0] WORD_RES_Q_LOW = 6'h29;
  localparam logic [5:0] WORD_RES_Q_HIGH = 6'h2A;
  localparam logic [31:0] ID_VALUE = {16'h414E, 12'h000, 4'(LIMIT_PAIRS)};

  // DECODE
  logic       low_page;
  logic [5:0] word;
  logic       limit_word;
  logic [2:0] limit_index;
  logic       known_word;
  logic       map_word;
  logic       coef_word;
  logic       mapped;
  logic       register_write;

  assign low_page = address[9:6] == 4'h0;
  assign word = address[5:0];
  assign limit_index = address[2:0];
  assign limit_word = (word[5:3] == 3'b010) & (32'(limit_index) < LIMIT_PAIRS);
  assign map_word = address[9:7] == 3'b010;
  assign coef_word = address[9];
  assign register_write = request & write & low_page;

  always_comb begin
    case (word)
      WORD_ID, WORD_CTRL, WORD_CMD, WORD_STATUS, WORD_WINDOW, WORD_TONE_SHIFT, WORD_GLITCH_THR: known_word = 1'b1;
      WORD_RES_SEQ, WORD_RES_SUM_LOW, WORD_RES_SUM_HIGH, WORD_RES_SUMSQ_LOW, WORD_RES_SUMSQ_HIGH: known_word = 1'b1;
      WORD_RES_MIN, WORD_RES_MAX, WORD_RES_I_LOW, WORD_RES_I_HIGH, WORD_RES_Q_LOW, WORD_RES_Q_HIGH: known_word = 1'b1;
      default: known_word = limit_word;
    endcase
  end

  assign mapped = (low_page & known_word) | map_word | coef_word;

  // CONFIGURATION
  logic control_clk;
  logic window_clk;
  logic shift_clk;
  logic threshold_clk;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     ((register_write & (word == WORD_CTRL)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      map_enable <= 1'b0;
    end else begin
      run <= write_data[0];
      map_enable <= write_data[1];
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((register_write & (word == WORD_WINDOW)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_periods <= 8'd1;
    end else begin
      window_periods <= write_data[7:0];
    end
  end

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     ((register_write & (word == WORD_TONE_SHIFT)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      tone_shift <= '0;
    end else begin
      tone_shift <= write_data[4:0];
    end
  end

  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     ((register_write & (word == WORD_GLITCH_THR)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      glitch_threshold <= 13'h1FFF;
    end else begin
      glitch_threshold <= write_data[12:0];
    end
  end

  for (genvar k = 0; k < LIMIT_PAIRS; k++) begin : g_limit
    logic limit_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((register_write & limit_word & (limit_index == 3'(k))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (limit_clk)
    );

    logic [11:0] low;
    logic [11:0] high;

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        low <= 12'h000;
        high <= 12'hFFF;
      end else begin
        low <= write_data[11:0];
        high <= write_data[27:16];
      end
    end

    assign low_bound[k] = low;
    assign high_bound[k] = high;
  end

  // COMMANDS
  assign snap = register_write & (word == WORD_CMD) & write_data[0];
  assign map_clear = register_write & (word == WORD_CMD) & write_data[1];

  // STICKY STATUS
  // An event in the cycle of its W1C write sets the bit again.
  logic                   glitch_seen;
  logic                   overrange_seen;
  logic [LIMIT_PAIRS-1:0] limit_seen;
  logic                   status_write;

  assign status_write = register_write & (word == WORD_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      glitch_seen <= 1'b0;
      overrange_seen <= 1'b0;
      limit_seen <= '0;
    end else begin
      glitch_seen <= (glitch_seen & ~(status_write & write_data[0])) | evt_glitch;
      overrange_seen <= (overrange_seen & ~(status_write & write_data[1])) | evt_ovr;
      limit_seen <= (limit_seen & ~(write_data[8 +: LIMIT_PAIRS] & {LIMIT_PAIRS{status_write}})) | evt_limit;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] limit_value;

  assign status_value = {16'h0000, 8'(limit_seen), 4'h0, window_active, map_busy, overrange_seen, glitch_seen};

  always_comb begin
    limit_value = '0;
    for (int k = 0; k < LIMIT_PAIRS; k++) begin
      if (limit_index == 3'(k)) begin
        limit_value = {4'h0, high_bound[k], 4'h0, low_bound[k]};
      end
    end
  end

  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {30'h0, map_enable, run};
      WORD_STATUS: read_value = status_value;
      WORD_WINDOW: read_value = {24'h0, window_periods};
      WORD_TONE_SHIFT: read_value = {27'h0, tone_shift};
      WORD_GLITCH_THR: read_value = {19'h0, glitch_threshold};
      WORD_RES_SEQ: read_value = {held_valid, 15'h0, held_number};
      WORD_RES_SUM_LOW: read_value = held_sum[31:0];
      WORD_RES_SUM_HIGH: read_value = {{16{held_sum[47]}}, held_sum[47:32]};
      WORD_RES_SUMSQ_LOW: read_value = held_square[31:0];
      WORD_RES_SUMSQ_HIGH: read_value = {16'h0000, held_square[47:32]};
      WORD_RES_MIN: read_value = {{21{~held_minimum[11]}}, held_minimum[10:0]};
      WORD_RES_MAX: read_value = {{21{~held_maximum[11]}}, held_maximum[10:0]};
      WORD_RES_I_LOW: read_value = held_i[31:0];
      WORD_RES_I_HIGH: read_value = {{16{held_i[47]}}, held_i[47:32]};
      WORD_RES_Q_LOW: read_value = held_q[31:0];
      WORD_RES_Q_HIGH: read_value = {{16{held_q[47]}}, held_q[47:32]};
      default: read_value = limit_word ? limit_value : '0;
    endcase
  end

  // TABLE AND MAP ACCESS
  // The address is held for the accesses that finish after the request cycle.
  logic       held_clk;
  logic [8:0] held_address;
  logic       map_read_pending;
  logic       coef_read_capture;
  logic       coef_write_wait;

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= address[8:0];
  end

  assign map_read = request & map_word & ~write;
  assign map_read_row = address[6:1];
  assign coef_word_write = request & coef_word & write;
  assign coef_word_row = address[8:3];
  assign coef_word_index = address[2:0];
  assign coef_word_data = write_data;
  assign coef_table_row = held_address[8:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_read_pending <= 1'b0;
      coef_table_read <= 1'b0;
      coef_read_capture <= 1'b0;
      coef_write_wait <= 1'b0;
    end else begin
      map_read_pending <= map_read;
      coef_table_read <= (coef_table_read & ~coef_table_grant) | (request & coef_word & ~write);
      coef_read_capture <= coef_table_grant;
      coef_write_wait <= (coef_write_wait & ~coef_row_written) | (coef_word_write & coef_completes_row);
    end
  end

  // RESPONSE
  // A row-completing table write is acknowledged once the row is in the macro, so a later read sees it.
  logic        simple_access;
  logic        respond;
  logic        error;
  logic [31:0] map_value;
  logic [31:0] coef_value;
  logic [31:0] response_data;

  assign simple_access = request & ~coef_word & ~(map_word & ~write);
  assign error = simple_access & ~mapped;
  assign respond = simple_access | (coef_word_write & ~coef_completes_row) | map_read_pending | coef_read_capture | (coef_write_wait & coef_row_written);
  assign map_value = held_address[0] ? map_read_data[63:32] : map_read_data[31:0];
  assign coef_value = coef_read_data[32*held_address[2:0] +: 32];

  always_comb begin
    if (simple_access & ~write & mapped) begin
      response_data = read_value;
    end else if (map_read_pending) begin
      response_data = map_value;
    end else if (coef_read_capture) begin
      response_data = coef_value;
    end else begin
      response_data = '0;
    end
  end

  // The acknowledge also takes the reset pin, so none leaves in the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= respond & reset_pin_n;
      reg_err <= error;
      reg_rdata <= response_data;
    end
  end

endmodule
