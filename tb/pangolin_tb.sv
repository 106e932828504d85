module pangolin_tb;
  import pangolin_pkg::*;
  import pangolin_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HIST = 65536;    // cycles of pin history kept for the checks
  localparam int HMASK = HIST - 1;
  localparam int LP = LIMIT_PAIRS;
  localparam logic [7:0] LP_MASK = 8'((1 << LIMIT_PAIRS) - 1);

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic strobe = 1'b0;
  real period_ns = 1.04167;
  int half_ps = 521;
  int period_ps = 1042;
  int cyc = 0;
  bit clock_ready = 0;
  bit [5:0] fork_done;   // one per parallel section, in place of fork-join

  // The strobe rises 10 ps before each clk rise. Inputs change and AXI outputs are read there, so a
  // zero-delay netlist sees them settled at the edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.04167;
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    period_ps = 2 * half_ps;
    clock_ready = 1;
    forever begin
      #((half_ps - 10) * 1ps);
      strobe = 1'b1;
      #(10ps);
      strobe = 1'b0;
      cyc++;
      now_cycle = cyc;
      clk = 1'b1;
      aclk = ~aclk;
      #(half_ps * 1ps);
      clk = 1'b0;
    end
  end

  // PINS
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [383:0] smp_data = '0;
  logic [31:0]  smp_ovr = '0;
  logic [3:0]   smp_valid = '0;
  logic         xtrig_in = 1'b0;
  logic [511:0] stim_in = '0;
  logic [511:0] stim_out;
  logic         tb_trig;
  logic [3:0]   tb_evt;
  logic         tb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // DESIGN
  pangolin dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .smp_data     (smp_data),
    .smp_ovr      (smp_ovr),
    .smp_valid    (smp_valid),
    .stim_in      (stim_in),
    .stim_out     (stim_out),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .tb_trig      (tb_trig),
    .tb_evt       (tb_evt),
    .tb_irq       (tb_irq),
    .xtrig_in     (xtrig_in),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axi_lite_master u_axi (
    .clk    (clk),
    .aclk   (aclk),
    .strobe (strobe),
    .rst_n  (rst_n),
    .aresetn(aresetn),
    .awaddr (s_axi_awaddr),
    .awprot (s_axi_awprot),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata  (s_axi_wdata),
    .wstrb  (s_axi_wstrb),
    .wvalid (s_axi_wvalid),
    .wready (s_axi_wready),
    .bresp  (s_axi_bresp),
    .bvalid (s_axi_bvalid),
    .bready (s_axi_bready),
    .araddr (s_axi_araddr),
    .arprot (s_axi_arprot),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata  (s_axi_rdata),
    .rresp  (s_axi_rresp),
    .rvalid (s_axi_rvalid),
    .rready (s_axi_rready)
  );

  // FAILURE REPORTER
  always @(negedge clk)
    while (failure_text.size() > 0) begin
      $display("BENCH FAIL %s %s", run_name, failure_text.pop_front());
      if (!keep_going)
        $finish;
    end

  // WATCHDOG
  int watchdog_cycles = 300000;

  always @(posedge clk)
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      $finish;
    end

  // SAMPLE DRIVER
  typedef enum int {GEN_IDLE, GEN_TONE, GEN_RANDOM, GEN_STREAM, GEN_EXTREMES} gen_mode_t;

  gen_mode_t   gen_mode = GEN_IDLE;
  int          gap_permille [4];
  int          ovr_permille = 0;
  int          xtrig_permille = 0;
  bit          xtrig_level = 0;
  int          tone_amp [4];
  int          tone_bin [4];
  int          tone_phase [4];
  int          tone_noise [4];
  int          tone_dc [4];
  int          random_span = 2048;
  int          fullscale [4];          // 1: codes 0 and 4095 at random, 2: mostly 4095
  int          cos_q [1024];
  longint      tone_index = 0;
  logic [423:0] stream_q [$];
  int          stream_base = 0;

  bit          edit_code_on [4][8];
  logic [11:0] edit_code [4][8];
  bit          edit_valid_on [4];
  bit          edit_valid_value [4];
  logic [7:0]  edit_ovr [4];
  bit          edit_xtrig_on = 0;
  bit          edit_xtrig_value = 0;

  // Extremes plan per converter and window, with the background bounds and the samples placed
  // against one comparator of the min and max tree
  localparam int EXT_WINDOWS = 72;

  int          ext_base = 0;
  int          ext_len = 384;
  int          ext_min [4][EXT_WINDOWS];
  int          ext_max [4][EXT_WINDOWS];
  int          ext_lo_until [4][EXT_WINDOWS];
  int          ext_lo [4][EXT_WINDOWS];
  int          ext_hi_until [4][EXT_WINDOWS];
  int          ext_hi [4][EXT_WINDOWS];
  int          ext_count [4][EXT_WINDOWS];
  int          ext_cycle [4][EXT_WINDOWS][12];
  int          ext_phase [4][EXT_WINDOWS][12];
  int          ext_code [4][EXT_WINDOWS][12];

  logic [423:0] hist [HIST];           // {3'b0, xtrig_in, smp_valid, smp_ovr, smp_data} per cycle
  logic [511:0] stim_hist [8];

  initial begin
    for (int i = 0; i < 1024; i++)
      cos_q[i] = int'($cos(2.0 * 3.14159265358979 * i / 1024.0) * 32767.0);
    for (int c = 0; c < 4; c++) begin
      gap_permille[c] = 0;
      fullscale[c] = 0;
      tone_amp[c] = 800;
      tone_bin[c] = 8 + 4 * c;
      tone_phase[c] = 100 * c;
      tone_noise[c] = 3;
      tone_dc[c] = 0;
      edit_valid_on[c] = 0;
      edit_ovr[c] = '0;
      for (int p = 0; p < 8; p++)
        edit_code_on[c][p] = 0;
    end
  end

  function automatic logic [11:0] clamp_code(int value);
    if (value < 0)
      return 12'd0;
    if (value > 4095)
      return 12'd4095;
    return 12'(value);
  endfunction

  function automatic logic [423:0] make_pins(int t);
    logic [423:0] pins;
    pins = '0;
    case (gen_mode)
      GEN_STREAM: begin
        if (t >= stream_base && t < stream_base + stream_q.size())
          pins = stream_q[t - stream_base];
      end
      GEN_EXTREMES: begin
        int j;
        int n;
        j = (t - ext_base) / ext_len;
        n = (t - ext_base) % ext_len;
        for (int c = 0; c < 4; c++) begin
          pins[416 + c] = 1'b1;
          for (int p = 0; p < 8; p++)
            pins[96 * c + 12 * p +: 12] = 12'd2048;
          if (t >= ext_base && j < EXT_WINDOWS) begin
            int low;
            int high;
            low = (n < ext_lo_until[c][j]) ? ext_lo[c][j] : ext_min[c][j] + 1;
            high = (n < ext_hi_until[c][j]) ? ext_hi[c][j] : ext_max[c][j] - 1;
            for (int p = 0; p < 8; p++)
              pins[96 * c + 12 * p +: 12] = 12'(rand_range(low, high));
            for (int e = 0; e < ext_count[c][j]; e++)
              if (ext_cycle[c][j][e] == n)
                pins[96 * c + 12 * ext_phase[c][j][e] +: 12] = 12'(ext_code[c][j][e]);
          end
        end
      end
      GEN_TONE, GEN_RANDOM: begin
        for (int c = 0; c < 4; c++) begin
          pins[416 + c] = (gap_permille[c] == 0) || (rand_range(0, 999) >= gap_permille[c]);
          for (int p = 0; p < 8; p++) begin
            int value;
            if (gen_mode == GEN_TONE) begin
              longint index;
              index = (tone_index + p) * tone_bin[c] + tone_phase[c];
              value = 2048 + tone_dc[c] + ((tone_amp[c] * cos_q[int'(index & 1023)]) >>> 15);
              if (tone_noise[c] > 0)
                value += rand_range(-tone_noise[c], tone_noise[c]);
            end else begin
              value = 2048 + rand_range(-random_span, random_span - 1);
            end
            if (fullscale[c] == 1)
              value = rand_range(0, 1) ? 4095 : 0;
            else if (fullscale[c] == 2)
              value = (rand_range(0, 99) < 97) ? 4095 : rand_range(0, 4095);
            pins[96 * c + 12 * p +: 12] = clamp_code(value);
            if (ovr_permille > 0 && rand_range(0, 999) < ovr_permille)
              pins[384 + 8 * c + p] = 1'b1;
          end
        end
        pins[420] = xtrig_level;
        if (xtrig_permille > 0 && rand_range(0, 999) < xtrig_permille)
          pins[420] = 1'b1;
      end
      default: ;
    endcase
    tone_index += 8;
    return pins;
  endfunction

  always @(posedge strobe) begin
    logic [423:0] pins;
    pins = make_pins(cyc);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 8; p++)
        if (edit_code_on[c][p]) begin
          pins[96 * c + 12 * p +: 12] = edit_code[c][p];
          edit_code_on[c][p] = 0;
        end
      if (edit_valid_on[c]) begin
        pins[416 + c] = edit_valid_value[c];
        edit_valid_on[c] = 0;
      end
      pins[384 + 8 * c +: 8] |= edit_ovr[c];
      edit_ovr[c] = '0;
    end
    if (edit_xtrig_on) begin
      pins[420] = edit_xtrig_value;
      edit_xtrig_on = 0;
    end
    smp_data = pins[383:0];
    smp_ovr = pins[415:384];
    smp_valid = pins[419:416];
    xtrig_in = pins[420];
    stim_in = {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(),
               rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    hist[cyc & HMASK] = pins;
    stim_hist[cyc & 7] = stim_in;
    model_step(cyc);
  end

  // MODEL: CONFIGURATION SHADOW
  logic [1:0]  m_ctrl [4];
  logic [7:0]  m_window [4];
  logic [4:0]  m_shift [4];
  logic [12:0] m_thr [4];
  logic [11:0] m_lo [4][8];
  logic [11:0] m_hi [4][8];
  logic [2:0]  m_irq_enable;
  logic [8:0]  m_post_rows;
  logic [31:0] m_holdoff;
  logic [5:0]  m_seq_ctrl;
  logic [31:0] m_stage_mask0 [4];
  logic [31:0] m_stage_mask1 [4];
  logic [31:0] m_stage_cfg [4];
  logic [47:0] m_ts_preset;
  logic [31:0] m_tone_lo [4];
  logic [31:0] m_tone_hi [4];
  logic [16:0] m_log_mask;
  logic [15:0] m_evt_out_mask;
  int          m_ts_pending;

  // MODEL: ANALYZER STATE
  bit          m_up = 0;       // the model's core is out of reset
  bit          m_sync = 0;     // model and design in step, so outputs are compared
  int          glitch_have [4];
  int          glitch_prev1 [4];
  int          glitch_prev2 [4];
  logic [39:0] ev_hist [HIST];  // per converter 10 bits: [0] glitch, [1] over-range, [2+k] limit k
  bit          st_glitch [4];
  bit          st_ovr [4];
  logic [7:0]  st_limit [4];

  typedef struct {
    int          num;
    longint      sum;
    longint      sumsq;
    longint      i;
    longint      q;
    int          minv;
    int          maxv;
    bit          iq_ok;
    int          first_cycle;
    int          last_cycle;
    int          valid_cycles;
    logic [23:0] tone_i;
    logic [23:0] tone_q;
    logic [47:0] mag;
  } window_t;

  bit          w_active [4];
  int          w_count [4];
  int          w_len [4];
  int          w_shift [4];
  int          w_num [4];
  longint      w_sum [4];
  longint      w_sumsq [4];
  longint      w_i [4];
  longint      w_q [4];
  int          w_min [4];
  int          w_max [4];
  bit          w_iq_ok [4];
  int          w_first [4];
  window_t     w_res [4][64];
  int          w_done [4];

  logic [15:0] coef_m [4][1024];
  bit          coef_ok [4][64];
  int          stage_row [4];
  bit          coef_pending [4];   // a row-completing write is between its start and its response
  logic [7:0]  stage_words [4];
  logic [31:0] stage_data [4][8];

  logic [3:0]  tone_flag_at [HIST];
  logic [3:0]  tone_unknown_at [HIST];
  logic [31:0] m_tone_mag [4];
  bit          m_tone_mag_ok [4];

  int          vcount [4];
  bit          map_m [4][4096];
  bit          map_clearing [4];

  // MODEL: CAPTURE STATE
  typedef struct {
    int          start;
    logic [47:0] value;
    bit          known;
    int          unsure_from;
  } ts_segment_t;

  ts_segment_t ts_cur;
  ts_segment_t ts_prev;

  logic [16:0] log_prev;
  int          log_count;
  logic [63:0] log_entry [256];
  bit          log_ts_ok [256];
  int          log_event_cycle [256];
  bit          log_ok;

  int          m_stage;
  int          m_count;
  longint      m_hold;
  logic [47:0] m_stage_ts [4];
  bit          m_stage_ts_ok [4];
  int          m_triggers;
  logic [2:0]  m_irq_status;

  bit          blocked_hist [HIST];
  bit          counted_hist [HIST];
  bit          exp_trig [HIST];
  bit          trig_known [HIST];
  logic [3:0]  exp_evt [HIST];
  bit          evt_known [HIST];

  bit          ring_armed;
  bit          ring_stopped;
  bit          ring_trig;
  bit          ring_unsure;
  int          ring_t9;
  int          ring_last;
  int          ring_arm_lo;
  int          ring_arm_hi;
  bit          gap_flag [4];
  int          gap_first [4];
  int          gap_last [4];
  bit          gap_unsure [4];

  bit          force_window = 0;
  int          force_seen = 0;

  // Power-up contents of the tables and maps are unknown to the model.
  initial
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 64; r++)
        coef_ok[c][r] = 0;
    end

  // TIMESTAMP MODEL
  function automatic bit ts_at(int t, output logic [47:0] value);
    value = '0;
    if (t >= ts_cur.start) begin
      value = ts_cur.value + 48'(t - ts_cur.start);
      return ts_cur.known;
    end
    if (t >= ts_cur.unsure_from)
      return 0;
    if (t >= ts_prev.start) begin
      value = ts_prev.value + 48'(t - ts_prev.start);
      return ts_prev.known;
    end
    return 0;
  endfunction

  function automatic void ts_switch(int start, logic [47:0] value, bit known, int unsure_from);
    ts_prev = ts_cur;
    ts_cur.start = start;
    ts_cur.value = value;
    ts_cur.known = known;
    ts_cur.unsure_from = unsure_from;
  endfunction

  // MODEL RESET
  function automatic void model_reset_windows(int c);
    w_active[c] = 0;
    w_count[c] = 0;
    w_num[c] = 0;
    w_done[c] = 0;
    w_sum[c] = 0;
    w_sumsq[c] = 0;
    w_i[c] = 0;
    w_q[c] = 0;
    w_min[c] = 4096;
    w_max[c] = -4096;
    w_iq_ok[c] = 1;
    w_len[c] = 128 * ((m_window[c] == 0) ? 1 : int'(m_window[c]));
    w_shift[c] = (m_shift[c] > 24) ? 24 : int'(m_shift[c]);
  endfunction

  function automatic void model_reset_core();
    for (int c = 0; c < 4; c++) begin
      m_ctrl[c] = '0;
      m_window[c] = 8'd1;
      m_shift[c] = '0;
      m_thr[c] = 13'h1FFF;
      for (int k = 0; k < 8; k++) begin
        m_lo[c][k] = 12'h000;
        m_hi[c][k] = 12'hFFF;
      end
      glitch_have[c] = 0;
      glitch_prev1[c] = 0;
      glitch_prev2[c] = 0;
      st_glitch[c] = 0;
      st_ovr[c] = 0;
      st_limit[c] = '0;
      model_reset_windows(c);
      stage_row[c] = -1;
      stage_words[c] = '0;
      coef_pending[c] = 0;
      m_tone_mag[c] = '0;
      m_tone_mag_ok[c] = 1;
      vcount[c] = 0;
      map_clearing[c] = 0;
      m_stage_mask0[c] = '0;
      m_stage_mask1[c] = '0;
      m_stage_cfg[c] = 32'h0001_0000;
      m_stage_ts[c] = '0;
      m_stage_ts_ok[c] = 1;
      m_tone_lo[c] = '0;
      m_tone_hi[c] = 32'hFFFF_FFFF;
      gap_flag[c] = 0;
      gap_unsure[c] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      tone_flag_at[i] = '0;
      tone_unknown_at[i] = '0;
    end
    m_irq_enable = '0;
    m_post_rows = 9'd256;
    m_holdoff = '0;
    m_seq_ctrl = '0;
    m_ts_preset = '0;
    m_ts_pending = 0;
    m_log_mask = '0;
    m_evt_out_mask = '0;
    log_prev = '0;
    log_count = 0;
    log_ok = 1;
    m_stage = 0;
    m_count = 0;
    m_hold = 0;
    m_triggers = 0;
    m_irq_status = '0;
    ring_armed = 0;
    ring_stopped = 0;
    ring_trig = 0;
    ring_unsure = 0;
    ts_cur.start = cyc;
    ts_cur.value = '0;
    ts_cur.known = 0;
    ts_cur.unsure_from = cyc;
    ts_prev = ts_cur;
    m_up = 1;
  endfunction

  // MODEL: ANALYZER STEP
  function automatic void window_end(int c, int t);
    window_t result;
    longint shifted_i;
    longint shifted_q;
    logic signed [23:0] tone_i_value;
    logic signed [23:0] tone_q_value;
    logic [47:0] mag;
    logic [31:0] mag_high;
    int event_cycle;
    result.num = w_num[c];
    result.sum = w_sum[c];
    result.sumsq = w_sumsq[c];
    result.i = w_i[c];
    result.q = w_q[c];
    result.minv = w_min[c];
    result.maxv = w_max[c];
    result.iq_ok = w_iq_ok[c];
    result.first_cycle = w_first[c];
    result.last_cycle = t;
    result.valid_cycles = w_len[c];
    shifted_i = w_i[c] >>> w_shift[c];
    shifted_q = w_q[c] >>> w_shift[c];
    tone_i_value = sat24(shifted_i);
    tone_q_value = sat24(shifted_q);
    mag = 48'(longint'(tone_i_value) * longint'(tone_i_value) + longint'(tone_q_value) * longint'(tone_q_value));
    result.tone_i = tone_i_value;
    result.tone_q = tone_q_value;
    result.mag = mag;
    w_res[c][w_num[c] & 63] = result;
    w_done[c] = w_num[c] + 1;
    mag_high = mag[47:16];
    m_tone_mag[c] = mag_high;
    m_tone_mag_ok[c] = w_iq_ok[c];
    event_cycle = t + 18 + c;
    if (w_iq_ok[c])
      tone_flag_at[event_cycle & HMASK][c] = (mag_high < m_tone_lo[c]) || (mag_high > m_tone_hi[c]);
    else
      tone_unknown_at[event_cycle & HMASK][c] = 1'b1;
    w_num[c]++;
    w_count[c] = 0;
    w_sum[c] = 0;
    w_sumsq[c] = 0;
    w_i[c] = 0;
    w_q[c] = 0;
    w_min[c] = 4096;
    w_max[c] = -4096;
    w_iq_ok[c] = 1;
    w_len[c] = 128 * ((m_window[c] == 0) ? 1 : int'(m_window[c]));
    w_shift[c] = (m_shift[c] > 24) ? 24 : int'(m_shift[c]);
  endfunction

  function automatic void window_step(int c, int t, logic [423:0] pins);
    int n;
    if (!w_active[c])
      return;
    n = w_count[c];
    if (n == 0) begin
      w_first[c] = t;
      if (coef_pending[c])
        w_iq_ok[c] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      int v;
      int s;
      logic [15:0] entry;
      int ci;
      int cq;
      v = int'(pins[96 * c + 12 * p +: 12]) - 2048;
      s = 8 * (n % 128) + p;
      entry = coef_m[c][s];
      ci = int'($signed(entry[7:0]));
      cq = int'($signed(entry[15:8]));
      if (!coef_ok[c][s >> 4])
        w_iq_ok[c] = 0;
      w_sum[c] += v;
      w_sumsq[c] += longint'(v) * v;
      w_i[c] += longint'(v) * ci;
      w_q[c] += longint'(v) * cq;
      if (v < w_min[c])
        w_min[c] = v;
      if (v > w_max[c])
        w_max[c] = v;
    end
    w_count[c]++;
    if (w_count[c] == w_len[c])
      window_end(c, t);
  endfunction

  function automatic void analyzer_step(int c, int t, logic [423:0] pins);
    logic [9:0] events;
    events = '0;
    if (m_up && pins[416 + c]) begin
      for (int p = 0; p < 8; p++) begin
        logic [11:0] code;
        int v;
        code = pins[96 * c + 12 * p +: 12];
        v = int'(code) - 2048;
        if (glitch_have[c] >= 2) begin
          int d;
          d = v - 2 * glitch_prev1[c] + glitch_prev2[c];
          if (d < 0)
            d = -d;
          if (d > int'(m_thr[c]))
            events[0] = 1'b1;
        end
        glitch_prev2[c] = glitch_prev1[c];
        glitch_prev1[c] = v;
        if (glitch_have[c] < 2)
          glitch_have[c]++;
        for (int k = 0; k < LP; k++)
          if (code < m_lo[c][k] || code > m_hi[c][k])
            events[2 + k] = 1'b1;
      end
      events[1] = |pins[384 + 8 * c +: 8];
      if (events[0])
        st_glitch[c] = 1;
      if (events[1])
        st_ovr[c] = 1;
      st_limit[c] |= events[9:2] & LP_MASK;
      window_step(c, t, pins);
      if (m_ctrl[c][1] && !map_clearing[c]) begin
        int q;
        q = vcount[c] % 8;
        map_m[c][int'(pins[96 * c + 12 * q +: 12])] = 1;
      end
      vcount[c]++;
    end
    ev_hist[t & HMASK][10 * c +: 10] = events;
  endfunction

  // MODEL: CAPTURE STEP
  function automatic void fire_trigger(int u);
    exp_trig[u & HMASK] = 1;
    m_hold = longint'(m_holdoff);
    m_triggers++;
    m_irq_status[0] = 1'b1;
    if (ring_armed && !ring_trig && !ring_stopped) begin
      ring_trig = 1;
      ring_t9 = u;
      ring_last = u - 4 + int'(m_post_rows);
      if (u - 4 < ring_arm_hi)
        ring_unsure = 1;
    end
    if (m_ts_pending == 2) begin
      ts_switch(u, m_ts_preset, 1, u - 2);
      m_ts_pending = 0;
    end
  endfunction

  function automatic void capture_step(int e, int t);
    logic [39:0] sample_events;
    logic [15:0] sources [4];
    logic [16:0] groups;
    logic [16:0] rise;
    logic [3:0] tone;
    logic [3:0] tone_unknown;
    logic [3:0] evt;
    logic x;
    bit evt_sure;
    bit trig_sure;
    int u;
    u = e + 3;
    exp_trig[u & HMASK] = 0;
    blocked_hist[u & HMASK] = 0;
    counted_hist[u & HMASK] = 0;
    if (!m_up) begin
      evt_known[(e + 2) & HMASK] = 0;
      trig_known[u & HMASK] = 0;
      return;
    end
    sample_events = ev_hist[(t - 4) & HMASK];
    x = hist[t & HMASK][420];
    tone = tone_flag_at[e & HMASK];
    tone_unknown = tone_unknown_at[e & HMASK];
    tone_flag_at[e & HMASK] = '0;
    tone_unknown_at[e & HMASK] = '0;
    for (int c = 0; c < 4; c++) begin
      logic [9:0] ev;
      logic [7:0] limits;
      ev = sample_events[10 * c +: 10];
      limits = ev[9:2] & LP_MASK;
      groups[4 * c] = ev[0];
      groups[4 * c + 1] = |limits;
      groups[4 * c + 2] = ev[1];
      groups[4 * c + 3] = tone[c];
      sources[c] = {limits, 5'b00000, tone[c], ev[1], ev[0]};
    end
    groups[16] = x;

    // East event outputs
    evt_sure = m_sync;
    for (int c = 0; c < 4; c++) begin
      evt[c] = |(groups[4 * c +: 4] & m_evt_out_mask[4 * c +: 4]);
      if (tone_unknown[c] && m_evt_out_mask[4 * c + 3])
        evt_sure = 0;
    end
    exp_evt[(e + 2) & HMASK] = evt;
    evt_known[(e + 2) & HMASK] = evt_sure;

    // Log
    rise = groups & ~log_prev;
    log_prev = groups;
    for (int c = 0; c < 4; c++)
      if (tone_unknown[c] && m_log_mask[4 * c + 3])
        log_ok = 0;
    if ((rise & m_log_mask) != 0 && log_count < 256) begin
      logic [47:0] stamp;
      log_ts_ok[log_count] = ts_at(e, stamp);
      log_entry[log_count] = {rise & m_log_mask, stamp[46:0]};
      log_event_cycle[log_count] = e;
      log_count++;
      if (log_count == 256)
        m_irq_status[2] = 1'b1;
    end

    // Sequencer
    trig_sure = m_sync;
    if (m_hold > 0) begin
      blocked_hist[u & HMASK] = 1;
      m_hold--;
    end else if (m_seq_ctrl[0]) begin
      int k;
      bit hit;
      k = m_stage;
      for (int c = 0; c < 4; c++)
        if (tone_unknown[c] && (k < 4) &&
            (c < 2 ? m_stage_mask0[k][16 * c + 2] : m_stage_mask1[k][16 * (c - 2) + 2]))
          trig_sure = 0;
      hit = (|(m_stage_mask0[k][15:0] & sources[0])) || (|(m_stage_mask0[k][31:16] & sources[1])) ||
            (|(m_stage_mask1[k][15:0] & sources[2])) || (|(m_stage_mask1[k][31:16] & sources[3])) ||
            (m_stage_cfg[k][0] && x);
      if (hit) begin
        int need;
        counted_hist[u & HMASK] = 1;
        m_count++;
        need = int'(m_stage_cfg[k][31:16]);
        if (need == 0)
          need = 1;
        if (m_count >= need) begin
          m_stage_ts_ok[k] = ts_at(e, m_stage_ts[k]);
          m_count = 0;
          if (k == int'(m_seq_ctrl[5:4])) begin
            m_stage = 0;
            fire_trigger(u);
          end else begin
            m_stage = k + 1;
          end
        end
      end
    end
    trig_known[u & HMASK] = trig_sure;
  endfunction

  // MODEL: RING
  function automatic void ring_row(int t, logic [423:0] pins);
    if (!ring_armed || ring_stopped)
      return;
    for (int c = 0; c < 4; c++)
      if (!pins[416 + c]) begin
        if (t < ring_arm_hi)
          gap_unsure[c] = 1;
        else begin
          if (!gap_flag[c])
            gap_first[c] = t;
          gap_flag[c] = 1;
          gap_last[c] = t;
        end
      end
    if (ring_trig && t >= ring_last) begin
      ring_stopped = 1;
      m_irq_status[1] = 1'b1;
    end
  endfunction

  function automatic void model_step(int t);
    logic [423:0] pins;
    logic [423:0] previous;
    pins = hist[t & HMASK];
    previous = hist[(t - 1) & HMASK];
    if (m_up && m_ts_pending == 3 && pins[420] && !previous[420]) begin
      ts_switch(t + 2, m_ts_preset + 48'd2, 1, t + 2);
      m_ts_pending = 0;
    end
    for (int c = 0; c < 4; c++)
      analyzer_step(c, t, pins);
    if (m_up)
      ring_row(t, pins);
    capture_step(t + 2, t);
  endfunction

  // MODEL: REGISTER WRITES
  // The model applies a write when its response arrives; tests keep the affected traffic quiet
  // around writes whose effect cycle matters.
  function automatic void model_sync();
    for (int c = 0; c < 4; c++) begin
      model_reset_windows(c);
      w_active[c] = m_ctrl[c][0];
      vcount[c] = 0;
    end
  endfunction

  function automatic void coef_touch(int c);
    if (w_active[c])
      w_iq_ok[c] = 0;
  endfunction

  function automatic void model_write_begin(logic [15:0] addr, logic [31:0] data);
    int region;
    int offset;
    region = int'(addr[15:12]);
    offset = int'({addr[11:2], 2'b00});
    // Only a write that completes a row can change the correlator's coefficients.
    if (region >= 1 && region <= 4 && offset >= 16'h800) begin
      int c;
      int word;
      c = region - 1;
      word = (offset - 16'h800) / 4;
      if (word / 8 == stage_row[c] && (stage_words[c] | (8'h01 << (word % 8))) == 8'hFF) begin
        coef_touch(c);
        coef_pending[c] = 1;
      end
    end
    if (region == 5 && offset == C_CMD && data[0]) begin
      ring_armed = 1;
      ring_stopped = 0;
      ring_trig = 0;
      ring_unsure = 0;
      ring_arm_lo = cyc - 1;
      ring_arm_hi = 32'h7FFF_FFFF;
      for (int c = 0; c < 4; c++) begin
        gap_flag[c] = 0;
        gap_unsure[c] = 0;
      end
    end
  endfunction

  function automatic void model_write_end(logic [15:0] addr, logic [31:0] data);
    int region;
    int offset;
    region = int'(addr[15:12]);
    offset = int'({addr[11:2], 2'b00});
    if (region == 0) begin
      if (offset == TOP_SYNC_START && data[0])
        model_sync();
    end else if (region >= 1 && region <= 4) begin
      int c;
      c = region - 1;
      if (offset == A_CTRL) begin
        m_ctrl[c] = data[1:0];
        if (!data[0])
          w_active[c] = 0;
      end else if (offset == A_CMD && data[1]) begin
        for (int b = 0; b < 4096; b++)
          map_m[c][b] = 0;
      end else if (offset == A_STATUS) begin
        if (data[0])
          st_glitch[c] = 0;
        if (data[1])
          st_ovr[c] = 0;
        st_limit[c] &= ~data[15:8];
      end else if (offset == A_WINDOW)
        m_window[c] = data[7:0];
      else if (offset == A_TONE_SHIFT)
        m_shift[c] = data[4:0];
      else if (offset == A_GLITCH_THR)
        m_thr[c] = data[12:0];
      else if (offset >= A_LIMIT && offset < A_LIMIT + 4 * LP) begin
        m_lo[c][(offset - A_LIMIT) / 4] = data[11:0];
        m_hi[c][(offset - A_LIMIT) / 4] = data[27:16];
      end else if (offset >= 16'h800) begin
        int word;
        int row;
        word = (offset - 16'h800) / 4;
        row = word / 8;
        if (row != stage_row[c]) begin
          stage_row[c] = row;
          stage_words[c] = '0;
        end
        stage_words[c][word % 8] = 1'b1;
        stage_data[c][word % 8] = data;
        if (stage_words[c] == 8'hFF) begin
          for (int k = 0; k < 8; k++) begin
            coef_m[c][16 * row + 2 * k] = stage_data[c][k][15:0];
            coef_m[c][16 * row + 2 * k + 1] = stage_data[c][k][31:16];
          end
          coef_ok[c][row] = 1;
          stage_row[c] = -1;
          stage_words[c] = '0;
          coef_touch(c);
          coef_pending[c] = 0;
        end
      end
    end else if (region == 5) begin
      if (offset == C_CMD) begin
        if (data[0])
          ring_arm_hi = cyc;
        if (data[1]) begin
          if (ring_armed && !ring_stopped && ring_trig)
            ring_unsure = 1;
          ring_armed = 0;
        end
        if (data[4]) begin
          log_count = 0;
          m_irq_status[2] = 1'b0;
        end
        if (data[5]) begin
          m_stage = 0;
          m_count = 0;
        end
      end else if (offset == C_IRQ_STATUS)
        m_irq_status &= ~data[2:0];
      else if (offset == C_IRQ_ENABLE)
        m_irq_enable = data[2:0];
      else if (offset == C_POST_ROWS)
        m_post_rows = data[8:0];
      else if (offset == C_HOLDOFF)
        m_holdoff = data;
      else if (offset == C_SEQ_CTRL) begin
        m_seq_ctrl = {data[5:4], 3'b000, data[0]};
        if (!data[0]) begin
          m_stage = 0;
          m_count = 0;
        end
      end else if (offset >= 16'h030 && offset < 16'h070) begin
        int k;
        k = (offset - 16'h030) / 16;
        case ((offset - 16'h030) % 16)
          0: m_stage_mask0[k] = data;
          4: m_stage_mask1[k] = data;
          8: m_stage_cfg[k] = data;
          default: ;
        endcase
      end else if (offset == C_TS_PRESET)
        m_ts_preset[31:0] = data;
      else if (offset == C_TS_PRESET + 4)
        m_ts_preset[47:32] = data[15:0];
      else if (offset == C_TS_LOAD) begin
        case (data[1:0])
          2'd0: m_ts_pending = 0;
          2'd1: begin
            ts_switch(cyc, '0, 0, cyc);
            m_ts_pending = 0;
          end
          2'd2: m_ts_pending = 2;
          2'd3: m_ts_pending = 3;
        endcase
      end else if (offset >= 16'h0C0 && offset < 16'h100) begin
        int c;
        c = (offset - 16'h0C0) / 16;
        if ((offset - 16'h0C0) % 16 == 0)
          m_tone_lo[c] = data;
        if ((offset - 16'h0C0) % 16 == 4)
          m_tone_hi[c] = data;
      end else if (offset == C_LOG_MASK)
        m_log_mask = data[16:0];
      else if (offset == C_EVT_OUT_MASK)
        m_evt_out_mask = data[15:0];
    end
  endfunction

  // FORCED TRIGGER
  // The model runs five cycles ahead of the pins, so a forced trigger seen at the pin is folded
  // into the holdoff count of the steps already taken.
  function automatic void accept_force(int f);
    force_seen++;
    m_triggers++;
    m_irq_status[0] = 1'b1;
    for (int u = f + 1; u <= f + 4; u++)
      if (counted_hist[u & HMASK] || exp_trig[u & HMASK]) begin
        note("events next to a forced trigger; comparison of tb_trig stopped");
        m_sync = 0;
      end
    m_hold = (longint'(m_holdoff) > 4) ? longint'(m_holdoff) - 4 : 0;
    if (ring_armed && !ring_trig && !ring_stopped) begin
      ring_trig = 1;
      ring_t9 = f;
      ring_last = f - 4 + int'(m_post_rows);
      if (ring_last < cyc) begin
        ring_stopped = 1;
        m_irq_status[1] = 1'b1;
      end
    end
    if (m_ts_pending == 2) begin
      ts_switch(f, m_ts_preset, 1, f - 2);
      m_ts_pending = 0;
      log_ok = 0;
    end
  endfunction

  // OUTPUT MONITOR
  bit          trig_seen [HIST];
  logic [3:0]  evt_seen [HIST];
  bit          irq_seen [HIST];
  int          core_reset_cycles = 0;
  bit          reset_quiet = 0;   // from a core reset until the model restarts
  int          stim_checked_from = 4;
  bit          stim_delay_ok [1:4];
  int          trig_total = 0;
  int          trig_compared = 0;
  int          evt_compared = 0;

  initial
    for (int d = 1; d <= 4; d++)
      stim_delay_ok[d] = 1;

  always @(negedge clk) begin
    int t;
    t = cyc;
    trig_seen[t & HMASK] = tb_trig;
    evt_seen[t & HMASK] = tb_evt;
    irq_seen[t & HMASK] = tb_irq;
    if (tb_trig)
      trig_total++;

    // Stimulus pass-through
    if (t >= stim_checked_from) begin
      check(stim_out === stim_hist[(t - 2) & 7],
            $sformatf("stim_out is not stim_in of two cycles before (bits 31:0 0x%08h, expected 0x%08h)",
                      stim_out[31:0], stim_hist[(t - 2) & 7][31:0]));
      for (int d = 1; d <= 4; d++)
        if (stim_out !== stim_hist[(t - d) & 7])
          stim_delay_ok[d] = 0;
    end

    // East outputs in and after a core reset
    // The reset reaches the east registers within four cycles of the pin. Every register that enables
    // these outputs resets to 0, so they must stay low until the model restarts after the reset.
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles >= 5)
      reset_quiet = 1;
    if (reset_quiet)
      check(!tb_trig && tb_evt == 4'h0 && !tb_irq,
            $sformatf("east outputs not low in or after a core reset (tb_trig %b, tb_evt %b, tb_irq %b, %0s)",
                      tb_trig, tb_evt, tb_irq, rst_n ? "released" : "in reset"));

    // Event outputs against the model
    if (evt_known[t & HMASK] && m_sync) begin
      evt_compared++;
      check(tb_evt == exp_evt[t & HMASK],
            $sformatf("tb_evt is %b, model expects %b", tb_evt, exp_evt[t & HMASK]));
    end
    if (trig_known[t & HMASK] && m_sync) begin
      trig_compared++;
      if (tb_trig && !exp_trig[t & HMASK] && force_window && !blocked_hist[t & HMASK])
        accept_force(t);
      else
        check(tb_trig == exp_trig[t & HMASK],
              $sformatf("tb_trig is %b, model expects %b", tb_trig, exp_trig[t & HMASK]));
    end
  end

  // REGISTER ACCESS
  // The model's register decoding runs in a process of its own, called by handshake, because a
  // task body would otherwise be copied into every call site.
  logic [15:0] model_write_addr;
  logic [31:0] model_write_data;
  int          model_write_phase = 0;

  always begin
    wait (model_write_phase != 0);
    if (model_write_phase == 1)
      model_write_begin(model_write_addr, model_write_data);
    else
      model_write_end(model_write_addr, model_write_data);
    model_write_phase = 0;
  end

  task automatic model_write(int phase, logic [15:0] addr, logic [31:0] data);
    model_write_addr = addr;
    model_write_data = data;
    model_write_phase = phase;
    wait (model_write_phase == 0);
  endtask

  // Every register access goes through one server process for the same reason.
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_READ_RAW = 4;
  localparam int OP_WRITE_RAW = 5;

  int          op_kind = 0;
  bit          op_claimed = 0;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [3:0]  op_strb;
  logic [1:0]  op_expect_resp;
  string       op_what;
  logic [31:0] op_rdata;
  logic [3:0]  op_resp;

  always begin
    logic [3:0] resp;
    logic [31:0] data;
    wait (op_kind != 0);
    data = '0;
    case (op_kind)
      OP_WRITE, OP_WRITE_RAW: begin
        if (op_kind == OP_WRITE)
          model_write(1, op_addr, op_data);
        u_axi.write(op_addr, op_data, op_strb, resp);
        if (op_kind == OP_WRITE) begin
          check(resp == {2'b00, op_expect_resp},
                $sformatf("write 0x%08h to 0x%04h responded %0d, expected %0d", op_data, op_addr, resp, op_expect_resp));
          if (resp == OKAY)
            model_write(2, op_addr, op_data);
        end
      end
      default: begin
        u_axi.read(op_addr, data, resp);
        if (op_kind == OP_READ || op_kind == OP_CHECK)
          check(resp == {2'b00, op_expect_resp},
                $sformatf("read of 0x%04h responded %0d, expected %0d", op_addr, resp, op_expect_resp));
        if (op_kind == OP_CHECK)
          check((data & op_mask) == (op_data & op_mask),
                $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", op_what, op_addr, data, op_data, op_mask));
      end
    endcase
    op_rdata = data;
    op_resp = resp;
    op_kind = 0;
  end

  task automatic register_op(int kind, logic [15:0] addr, logic [31:0] data, logic [31:0] mask, logic [3:0] strb,
                             logic [1:0] expect_resp, string what, output logic [31:0] rdata, output logic [3:0] resp);
    wait (!op_claimed);
    op_claimed = 1;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_strb = strb;
    op_expect_resp = expect_resp;
    op_what = what;
    op_kind = kind;
    wait (op_kind == 0);
    rdata = op_rdata;
    resp = op_resp;
    op_claimed = 0;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [31:0] rdata;
    logic [3:0] resp;
    register_op(OP_WRITE, addr, data, '0, 4'hF, expect_resp, "", rdata, resp);
  endtask

  task automatic wr_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [3:0] resp);
    logic [31:0] rdata;
    register_op(OP_WRITE_RAW, addr, data, '0, strb, OKAY, "", rdata, resp);
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [3:0] resp;
    register_op(OP_READ, addr, '0, '0, 4'h0, expect_resp, "", data, resp);
  endtask

  task automatic rd_check(input logic [15:0] addr, input logic [31:0] expected, input string what,
                          input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [3:0] resp;
    register_op(OP_CHECK, addr, expected, mask, 4'h0, OKAY, what, data, resp);
  endtask

  task automatic rd_resp(input logic [15:0] addr, output logic [31:0] data, output logic [3:0] resp);
    register_op(OP_READ_RAW, addr, '0, '0, 4'h0, OKAY, "", data, resp);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(int t);
    while (cyc < t)
      @(posedge clk);
  endtask

  // RESETS
  // Each reset is asserted at an arbitrary point of the cycle. With at_drive_point set it is released
  // just before an aclk rise, so that the caller can present an AXI request in the first aclk cycle.
  task automatic reset_core(int cycles, bit idle_after = 1, bit at_drive_point = 1, int phase_ps = -1);
    if (at_drive_point) begin
      u_axi.drive_point();
    end else begin
      if (phase_ps < 0)
        phase_ps = rand_range(1, period_ps - 1);
      #(phase_ps * 1ps);
    end
    rst_n = 1'b0;
    m_sync = 0;
    m_up = 0;
    #(cycles * period_ps * 1ps);
    rst_n = 1'b1;
    if (idle_after)
      gen_mode = GEN_IDLE;
  endtask

  task automatic reset_axi(int aclk_cycles, bit at_drive_point = 1, int phase_ps = -1);
    if (at_drive_point) begin
      u_axi.drive_point();
    end else begin
      if (phase_ps < 0)
        phase_ps = rand_range(1, period_ps - 1);
      #(phase_ps * 1ps);
    end
    aresetn = 1'b0;
    #(aclk_cycles * 2 * period_ps * 1ps);
    aresetn = 1'b1;
  endtask

  task automatic reset_both(int cycles, bit at_drive_point = 1, int phase_ps = -1);
    if (at_drive_point) begin
      u_axi.drive_point();
    end else begin
      if (phase_ps < 0)
        phase_ps = rand_range(1, period_ps - 1);
      #(phase_ps * 1ps);
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    m_sync = 0;
    m_up = 0;
    #(cycles * period_ps * 1ps);
    rst_n = 1'b1;
    aresetn = 1'b1;
    gen_mode = GEN_IDLE;
  endtask

  // The model restarts once the design's reset pipeline has drained.
  task automatic settle_after_core_reset();
    gen_mode = GEN_IDLE;
    wait_cycles(24);
    reset_quiet = 0;
    model_reset_core();
    m_sync = 1;
  endtask

  task automatic bring_up();
    gen_mode = GEN_IDLE;
    reset_both(20);
    settle_after_core_reset();
  endtask

  // REGISTER HELPERS
  task automatic sync_start_idle();
    gen_mode_t saved;
    saved = gen_mode;
    gen_mode = GEN_IDLE;
    wait_cycles(16);
    wr(TOP_SYNC_START, 32'h1);
    wait_cycles(16);
    gen_mode = saved;
  endtask

  function automatic logic [31:0] coef_word(int c, int word);
    return {coef_m[c][2 * word + 1], coef_m[c][2 * word]};
  endfunction

  task automatic load_coef_table(int c, int kind, int bin);
    for (int r = 0; r < 64; r++)
      for (int k = 0; k < 8; k++) begin
        logic [15:0] entry [2];
        for (int h = 0; h < 2; h++) begin
          int s;
          s = 16 * r + 2 * k + h;
          if (kind == 0) begin
            real angle;
            angle = 2.0 * 3.14159265358979 * bin * s / 1024.0;
            entry[h] = {8'($rtoi(-127.0 * $sin(angle))), 8'($rtoi(127.0 * $cos(angle)))};
          end else begin
            entry[h] = 16'(rand32());
          end
        end
        wr(ana_base(c) + A_COEF + 16'(4 * (8 * r + k)), {entry[1], entry[0]});
      end
  endtask

  task automatic snap_analyzer(int c);
    wr(ana_base(c) + A_CMD, 32'h1);
  endtask

  // Held result set against the model's window of the same number
  task automatic check_held_results(int c, int issue_cycle, string what, output int window, output bit iq_checked);
    logic [31:0] seq;
    logic [31:0] low;
    logic [31:0] high;
    window_t expected;
    int newest;
    iq_checked = 0;
    rd(ana_base(c) + A_RES_SEQ, seq);
    window = int'(seq[15:0]);
    check(seq[31], $sformatf("%s: converter %0d RES_SEQ[31] clear after a window ended", what, c));
    newest = w_done[c] - 1;
    if (window > newest || window < newest - 2 || newest < 0) begin
      fail($sformatf("%s: converter %0d held window %0d, model has completed %0d", what, c, window, w_done[c]));
      return;
    end
    expected = w_res[c][window & 63];
    // The held set must be the newest one complete when the snap took effect: the next window
    // may not have been latched before the snap was issued.
    if (window < newest)
      check(w_res[c][(window + 1) & 63].last_cycle + 30 >= issue_cycle,
            $sformatf("%s: converter %0d held window %0d, but window %0d ended at cycle %0d, before the snap at %0d",
                      what, c, window, window + 1, w_res[c][(window + 1) & 63].last_cycle, issue_cycle));
    rd(ana_base(c) + A_RES_SUM, low);
    rd(ana_base(c) + A_RES_SUM + 4, high);
    check({high, low} == 64'(expected.sum), $sformatf("%s: converter %0d window %0d RES_SUM 0x%08h_%08h, expected 0x%016h",
                                                      what, c, window, high, low, 64'(expected.sum)));
    rd(ana_base(c) + A_RES_SUMSQ, low);
    rd(ana_base(c) + A_RES_SUMSQ + 4, high);
    check({high, low} == 64'(expected.sumsq), $sformatf("%s: converter %0d window %0d RES_SUMSQ 0x%08h_%08h, expected 0x%016h",
                                                        what, c, window, high, low, 64'(expected.sumsq)));
    rd(ana_base(c) + A_RES_MIN, low);
    check(low == 32'(expected.minv), $sformatf("%s: converter %0d window %0d RES_MIN %0d, expected %0d",
                                               what, c, window, $signed(low), expected.minv));
    rd(ana_base(c) + A_RES_MAX, low);
    check(low == 32'(expected.maxv), $sformatf("%s: converter %0d window %0d RES_MAX %0d, expected %0d",
                                               what, c, window, $signed(low), expected.maxv));
    if (expected.iq_ok) begin
      iq_checked = 1;
      rd(ana_base(c) + A_RES_I, low);
      rd(ana_base(c) + A_RES_I + 4, high);
      check({high, low} == 64'(expected.i), $sformatf("%s: converter %0d window %0d RES_I 0x%08h_%08h, expected 0x%016h",
                                                      what, c, window, high, low, 64'(expected.i)));
      rd(ana_base(c) + A_RES_Q, low);
      rd(ana_base(c) + A_RES_Q + 4, high);
      check({high, low} == 64'(expected.q), $sformatf("%s: converter %0d window %0d RES_Q 0x%08h_%08h, expected 0x%016h",
                                                      what, c, window, high, low, 64'(expected.q)));
    end
  endtask

  task automatic snap_and_check(int c, string what, output int window, output bit iq_checked);
    int issue;
    issue = cyc;
    snap_analyzer(c);
    check_held_results(c, issue, what, window, iq_checked);
  endtask

  task automatic wait_window_end(int c, int count = 1);
    int target;
    target = w_done[c] + count;
    while (w_done[c] < target)
      @(posedge clk);
  endtask

  // CAPTURE HELPERS
  function automatic logic [31:0] capture_status();
    logic [31:0] status;
    status = '0;
    status[0] = ring_armed && !ring_stopped;
    status[1] = ring_trig;
    status[2] = ring_stopped;
    status[3] = (log_count == 256);
    status[5:4] = 2'(m_stage);
    status[6] = (m_hold > 0);
    status[7] = (m_ts_pending != 0);
    status[24:16] = 9'(log_count);
    return status;
  endfunction

  task automatic wait_trig(int after, int limit, output int at);
    at = -1;
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      for (int t = after; t < cyc; t++)
        if (trig_seen[t & HMASK]) begin
          at = t;
          return;
        end
    end
  endtask

  function automatic int first_trig(int from, int to);
    for (int t = from; t <= to; t++)
      if (trig_seen[t & HMASK])
        return t;
    return -1;
  endfunction

  function automatic int first_evt(int c, int from, int to);
    for (int t = from; t <= to; t++)
      if (evt_seen[t & HMASK][c])
        return t;
    return -1;
  endfunction

  function automatic int first_irq(int from, int to);
    for (int t = from; t <= to; t++)
      if (irq_seen[t & HMASK])
        return t;
    return -1;
  endfunction

  // Ring row through the readout buffer, against the pins and the readability rule (rows_written
  // is the design's ROWS_WRITTEN)
  task automatic check_readout(int offset, int rows_written, string what);
    logic [31:0] data;
    logic [3:0] resp;
    logic [383:0] expected;
    int after;
    bit readable;
    check(!ring_unsure, $sformatf("%s: the trigger or the stop fell next to an arm or disarm write", what));
    wr(TOP_READOUT_ROW, 32'(offset) & 32'h3FF);
    after = ring_stopped ? int'(m_post_rows) : 0;
    readable = !(ring_armed && !ring_stopped) && ring_trig && (after - offset >= 0) && (after - offset <= rows_written - 1);
    expected = hist[(ring_t9 - 4 + offset) & HMASK][383:0];
    for (int w = 0; w < 12; w++) begin
      rd_resp(TOP_READOUT_DATA + 16'(4 * w), data, resp);
      if (readable) begin
        check(resp == OKAY, $sformatf("%s: readout offset %0d word %0d responded %0d, expected OKAY", what, offset, w, resp));
        check(data == expected[32 * w +: 32],
              $sformatf("%s: readout offset %0d word %0d is 0x%08h, pins held 0x%08h", what, offset, w, data, expected[32 * w +: 32]));
      end else begin
        check(resp == SLVERR, $sformatf("%s: readout offset %0d word %0d responded %0d, expected SLVERR", what, offset, w, resp));
      end
    end
    rd_check(TOP_READOUT_STATUS, readable ? 32'h1 : 32'h2, $sformatf("%s: READOUT_STATUS after offset %0d", what, offset));
  endtask

  // CASE FILES
  string cases_dir = "tests/cases";

  logic [423:0] hex_lines [$];

  task automatic read_hex_file(input string path, output bit found);
    int fd;
    logic [423:0] value;
    hex_lines.delete();
    fd = $fopen(path, "r");
    found = (fd != 0);
    if (!found)
      return;
    while (!$feof(fd)) begin
      int n;
      n = $fscanf(fd, "%h\n", value);
      if (n != 1)
        break;
      hex_lines.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic apply_writes(input logic [423:0] lines [$]);
    foreach (lines[i]) begin
      logic [47:0] line;
      line = lines[i][47:0];
      if (line == 48'hFFFF_FFFF_FFFF)
        break;
      wr(line[47:32], line[31:0]);
    end
  endtask

  task automatic apply_case(string name);
    logic [423:0] pre [$];
    logic [423:0] stream [$];
    logic [423:0] post [$];
    logic [423:0] expect_lines [$];
    logic [423:0] meta [$];
    bit found;
    string dir;
    int errors_before;
    dir = {cases_dir, "/", name};
    read_hex_file({dir, "/pre.hex"}, found);
    pre = hex_lines;
    if (!found) begin
      fail($sformatf("case %s: %s/pre.hex is missing", name, dir));
      return;
    end
    read_hex_file({dir, "/stream.hex"}, found);
    stream = hex_lines;
    check(found, $sformatf("case %s: stream.hex is missing", name));
    read_hex_file({dir, "/post.hex"}, found);
    post = hex_lines;
    check(found, $sformatf("case %s: post.hex is missing", name));
    read_hex_file({dir, "/expect.hex"}, found);
    expect_lines = hex_lines;
    check(found, $sformatf("case %s: expect.hex is missing", name));
    read_hex_file({dir, "/meta.hex"}, found);
    meta = hex_lines;
    check(found && meta.size() > 0, $sformatf("case %s: meta.hex is missing", name));
    if (meta.size() > 0)
      check(int'(meta[0][31:0]) == stream.size(),
            $sformatf("case %s: meta.hex gives %0d stream lines, stream.hex has %0d", name, meta[0][31:0], stream.size()));
    errors_before = failures;

    bring_up();
    apply_writes(pre);
    @(posedge clk);
    stream_q = stream;
    stream_base = cyc + 64;
    gen_mode = GEN_STREAM;
    wait_until(stream_base + stream.size() + 64);
    gen_mode = GEN_IDLE;
    m_sync = 0;
    apply_writes(post);
    foreach (expect_lines[i]) begin
      logic [83:0] line;
      logic [3:0] resp;
      logic [31:0] data;
      line = expect_lines[i][83:0];
      if (line == {21{4'hF}})
        break;
      if (line[83:80] == 4'hF && line[31:0] == 32'h0) begin
        wr(line[79:64], line[63:32]);
      end else begin
        rd_resp(line[79:64], data, resp);
        check(resp == line[83:80] && (data & line[31:0]) == (line[63:32] & line[31:0]),
              $sformatf("case %s line %0d: read of 0x%04h gave %0d/0x%08h, expected %0d/0x%08h under mask 0x%08h",
                        name, i, line[79:64], resp, data, line[83:80], line[63:32], line[31:0]));
      end
    end
    $display("CASE %s applied: %0d stream lines, %0d checks failed", name, stream.size(), failures - errors_before);
  endtask

  // SOURCE MASK HELPERS
  // Stage mask bits of converter c for a 16-bit source field, as {STAGE_MASK1, STAGE_MASK0}.
  function automatic logic [63:0] source_bits(int c, logic [15:0] field);
    return 64'(field) << (16 * c);
  endfunction

  localparam logic [15:0] SRC_GLITCH = 16'h0001;
  localparam logic [15:0] SRC_OVR = 16'h0002;
  localparam logic [15:0] SRC_TONE = 16'h0004;

  function automatic logic [15:0] src_limit(int k);
    return 16'h0100 << k;
  endfunction

  function automatic logic [15:0] src_all_limits();
    return {LP_MASK, 8'h00};
  endfunction

  task automatic set_stage(int k, logic [63:0] mask, bit xtrig, int count);
    wr(CAP_BASE + C_STAGE_MASK0 + 16'(16 * k), mask[31:0]);
    wr(CAP_BASE + C_STAGE_MASK1 + 16'(16 * k), mask[63:32]);
    wr(CAP_BASE + C_STAGE_CFG + 16'(16 * k), {16'(count), 15'd0, xtrig});
  endtask

  function automatic logic [31:0] limit_word(int low, int high);
    return {4'h0, 12'(high), 4'h0, 12'(low)};
  endfunction

  // STIMULUS EDITS
  task automatic set_code(int c, int p, int code);
    edit_code_on[c][p] = 1;
    edit_code[c][p] = clamp_code(code);
  endtask

  // A one-sample spike of the given height on top of a flat or slow signal.
  task automatic spike(int c, int p, int code, output int at);
    @(posedge clk);
    set_code(c, p, code);
    at = cyc;
  endtask

  task automatic xtrig_pulse(int length, output int at);
    @(posedge clk);
    at = cyc;
    for (int n = 0; n < length; n++) begin
      edit_xtrig_on = 1;
      edit_xtrig_value = 1;
      @(posedge clk);
    end
  endtask

  task automatic quiet_tone(int amplitude, int noise);
    for (int c = 0; c < 4; c++) begin
      tone_amp[c] = amplitude;
      tone_noise[c] = noise;
      tone_bin[c] = 4 + 2 * c;
      tone_dc[c] = 0;
      gap_permille[c] = 0;
      fullscale[c] = 0;
    end
    ovr_permille = 0;
    xtrig_permille = 0;
    xtrig_level = 0;
    gen_mode = GEN_TONE;
  endtask

  // Single event latency at the pins
  task automatic measure_event(int c, int at, int expect_trig, int expect_evt, string what,
                               output int trig_latency);
    int trig_at;
    int evt_at;
    wait_until(at + 40);
    trig_at = first_trig(at + 1, at + 40);
    trig_latency = (trig_at < 0) ? -1 : trig_at - at;
    if (expect_trig >= 0)
      check(trig_latency == expect_trig,
            $sformatf("%s: tb_trig %0d cycles after the sample at the pins, expected %0d", what, trig_latency, expect_trig));
    if (expect_evt >= 0) begin
      // Other events of the converter may already hold tb_evt high, so the exact cycle is judged.
      evt_at = first_evt(c, at + 1, at + 40);
      check(evt_seen[(at + expect_evt) & HMASK][c] &&
            (!evt_seen[(at + expect_evt - 1) & HMASK][c] || exp_evt[(at + expect_evt - 1) & HMASK][c]),
            $sformatf("%s: tb_evt[%0d] not raised %0d cycles after the sample at the pins (first high after %0d)", what, c,
                      expect_evt, (evt_at < 0) ? -1 : evt_at - at));
    end
  endtask

  // RANDOM CONFIGURATION
  logic [15:0] config_addr [$];
  logic [31:0] config_value [$];
  logic [31:0] config_mask [$];

  function automatic void config_entry(logic [15:0] addr, logic [31:0] data, logic [31:0] mask);
    config_addr.push_back(addr);
    config_value.push_back(data);
    config_mask.push_back(mask);
  endfunction

  function automatic logic [31:0] stage_field_mask();
    return {LP_MASK, 5'b00000, 3'b111};
  endfunction

  // Every read/write register gets a random value; tone sources stay out of every mask, since the
  // coefficient tables behind the tone flags are not loaded here.
  function automatic void build_random_config();
    logic [31:0] field;
    config_addr.delete();
    config_value.delete();
    config_mask.delete();
    config_entry(TOP_BASE + TOP_SCRATCH, rand32(), 32'hFFFF_FFFF);
    config_entry(TOP_BASE + TOP_READOUT_ROW, rand32(), 32'h0000_03FF);
    for (int c = 0; c < 4; c++) begin
      logic [15:0] base;
      base = ana_base(c);
      config_entry(base + A_CTRL, rand32() & 32'h1, 32'h3);
      config_entry(base + A_WINDOW, rand32(), 32'hFF);
      config_entry(base + A_TONE_SHIFT, rand32(), 32'h1F);
      config_entry(base + A_GLITCH_THR, 32'(rand_range(150, 8191)) | (rand32() & 32'hFFFF_E000), 32'h1FFF);
      for (int k = 0; k < LP; k++)
        config_entry(base + A_LIMIT + 16'(4 * k), (rand32() & 32'hF000_F000) | limit_word(rand_range(0, 700), rand_range(3400, 4095)),
                     32'h0FFF_0FFF);
    end
    config_entry(CAP_BASE + C_IRQ_ENABLE, rand32(), 32'h7);
    config_entry(CAP_BASE + C_POST_ROWS, rand32(), 32'h1FF);
    config_entry(CAP_BASE + C_HOLDOFF, 32'(rand_range(0, 300)), 32'hFFFF_FFFF);
    field = stage_field_mask();
    for (int k = 0; k < 4; k++) begin
      config_entry(CAP_BASE + C_STAGE_MASK0 + 16'(16 * k), rand32() & ~32'h0004_0004, {field[15:0], field[15:0]});
      config_entry(CAP_BASE + C_STAGE_MASK1 + 16'(16 * k), rand32() & ~32'h0004_0004, {field[15:0], field[15:0]});
      config_entry(CAP_BASE + C_STAGE_CFG + 16'(16 * k), {16'(rand_range(0, 5)), 16'(rand32())}, 32'hFFFF_0001);
    end
    config_entry(CAP_BASE + C_SEQ_CTRL, rand32() | 32'h1, 32'h31);
    config_entry(CAP_BASE + C_TS_PRESET, rand32(), 32'hFFFF_FFFF);
    config_entry(CAP_BASE + C_TS_PRESET + 4, rand32(), 32'h0000_FFFF);
    for (int c = 0; c < 4; c++) begin
      config_entry(CAP_BASE + C_TONE_LO + 16'(16 * c), rand32(), 32'hFFFF_FFFF);
      config_entry(CAP_BASE + C_TONE_HI + 16'(16 * c), rand32(), 32'hFFFF_FFFF);
    end
    config_entry(CAP_BASE + C_LOG_MASK, rand32() & ~32'h8888, 32'h1_FFFF);
    config_entry(CAP_BASE + C_EVT_OUT_MASK, rand32() & ~32'h8888, 32'hFFFF);
  endfunction

  function automatic logic [31:0] configured(logic [15:0] addr);
    foreach (config_addr[i])
      if (config_addr[i] == addr)
        return config_value[i] & config_mask[i];
    return '0;
  endfunction

  task automatic random_config();
    build_random_config();
    foreach (config_addr[i])
      wr(config_addr[i], config_value[i]);
  endtask

  task automatic check_config_kept(string what);
    foreach (config_addr[i])
      rd_check(config_addr[i], config_value[i] & config_mask[i], $sformatf("%s: configuration kept", what));
  endtask

  logic [15:0] reset_addr [$];
  logic [31:0] reset_value [$];

  function automatic void reset_entry(logic [15:0] addr, logic [31:0] value);
    reset_addr.push_back(addr);
    reset_value.push_back(value);
  endfunction

  // Registers with a reset value
  function automatic void build_reset_table();
    reset_addr.delete();
    reset_value.delete();
    reset_entry(TOP_BASE + TOP_ID, TOP_ID_VALUE);
    reset_entry(TOP_BASE + TOP_CONFIG, 32'(LP));
    reset_entry(TOP_BASE + TOP_SCRATCH, 32'h0);
    reset_entry(TOP_BASE + TOP_READOUT_ROW, 32'h0);
    reset_entry(TOP_BASE + TOP_READOUT_STATUS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      reset_entry(ana_base(c) + A_ID, 32'h414E_0000 | 32'(LP));
      reset_entry(ana_base(c) + A_CTRL, 32'h0);
      reset_entry(ana_base(c) + A_STATUS, 32'h0);
      reset_entry(ana_base(c) + A_WINDOW, 32'h1);
      reset_entry(ana_base(c) + A_TONE_SHIFT, 32'h0);
      reset_entry(ana_base(c) + A_GLITCH_THR, 32'h1FFF);
      for (int k = 0; k < LP; k++)
        reset_entry(ana_base(c) + A_LIMIT + 16'(4 * k), 32'h0FFF_0000);
      for (int w = 0; w < 11; w++)
        reset_entry(ana_base(c) + A_RES_SEQ + 16'(4 * w), 32'h0);
    end
    reset_entry(CAP_BASE + C_ID, CAP_ID_VALUE);
    reset_entry(CAP_BASE + C_STATUS, 32'h0);
    reset_entry(CAP_BASE + C_IRQ_STATUS, 32'h0);
    reset_entry(CAP_BASE + C_IRQ_ENABLE, 32'h0);
    reset_entry(CAP_BASE + C_POST_ROWS, 32'd256);
    reset_entry(CAP_BASE + C_HOLDOFF, 32'h0);
    reset_entry(CAP_BASE + C_SEQ_CTRL, 32'h0);
    for (int k = 0; k < 4; k++) begin
      reset_entry(CAP_BASE + C_STAGE_MASK0 + 16'(16 * k), 32'h0);
      reset_entry(CAP_BASE + C_STAGE_MASK1 + 16'(16 * k), 32'h0);
      reset_entry(CAP_BASE + C_STAGE_CFG + 16'(16 * k), 32'h0001_0000);
      reset_entry(CAP_BASE + C_STAGE_TS + 16'(8 * k), 32'h0);
      reset_entry(CAP_BASE + C_STAGE_TS + 16'(8 * k + 4), 32'h0);
    end
    reset_entry(CAP_BASE + C_TS, 32'h0);
    reset_entry(CAP_BASE + C_TS + 4, 32'h0);
    reset_entry(CAP_BASE + C_TS_PRESET, 32'h0);
    reset_entry(CAP_BASE + C_TS_PRESET + 4, 32'h0);
    for (int c = 0; c < 4; c++) begin
      reset_entry(CAP_BASE + C_TONE_LO + 16'(16 * c), 32'h0);
      reset_entry(CAP_BASE + C_TONE_HI + 16'(16 * c), 32'hFFFF_FFFF);
      reset_entry(CAP_BASE + C_TONE_MAG + 16'(16 * c), 32'h0);
      reset_entry(CAP_BASE + C_GAP_FIRST + 16'(8 * c), 32'h0);
      reset_entry(CAP_BASE + C_GAP_LAST + 16'(8 * c), 32'h0);
    end
    reset_entry(CAP_BASE + C_TRIG_ROW, 32'h0);
    reset_entry(CAP_BASE + C_ROWS_WRITTEN, 32'h0);
    reset_entry(CAP_BASE + C_LOG_MASK, 32'h0);
    reset_entry(CAP_BASE + C_LOG_COUNT, 32'h0);
    reset_entry(CAP_BASE + C_EVT_OUT_MASK, 32'h0);
  endfunction

  task automatic check_reset_values(string what);
    build_reset_table();
    foreach (reset_addr[i])
      rd_check(reset_addr[i], reset_value[i], $sformatf("%s: reset value", what));
  endtask

  // Memories keep their contents through a core reset, and the ring and log become unreadable.
  logic [31:0] kept_coef [4][8];
  int          kept_coef_word [4][8];
  logic [31:0] kept_map [4][4];
  int          kept_map_word [4][4];

  task automatic remember_memories();
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_CTRL, {30'd0, 1'b0, m_ctrl[c][0]});
      wait_cycles(8);
      for (int n = 0; n < 4; n++) begin
        kept_map_word[c][n] = rand_range(0, 127);
        rd(ana_base(c) + A_MAP + 16'(4 * kept_map_word[c][n]), kept_map[c][n]);
      end
      for (int n = 0; n < 8; n++) begin
        int row;
        row = rand_range(0, 63);
        kept_coef_word[c][n] = 8 * row + rand_range(0, 7);
        if (!coef_ok[c][row]) begin
          for (int k = 0; k < 8; k++)
            wr(ana_base(c) + A_COEF + 16'(4 * (8 * row + k)), rand32());
        end
        kept_coef[c][n] = coef_word(c, kept_coef_word[c][n]);
      end
    end
  endtask

  task automatic check_memories_kept(string what);
    logic [31:0] data;
    logic [3:0] resp;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 4; n++)
        rd_check(ana_base(c) + A_MAP + 16'(4 * kept_map_word[c][n]), kept_map[c][n],
                 $sformatf("%s: code map word %0d of converter %0d kept", what, kept_map_word[c][n], c));
      for (int n = 0; n < 8; n++)
        rd_check(ana_base(c) + A_COEF + 16'(4 * kept_coef_word[c][n]), kept_coef[c][n],
                 $sformatf("%s: coefficient word %0d of converter %0d kept", what, kept_coef_word[c][n], c));
    end
    rd_resp(CAP_BASE + C_LOG, data, resp);
    check(resp == SLVERR, $sformatf("%s: LOG[0] after a core reset responded %0d, expected SLVERR", what, resp));
    rd_resp(TOP_BASE + TOP_READOUT_DATA, data, resp);
    check(resp == SLVERR, $sformatf("%s: ring readout after a core reset responded %0d, expected SLVERR", what, resp));
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h2, $sformatf("%s: READOUT_STATUS after the refused fetch", what));
  endtask

  // Random start state
  task automatic random_start_state();
    bring_up();
    random_config();
    wr(TOP_SYNC_START, 32'h1);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    gen_mode = GEN_RANDOM;
    random_span = rand_range(60, 600);
    ovr_permille = 3;
    xtrig_permille = 10;
    for (int c = 0; c < 4; c++)
      gap_permille[c] = rand_range(0, 30);
    wait_cycles(rand_range(200, 500));
  endtask

  // WORKLOAD
  task automatic run_workload();
    int trigger_latency;
    int worst_latency;
    int latency_count;
    longint samples_matched;
    longint cycles_matched;
    int stop_delay [2];
    int post_rows [2];
    int window;
    bit iq_checked;
    real start_ns;
    real end_ns;
    int spike_at;
    int xtrig_at;
    int trig_at;
    int irq_at;
    logic [31:0] data;

    bring_up();
    worst_latency = 0;
    latency_count = 0;
    samples_matched = 0;
    cycles_matched = 0;

    // Analyzers: tones of different amplitude and bin, converter 3 runs into limit pair 1
    tone_amp = '{700, 900, 500, 1150};
    tone_bin = '{8, 12, 16, 20};
    tone_noise = '{3, 3, 3, 3};
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_GLITCH_THR, 32'd300);
      wr(ana_base(c) + A_LIMIT, limit_word(150, 3950));
      if (LP > 1)
        wr(ana_base(c) + A_LIMIT + 4, (c == 3) ? limit_word(900, 3150) : limit_word(100, 4000));
      wr(ana_base(c) + A_WINDOW, 32'd1);
      wr(ana_base(c) + A_TONE_SHIFT, 32'd8);
      load_coef_table(c, 0, tone_bin[c]);
      wr(ana_base(c) + A_CTRL, 32'h3);
    end

    // Capture: one-stage glitch trigger, log and event outputs on
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h7777);
    wr(CAP_BASE + C_LOG_MASK, 32'h1_7777);
    set_stage(0, source_bits(0, SRC_GLITCH) | source_bits(1, SRC_GLITCH) | source_bits(2, SRC_GLITCH) |
              source_bits(3, SRC_GLITCH), 0, 1);
    wr(CAP_BASE + C_HOLDOFF, 32'd150);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h1);
    wr(CAP_BASE + C_IRQ_ENABLE, 32'h2);
    wr(CAP_BASE + C_TS_PRESET, 32'h00FF_F000);
    wr(CAP_BASE + C_TS_PRESET + 4, 32'h0);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);

    sync_start_idle();
    start_ns = $realtime;
    gen_mode = GEN_TONE;
    wait_cycles(200);
    xtrig_pulse(2, xtrig_at);

    // Two captures with different post-trigger counts; the difference of their stop delays
    // gives the ring write rate without the fixed pipeline offset.
    post_rows = '{100, 400};
    for (int round = 0; round < 2; round++) begin
      int rows_written;
      wr(CAP_BASE + C_IRQ_STATUS, 32'h7);
      wr(CAP_BASE + C_POST_ROWS, 32'(post_rows[round]));
      wr(CAP_BASE + C_CMD, CMD_ARM);
      wait_cycles(620);
      for (int n = 0; n < 3; n++) begin
        int c;
        int p;
        c = rand_range(0, 3);
        p = rand_range(0, 7);
        while (m_hold > 0)
          @(posedge clk);
        wait_cycles(20);
        spike(c, p, (rand_range(0, 1) != 0) ? 3900 : 200, spike_at);
        measure_event(c, spike_at, 9, 8, "workload glitch", trigger_latency);
        if (trigger_latency > worst_latency)
          worst_latency = trigger_latency;
        latency_count++;
        if (n == 0)
          trig_at = spike_at + trigger_latency;
      end
      irq_at = -1;
      for (int n = 0; n < 1200 && irq_at < 0; n++) begin
        @(posedge clk);
        if (cyc > trig_at + 2)
          irq_at = first_irq(trig_at, cyc - 1);
      end
      check(irq_at > trig_at, $sformatf("ring-stopped interrupt not seen after the trigger (round %0d)", round));
      stop_delay[round] = irq_at - trig_at;
      wr(CAP_BASE + C_CMD, CMD_SNAP);
      rd(CAP_BASE + C_ROWS_WRITTEN, data);
      rows_written = int'(data[9:0]);
      check(rows_written == 512, $sformatf("ROWS_WRITTEN %0d after more than 512 armed cycles", rows_written));
      rd_check(CAP_BASE + C_STATUS, capture_status(), "capture STATUS after the ring stopped", 32'h0000_0007);
      check_readout(0, rows_written, "workload trigger row");
      check_readout(-5, rows_written, "workload triggering sample");
      check_readout(post_rows[round], rows_written, "workload last row");
      check_readout(post_rows[round] + 1, rows_written, "workload row after the last");
      check_readout(post_rows[round] - 511, rows_written, "workload oldest row");
      check_readout(post_rows[round] - 512, rows_written, "workload row older than written");
      for (int c = 0; c < 4; c++) begin
        snap_and_check(c, "workload window", window, iq_checked);
        check(iq_checked, $sformatf("workload: converter %0d window I/Q not checked", c));
        samples_matched += 8 * w_res[c][window & 63].valid_cycles;
        cycles_matched += w_res[c][window & 63].last_cycle - w_res[c][window & 63].first_cycle + 1;
      end
    end

    end_ns = $realtime;
    gen_mode = GEN_IDLE;
    wait_cycles(60);
    for (int c = 0; c < 4; c++) begin
      if (m_tone_mag_ok[c])
        rd_check(CAP_BASE + C_TONE_MAG + 16'(16 * c), m_tone_mag[c], $sformatf("workload TONE_MAG[%0d]", c));
      check(m_tone_mag_ok[c], $sformatf("workload: the model has no magnitude for converter %0d", c));
      rd_check(ana_base(c) + A_STATUS, analyzer_status(c),
               $sformatf("workload STATUS of converter %0d", c));
    end
    check_log("workload", 8);

    if (cycles_matched > 0)
      figure("samples_per_cycle", real'(samples_matched) / real'(cycles_matched));
    else
      figure("samples_per_cycle", 0.0);
    $display("NOTE ring stopped %0d and %0d cycles after tb_trig with POST_ROWS %0d and %0d",
             stop_delay[0], stop_delay[1], post_rows[0], post_rows[1]);
    check(stop_delay[1] > stop_delay[0], "ring stop delays do not grow with POST_ROWS");
    if (stop_delay[1] > stop_delay[0])
      figure("ring_bits_per_cycle", 384.0 * real'(post_rows[1] - post_rows[0]) / real'(stop_delay[1] - stop_delay[0]));
    figure("event_latency_cycles", real'(worst_latency));
    figure("stim_latency_cycles", real'(measured_stim_latency()));
    $display("FIGURE traffic_start_ns %0d", longint'(start_ns));
    $display("FIGURE traffic_end_ns %0d", longint'(end_ns));
  endtask

  function automatic int measured_stim_latency();
    for (int d = 1; d <= 4; d++)
      if (stim_delay_ok[d])
        return d;
    return -1;
  endfunction

  // Log entries and LOG_COUNT against the model
  task automatic check_log(string what, int first_entries, bit all_entries = 0);
    logic [31:0] low;
    logic [31:0] high;
    int count;
    rd_check(CAP_BASE + C_LOG_COUNT, 32'(log_count), $sformatf("%s: LOG_COUNT", what));
    count = all_entries ? log_count : ((first_entries < log_count) ? first_entries : log_count);
    for (int i = 0; i < log_count; i++) begin
      if (i < count || i == log_count - 1) begin
        rd(CAP_BASE + C_LOG + 16'(8 * i), low);
        rd(CAP_BASE + C_LOG + 16'(8 * i + 4), high);
        if (log_ts_ok[i] && log_ok)
          check({high, low} == log_entry[i], $sformatf("%s: LOG[%0d] is 0x%08h_%08h, expected 0x%016h (event cycle %0d)",
                                                       what, i, high, low, log_entry[i], log_event_cycle[i]));
        else if (log_ok)
          check(high[31:15] == log_entry[i][63:47], $sformatf("%s: LOG[%0d] groups 0x%05h, expected 0x%05h",
                                                              what, i, high[31:15], log_entry[i][63:47]));
      end
    end
    if (log_count < 256) begin
      logic [3:0] resp;
      rd_resp(CAP_BASE + C_LOG + 16'(8 * log_count), low, resp);
      check(resp == SLVERR, $sformatf("%s: LOG[%0d] at LOG_COUNT responded %0d, expected SLVERR", what, log_count, resp));
    end
  endtask

  // MIN AND MAX TREE
  // Each test puts the window's extreme a and a runner-up that differs from it in bit b alone into
  // the two inputs of one comparator, so that inverting that bit of either input picks the wrong one.
  // Level 1 compares pairs of phases, level 2 pairs of pairs, level 3 the two halves and level 4 the
  // running extreme against a later cycle. A first-level comparator serves the minimum and the maximum.
  function automatic void extremes_test(bit maximum, int i, output int level, output int index, output int b);
    int order;
    order = maximum ? EXT_WINDOWS - 1 - i : i;
    if (order < 24) begin
      int k;
      level = 1;
      k = 0;
      for (int pair = 0; pair < 4; pair++)
        for (int bit_index = 0; bit_index < 12; bit_index++)
          if ((pair + bit_index) % 2 == int'(maximum)) begin
            if (k == order) begin
              index = pair;
              b = bit_index;
            end
            k++;
          end
    end else if (order < 48) begin
      level = 2;
      index = (order - 24) / 12;
      b = (order - 24) % 12;
    end else if (order < 60) begin
      level = 3;
      index = 0;
      b = order - 48;
    end else begin
      level = 4;
      index = 0;
      b = order - 60;
    end
  endfunction

  function automatic void extremes_place(int c, int j, int n, int phase, int code);
    int e;
    e = ext_count[c][j];
    ext_cycle[c][j][e] = n;
    ext_phase[c][j][e] = phase;
    ext_code[c][j][e] = code;
    ext_count[c][j] = e + 1;
  endfunction

  // The runner-up of a minimum test is a | 2^b, of a maximum test a & ~2^b. Samples beside the
  // runner-up that must lose to it lie between the runner-up and the other extreme.
  function automatic void extremes_side(int c, int j, bit maximum, int level, int index, int n, int a, int runner_up);
    int other;
    int phase_a;
    int phase_b;
    other = maximum ? ext_min[c][j] : ext_max[c][j];
    case (level)
      1: begin
        phase_a = maximum ? 2 * index + 1 : 2 * index;
        phase_b = maximum ? 2 * index : 2 * index + 1;
      end
      2: begin
        int partner;
        phase_a = 4 * index + rand_range(0, 1);
        phase_b = 4 * index + 2 + rand_range(0, 1);
        partner = phase_b ^ 1;
        extremes_place(c, j, n, partner, maximum ? rand_range(other + 1, runner_up - 1) : rand_range(runner_up + 1, other - 1));
      end
      default: begin
        phase_a = rand_range(0, 3);
        phase_b = rand_range(4, 7);
        for (int p = 4; p < 8; p++)
          if (p != phase_b)
            extremes_place(c, j, n, p, maximum ? rand_range(other + 1, runner_up - 1) : rand_range(runner_up + 1, other - 1));
      end
    endcase
    extremes_place(c, j, n, phase_a, a);
    extremes_place(c, j, n, phase_b, runner_up);
  endfunction

  function automatic void plan_extremes(int c, int j);
    int i;
    int level [2];
    int index [2];
    int b [2];
    int runner_up [2];
    i = (j + 18 * c) % EXT_WINDOWS;
    extremes_test(0, i, level[0], index[0], b[0]);
    extremes_test(1, i, level[1], index[1], b[1]);
    ext_min[c][j] = rand_range(0, ((b[0] < 4) ? (1 << b[0]) : 16) - 1);
    ext_max[c][j] = 4095 - rand_range(0, ((b[1] < 4) ? (1 << b[1]) : 16) - 1);
    runner_up[0] = ext_min[c][j] + (1 << b[0]);
    runner_up[1] = ext_max[c][j] - (1 << b[1]);
    ext_count[c][j] = 0;
    ext_lo_until[c][j] = 0;
    ext_hi_until[c][j] = 0;
    for (int m = 0; m < 2; m++) begin
      int a;
      a = m ? ext_max[c][j] : ext_min[c][j];
      if (level[m] == 4) begin
        // The runner-up leads the window until the extreme arrives.
        extremes_place(c, j, 20, rand_range(0, 7), runner_up[m]);
        extremes_place(c, j, 100, rand_range(0, 7), a);
        if (m) begin
          ext_hi_until[c][j] = 100;
          ext_hi[c][j] = runner_up[m];
        end else begin
          ext_lo_until[c][j] = 100;
          ext_lo[c][j] = runner_up[m];
        end
      end else begin
        // A test of one cycle waits behind a running test, whose bound would exclude its runner-up.
        extremes_side(c, j, m, level[m], index[m], (m || level[1] == 4) ? 200 : 60, a, runner_up[m]);
      end
    end
  endfunction

  task automatic run_extremes();
    logic [31:0] seq;
    logic [31:0] low;
    logic [31:0] high;
    int started;
    gen_mode = GEN_IDLE;
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_WINDOW, 32'd3);
      wr(ana_base(c) + A_CTRL, 32'h1);
      for (int j = 0; j < EXT_WINDOWS; j++)
        plan_extremes(c, j);
    end
    sync_start_idle();
    ext_len = 384;
    ext_base = cyc;
    gen_mode = GEN_EXTREMES;
    for (int j = 0; j < EXT_WINDOWS; j++) begin
      // The set is latched some cycles after the window's last sample was at the pins.
      for (int c = 0; c < 4; c++)
        while (w_done[c] < j + 1)
          @(posedge clk);
      wait_cycles(16);
      started = cyc;
      for (int c = 0; c < 4; c++) begin
        window_t expected;
        expected = w_res[c][j & 63];
        check(expected.minv == ext_min[c][j] - 2048 && expected.maxv == ext_max[c][j] - 2048,
              $sformatf("extremes stimulus: converter %0d window %0d has %0d and %0d, planned %0d and %0d", c, j,
                        expected.minv, expected.maxv, ext_min[c][j] - 2048, ext_max[c][j] - 2048));
        snap_analyzer(c);
        rd(ana_base(c) + A_RES_SEQ, seq);
        rd(ana_base(c) + A_RES_MIN, low);
        rd(ana_base(c) + A_RES_MAX, high);
        check(seq == {1'b1, 15'd0, 16'(j)}, $sformatf("extremes: converter %0d held RES_SEQ 0x%08h, expected window %0d", c, seq, j));
        check(low == 32'(expected.minv) && high == 32'(expected.maxv),
              $sformatf("extremes: converter %0d window %0d RES_MIN %0d RES_MAX %0d, expected %0d and %0d", c, j,
                        $signed(low), $signed(high), expected.minv, expected.maxv));
      end
      if (j == 0)
        $display("NOTE extremes: results of four converters read in %0d cycles of a %0d-cycle window", cyc - started, ext_len);
    end
    gen_mode = GEN_IDLE;
  endtask

  // Long windows restarted by sync_start with their counters past 256 valid cycles
  task automatic run_window_restart();
    int window;
    bit iq_checked;
    gen_mode = GEN_IDLE;
    fullscale = '{0, 0, 0, 0};
    gap_permille = '{0, 0, 0, 0};
    random_span = 2048;
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_WINDOW, 32'(3 + c));
      wr(ana_base(c) + A_CTRL, 32'h1);
    end
    sync_start_idle();
    gen_mode = GEN_RANDOM;
    wait_cycles(rand_range(280, 360));
    gen_mode = GEN_IDLE;
    for (int c = 0; c < 4; c++)
      check(w_done[c] == 0 && w_count[c] >= 256 && w_count[c] < 384,
            $sformatf("window restart: converter %0d at %0d valid cycles with %0d windows done", c, w_count[c], w_done[c]));
    gen_mode = GEN_RANDOM;
    sync_start_idle();
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_CMD, 32'h1);
      rd_check(ana_base(c) + A_RES_SEQ, 32'h0, "snap after sync_start and before the first window end");
    end
    for (int c = 0; c < 4; c++) begin
      while (w_done[c] < 1)
        @(posedge clk);
      wait_cycles(16);
      check(w_res[c][0].valid_cycles == 128 * (3 + c), "window restart: model window length");
      snap_and_check(c, "restarted window", window, iq_checked);
      check(window == 0, $sformatf("restarted window: converter %0d held window %0d, expected 0", c, window));
    end
    gen_mode = GEN_IDLE;
  endtask

  // SYNC_START AT A WINDOW END
  // A SYNC_START write whose handshake is at the edge that ends cycle a puts its pulse in A0 together
  // with the sample that was at the pins in cycle a + 4. The interface leaves this latency open, so it
  // is taken from the register path of this RTL, and the first window of each case confirms it.
  localparam int SYNC_LATENCY = 4;

  // Every tone result of converter 0 raises tb_evt[0] 20 cycles after the window's last sample was at
  // the pins. A second SYNC_START meets the window's 127th sample (offset -1), its 128th or the next one.
  task automatic sync_at_window_end(int offset, string what);
    int accepted;
    int first_flag;
    int window_end;
    int sync_accept;
    int sync_sample;
    logic [3:0] resp;

    wr(ana_base(0) + A_CTRL, 32'h0);
    wr(ana_base(0) + A_CTRL, 32'h1);
    wait_cycles(40);

    // First window
    u_axi.write(TOP_BASE + TOP_SYNC_START, 32'h1, 4'hF, resp);
    check(resp == OKAY, $sformatf("%s: SYNC_START write responded %0d", what, resp));
    accepted = u_axi.last_accept_cycle;
    first_flag = -1;
    while (first_flag < 0 && cyc < accepted + 300) begin
      @(posedge clk);
      first_flag = first_evt(0, accepted + 1, cyc - 1);
    end
    check(first_flag == accepted + SYNC_LATENCY + 148,
          $sformatf("%s: first tone flag on tb_evt[0] %0d cycles after the SYNC_START write was accepted, expected %0d",
                    what, (first_flag < 0) ? -1 : first_flag - accepted, SYNC_LATENCY + 148));

    // The second write is accepted 256 cycles after the first, with the 128th sample of the second
    // window. Requests start only on aclk edges, so for the odd offsets a gap in that window moves its
    // last sample instead.
    window_end = accepted + SYNC_LATENCY + 256;
    sync_accept = accepted + 256;
    if (offset != 0) begin
      wait_until(window_end - 64);
      edit_valid_on[0] = 1;
      edit_valid_value[0] = 0;
      window_end++;
      sync_accept += offset + 1;
    end
    sync_sample = sync_accept + SYNC_LATENCY;

    // Second SYNC_START
    while (cyc < sync_accept - 2)
      u_axi.drive_point();
    u_axi.write(TOP_BASE + TOP_SYNC_START, 32'h1, 4'hF, resp, 1);
    check(resp == OKAY, $sformatf("%s: SYNC_START write responded %0d", what, resp));
    check(u_axi.last_accept_cycle == sync_accept,
          $sformatf("%s: SYNC_START accepted in cycle %0d, planned %0d", what, u_axi.last_accept_cycle, sync_accept));

    // Flags of the window in progress and of the next one
    wait_until(sync_sample + 160);
    check(evt_seen[(window_end + 20) & HMASK][0] == (offset >= 0),
          $sformatf("%s: tb_evt[0] is %b 20 cycles after the window's 128th sample, expected %b", what,
                    evt_seen[(window_end + 20) & HMASK][0], offset >= 0));
    check(evt_seen[(sync_sample + 148) & HMASK][0],
          $sformatf("%s: tb_evt[0] low 20 cycles after the 128th sample of the window that starts after sync_start", what));
    for (int t = accepted + 1; t <= sync_sample + 156; t++)
      if (t != accepted + SYNC_LATENCY + 148 && t != window_end + 20 && t != sync_sample + 148)
        check(!evt_seen[t & HMASK][0],
              $sformatf("%s: tb_evt[0] high %0d cycles after the sync_start sample, where no window ends 20 cycles before",
                        what, t - sync_sample));
  endtask

  task automatic run_sync_window_end();
    bring_up();
    wr(ana_base(0) + A_WINDOW, 32'd1);
    wr(CAP_BASE + C_TONE_LO, 32'hFFFF_FFFF);
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h0008);

    // The model starts its windows when the SYNC_START response arrives, so tb_evt is judged here by
    // the window timing alone.
    m_sync = 0;
    gap_permille = '{0, 0, 0, 0};
    random_span = 1500;
    gen_mode = GEN_RANDOM;
    sync_at_window_end(0, "sync_start with the window's 128th sample");
    sync_at_window_end(-1, "sync_start with the window's 127th sample");
    sync_at_window_end(1, "sync_start with the sample after the window's 128th");
    gen_mode = GEN_IDLE;
  endtask

  // ANALYZER ARITHMETIC
  task automatic run_analyzer_math();
    int window;
    bit iq_checked;
    logic [31:0] seq;
    logic [31:0] low;
    logic [31:0] high;
    int tone_end;
    int evt_at;
    int trig_at;
    window_t expected;


    bring_up();
    snap_analyzer(0);
    rd_check(ana_base(0) + A_RES_SEQ, 32'h0, "RES_SEQ after a snap with no window ended");

    // Random coefficients on converters 0 and 3; the others run with unknown tables
    load_coef_table(0, 1, 0);
    load_coef_table(3, 1, 0);
    wr(ana_base(0) + A_WINDOW, 32'd2);
    wr(ana_base(1) + A_WINDOW, 32'd1);
    wr(ana_base(2) + A_WINDOW, 32'd0);
    wr(ana_base(3) + A_WINDOW, 32'd9);
    wr(ana_base(0) + A_TONE_SHIFT, 32'd0);
    wr(ana_base(1) + A_TONE_SHIFT, 32'd10);
    wr(ana_base(2) + A_TONE_SHIFT, 32'd13);
    wr(ana_base(3) + A_TONE_SHIFT, 32'd31);
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_CTRL, 32'h1);
    sync_start_idle();
    fullscale = '{1, 0, 0, 2};
    gap_permille = '{0, 150, 50, 0};
    random_span = 2048;
    gen_mode = GEN_RANDOM;
    rd_check(ana_base(1) + A_STATUS, 32'h8, "window active after sync_start with run set", 32'h8);

    // Results of several windows on every converter, at random times
    for (int n = 0; n < 3; n++) begin
      wait_window_end(3);
      for (int c = 0; c < 4; c++) begin
        snap_and_check(c, "random window", window, iq_checked);
        if (c == 0 || c == 3)
          check(iq_checked, $sformatf("converter %0d window %0d: I/Q not checked", c, window));
      end
    end

    // A window closes between the reads of the low and the high words
    for (int c = 0; c < 4; c += 3) begin
      snap_analyzer(c);
      rd(ana_base(c) + A_RES_SEQ, seq);
      expected = w_res[c][int'(seq[15:0]) & 63];
      rd(ana_base(c) + A_RES_SUMSQ, low);
      rd(ana_base(c) + A_RES_I, seq);
      wait_window_end(c);
      rd(ana_base(c) + A_RES_SUMSQ + 4, high);
      check({high, low} == 64'(expected.sumsq), $sformatf("converter %0d RES_SUMSQ mixed across a window end", c));
      rd(ana_base(c) + A_RES_I + 4, high);
      check({high, seq} == 64'(expected.i), $sformatf("converter %0d RES_I mixed across a window end", c));
    end

    // Tone magnitudes, once the traffic has stopped
    gen_mode = GEN_IDLE;
    wait_cycles(60);
    for (int c = 0; c < 4; c += 3) begin
      check(m_tone_mag_ok[c], $sformatf("the model has no magnitude for converter %0d", c));
      rd_check(CAP_BASE + C_TONE_MAG + 16'(16 * c), m_tone_mag[c], $sformatf("TONE_MAG[%0d]", c));
    end

    // Run cleared ends the window; sync_start with run clear leaves it inactive
    wr(ana_base(1) + A_CTRL, 32'h0);
    rd_check(ana_base(1) + A_STATUS, 32'h0, "window inactive after run is cleared", 32'h8);
    sync_start_idle();
    rd_check(ana_base(1) + A_STATUS, 32'h0, "window inactive after sync_start with run clear", 32'h8);

    // Tone flag timing with aligned windows: flags on converters 0 and 3 every window
    fullscale = '{0, 0, 0, 0};
    gap_permille = '{0, 0, 0, 0};
    wr(ana_base(0) + A_WINDOW, 32'd1);
    wr(ana_base(3) + A_WINDOW, 32'd1);
    wr(CAP_BASE + C_TONE_LO, 32'hFFFF_FFFF);
    wr(CAP_BASE + C_TONE_LO + 16'd48, 32'hFFFF_FFFF);
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h8008);
    wr(CAP_BASE + C_LOG_MASK, 32'h0_8008);
    set_stage(0, source_bits(3, SRC_TONE), 0, 1);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h1);
    wr(CAP_BASE + C_TS_PRESET, 32'h0000_1000);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);
    begin
      int x_at;
      gen_mode = GEN_IDLE;
      wait_cycles(8);
      xtrig_pulse(1, x_at);
    end
    sync_start_idle();
    random_span = 1500;
    gen_mode = GEN_RANDOM;
    for (int n = 0; n < 2; n++) begin
      wait_window_end(3);
      tone_end = w_res[3][(w_done[3] - 1) & 63].last_cycle;
      wait_until(tone_end + 40);
      evt_at = first_evt(0, tone_end + 1, tone_end + 40);
      check(evt_at - tone_end == 20, $sformatf("tone flag of converter 0 on tb_evt %0d cycles after the window's last sample, expected 20",
                                               evt_at - tone_end));
      evt_at = first_evt(3, tone_end + 1, tone_end + 40);
      check(evt_at - tone_end == 23, $sformatf("tone flag of converter 3 on tb_evt %0d cycles after the window's last sample, expected 23",
                                               evt_at - tone_end));
      trig_at = first_trig(tone_end + 1, tone_end + 40);
      check(trig_at - tone_end == 24, $sformatf("tone trigger of converter 3 on tb_trig %0d cycles after the window's last sample, expected 24",
                                                trig_at - tone_end));
    end
    gen_mode = GEN_IDLE;
    wait_cycles(40);
    check_log("tone flags", 4);

    run_window_restart();
    run_extremes();
  endtask

  // COEFFICIENT RELOAD
  task automatic run_coef_reload();
    int c;
    int window;
    int reload_end;
    int checked_after;
    bit iq_checked;
    int rows [12];

    bring_up();
    c = rand_range(0, 3);
    $display("NOTE coefficient reload on converter %0d", c);
    for (int k = 0; k < 4; k++)
      load_coef_table(k, 1, 0);
    for (int n = 0; n < 16; n++) begin
      int word;
      word = rand_range(0, 511);
      rd_check(ana_base(c) + A_COEF + 16'(4 * word), coef_word(c, word), "coefficient word after loading");
    end
    for (int k = 0; k < 4; k++)
      wr(ana_base(k) + A_CTRL, 32'h1);
    sync_start_idle();
    random_span = 1800;
    gen_mode = GEN_RANDOM;
    wait_window_end(c, 2);
    snap_and_check(c, "before reload", window, iq_checked);
    check(iq_checked, "window before the reload: I/Q not checked");

    // Whole rows in random order, words of each row in random order
    for (int n = 0; n < 12; n++) begin
      bit taken;
      do begin
        rows[n] = rand_range(0, 63);
        taken = 0;
        for (int m = 0; m < n; m++)
          if (rows[m] == rows[n])
            taken = 1;
      end while (taken);
      begin
        int order [8];
        for (int k = 0; k < 8; k++)
          order[k] = k;
        for (int k = 7; k > 0; k--) begin
          int j;
          int swap;
          j = rand_range(0, k);
          swap = order[k];
          order[k] = order[j];
          order[j] = swap;
        end
        for (int k = 0; k < 8; k++)
          wr(ana_base(c) + A_COEF + 16'(4 * (8 * rows[n] + order[k])), rand32());
      end
    end

    // A partial row is dropped when another row is written
    begin
      int row_a;
      int row_b;
      row_a = rand_range(0, 63);
      row_b = (row_a + rand_range(1, 63)) % 64;
      for (int k = 0; k < 5; k++)
        wr(ana_base(c) + A_COEF + 16'(4 * (8 * row_a + k)), rand32());
      for (int k = 0; k < 8; k++)
        wr(ana_base(c) + A_COEF + 16'(4 * (8 * row_b + k)), rand32());
      for (int k = 0; k < 8; k++)
        rd_check(ana_base(c) + A_COEF + 16'(4 * (8 * row_a + k)), coef_word(c, 8 * row_a + k),
                 "coefficient row left partial keeps its old contents");
    end

    // A read returns the table, not the words collected so far
    begin
      int row_c;
      row_c = rand_range(0, 63);
      for (int k = 0; k < 3; k++)
        wr(ana_base(c) + A_COEF + 16'(4 * (8 * row_c + k)), rand32());
      for (int k = 0; k < 3; k++)
        rd_check(ana_base(c) + A_COEF + 16'(4 * (8 * row_c + k)), coef_word(c, 8 * row_c + k),
                 "coefficient read during collection returns the table");
      for (int k = 3; k < 8; k++)
        wr(ana_base(c) + A_COEF + 16'(4 * (8 * row_c + k)), rand32());
    end
    reload_end = cyc;

    // Every row read back
    for (int word = 0; word < 512; word++)
      rd_check(ana_base(c) + A_COEF + 16'(4 * word), coef_word(c, word), $sformatf("coefficient word %0d after reload", word));

    // The first windows that start after the last write are checked against the new table
    checked_after = 0;
    for (int n = 0; n < 6 && checked_after < 2; n++) begin
      wait_window_end(c);
      snap_and_check(c, "after reload", window, iq_checked);
      if (iq_checked && w_res[c][window & 63].first_cycle > reload_end)
        checked_after++;
    end
    check(checked_after == 2, "no window after the reload had its I/Q checked");

    // Partial rows on every converter, odd rows then even rows, never reach the correlator, so the
    // windows that run while the staging register holds them use the table alone.
    for (int parity = 1; parity >= 0; parity--) begin
      int partial_end [4];
      for (int k = 0; k < 4; k++) begin
        int row;
        int first;
        row = 2 * rand_range(0, 31) + parity;
        first = rand_range(0, 3);
        for (int n = 0; n < 5; n++)
          wr(ana_base(k) + A_COEF + 16'(4 * (8 * row + (first + n) % 8)), rand32());
        partial_end[k] = cyc;
        check(!coef_pending[k] && stage_words[k] != 8'h00, "partial rows: model staging state");
      end
      for (int k = 0; k < 4; k++) begin
        int tries;
        tries = 0;
        do begin
          wait_window_end(k, 1);
          wait_cycles(16);
          snap_and_check(k, parity ? "odd partial row" : "even partial row", window, iq_checked);
          tries++;
        end while (w_res[k][window & 63].first_cycle <= partial_end[k] && tries < 3);
        check(iq_checked && w_res[k][window & 63].first_cycle > partial_end[k],
              $sformatf("converter %0d: window %0d during a partial row had no I/Q check (checked %0d, first cycle %0d, partial row written by %0d)",
                        k, window, iq_checked, w_res[k][window & 63].first_cycle, partial_end[k]));
      end
    end

    // Rows 0 and 1 completed close before a window start on every converter
    for (int n = 0; n < 8; n++) begin
      int k;
      int row;
      int lead;
      int response;
      k = n % 4;
      row = (n / 4) % 2;
      for (int w = 0; w < 7; w++)
        wr(ana_base(k) + A_COEF + 16'(4 * (8 * row + w)), rand32());
      lead = u_axi.last_latency * 2 + rand_range(4, 16);
      while (w_len[k] - w_count[k] != lead)
        @(posedge clk);
      wr(ana_base(k) + A_COEF + 16'(4 * (8 * row + 7)), rand32());
      response = cyc;
      for (int tries = 0; tries < 3; tries++) begin
        wait_window_end(k, 1);
        wait_cycles(16);
        snap_and_check(k, "row completed before a window start", window, iq_checked);
        if (w_res[k][window & 63].first_cycle > response)
          break;
      end
      check(iq_checked && w_res[k][window & 63].first_cycle > response,
            $sformatf("converter %0d: window %0d after row %0d was completed had no I/Q check (checked %0d, first cycle %0d, response %0d, lead %0d)",
                      k, window, row, iq_checked, w_res[k][window & 63].first_cycle, response, lead));
    end
  endtask

  function automatic logic [31:0] analyzer_status(int c);
    return {16'd0, st_limit[c], 4'b0000, w_active[c], map_clearing[c], st_ovr[c], st_glitch[c]};
  endfunction

  // A pulse of the given height, three samples long, on a flat signal at mid-scale. Its second
  // differences are +h, -h at the start and -h, +h at the end.
  task automatic pulse(int c, int p, int height, output int at);
    int n;
    @(posedge clk);
    at = cyc;
    n = p;
    for (int s = 0; s < 3; s++) begin
      set_code(c, n, 2048 + height);
      n++;
      if (n == 8 && s < 2) begin
        @(posedge clk);
        n = 0;
      end
    end
    @(posedge clk);
  endtask

  task automatic flat_signal();
    for (int c = 0; c < 4; c++) begin
      tone_amp[c] = 0;
      tone_noise[c] = 0;
      tone_dc[c] = 0;
      gap_permille[c] = 0;
      fullscale[c] = 0;
    end
    ovr_permille = 0;
    xtrig_permille = 0;
    gen_mode = GEN_TONE;
  endtask

  // EVENTS
  task automatic run_events();
    int at;
    int latency;
    int threshold [4];
    logic [63:0] every_source;


    bring_up();
    every_source = '0;
    for (int c = 0; c < 4; c++) begin
      threshold[c] = 200 + 50 * c;
      wr(ana_base(c) + A_GLITCH_THR, 32'(threshold[c]));
      for (int k = 0; k < LP; k++)
        wr(ana_base(c) + A_LIMIT + 16'(4 * k), limit_word(300 + 100 * k, 3700 - 100 * k));
      every_source |= source_bits(c, SRC_GLITCH | SRC_OVR | src_all_limits());
    end
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h7777);
    set_stage(0, every_source, 1, 1);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h1);
    flat_signal();
    wait_cycles(20);

    // Explicit latencies of single events
    spike(1, 4, 2048 + 2 * threshold[1], at);
    measure_event(1, at, 9, 8, "glitch", latency);
    $display("EVENT glitch latency %0d cycles to tb_trig", latency);
    wait_cycles(10);
    spike(2, 0, 3700, at);
    measure_event(2, at, 9, 8, "limit", latency);
    $display("EVENT limit latency %0d cycles to tb_trig", latency);
    wait_cycles(10);
    @(posedge clk);
    edit_ovr[3] = 8'h80;
    at = cyc;
    measure_event(3, at, 9, 8, "over-range", latency);
    wait_cycles(10);
    xtrig_pulse(1, at);
    measure_event(0, at, 5, -1, "xtrig_in", latency);
    $display("EVENT xtrig_in latency %0d cycles to tb_trig", latency);

    // Threshold at every phase: height equal to the threshold is no event, one more is
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 8; p++) begin
        pulse(c, p, threshold[c], at);
        wait_cycles(3);
        pulse(c, p, -(threshold[c] + 1), at);
        wait_cycles(3);
        pulse(c, p, threshold[c] + 1, at);
        wait_cycles(3);
      end
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      check(st_glitch[c], $sformatf("threshold sweep raised no glitch on converter %0d", c));
      rd_check(ana_base(c) + A_STATUS, analyzer_status(c), $sformatf("STATUS of converter %0d after the threshold sweep", c));
    end

    // Across a gap: phases 0 and 1 take their predecessors from the last valid cycle
    for (int c = 0; c < 4; c++)
      for (int h = threshold[c]; h <= threshold[c] + 1; h++) begin
        @(posedge clk);
        edit_valid_on[c] = 1;
        edit_valid_value[c] = 0;
        for (int p = 0; p < 8; p++)
          set_code(c, p, (p % 2) ? 4095 : 0);
        edit_ovr[c] = 8'hFF;
        @(posedge clk);
        edit_valid_on[c] = 1;
        edit_valid_value[c] = 0;
        set_code(c, 3, 4095);
        @(posedge clk);
        set_code(c, 0, 2048 + h);
        @(posedge clk);
        wait_cycles(4);
      end
    wait_cycles(20);

    // Limits: at the bounds no event, one code beyond an event on that pair
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_GLITCH_THR, 32'h1FFF);
    wait_cycles(10);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < LP; k++) begin
        int low;
        int high;
        low = 300 + 100 * k;
        high = 3700 - 100 * k;
        spike(c, rand_range(0, 7), low, at);
        wait_cycles(2);
        spike(c, rand_range(0, 7), low - 1, at);
        wait_cycles(2);
        spike(c, rand_range(0, 7), high, at);
        wait_cycles(2);
        spike(c, rand_range(0, 7), high + 1, at);
        wait_cycles(2);
      end

    // Over-range bits of every phase, and none counted in a gap
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 8; p++) begin
        @(posedge clk);
        edit_ovr[c] = 8'(1 << p);
        @(posedge clk);
        edit_ovr[c] = 8'(1 << p);
        edit_valid_on[c] = 1;
        edit_valid_value[c] = 0;
        wait_cycles(2);
      end
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      check(st_limit[c] == LP_MASK && st_ovr[c], $sformatf("limit and over-range stimulus missed converter %0d", c));
      rd_check(ana_base(c) + A_STATUS, analyzer_status(c), $sformatf("STATUS of converter %0d after limits", c));
      wr(ana_base(c) + A_STATUS, 32'h0000_FF03);
      rd_check(ana_base(c) + A_STATUS, 32'h0, $sformatf("STATUS of converter %0d after clearing", c));
    end

    // After a core reset, phases without two predecessors are not judged
    gen_mode = GEN_IDLE;
    reset_core(16);
    settle_after_core_reset();
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_GLITCH_THR, 32'd100);
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h7777);
    wait_cycles(10);
    @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      edit_valid_on[c] = 1;
      edit_valid_value[c] = 1;
      for (int p = 0; p < 8; p++)
        set_code(c, p, 4095);
    end
    wait_cycles(30);
    for (int c = 0; c < 4; c++)
      rd_check(ana_base(c) + A_STATUS, 32'h0, $sformatf("no glitch on the first samples after reset, converter %0d", c));

    // Code map in rotating phase, a clear, and updates after it
    run_map_checks();
  endtask

  task automatic run_map_checks();
    int c_full;
    logic [31:0] data;
    int polls;
    c_full = rand_range(0, 3);
    gen_mode = GEN_IDLE;
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_CMD, 32'h2);
      map_clearing[c] = 1;
    end
    rd_check(ana_base(0) + A_STATUS, 32'h4, "map clear busy", 32'h4);
    wr(ana_base(0) + A_CMD, 32'h2);
    for (int c = 0; c < 4; c++) begin
      polls = 0;
      do begin
        rd(ana_base(c) + A_STATUS, data);
        polls++;
      end while (data[2] && polls < 20);
      check(!data[2], $sformatf("map clear of converter %0d still busy", c));
      map_clearing[c] = 0;
    end
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_CTRL, 32'h2);
    sync_start_idle();
    random_span = 180;
    for (int c = 0; c < 4; c++) begin
      tone_dc[c] = 400 * c - 600;
      gap_permille[c] = 100;
    end
    gen_mode = GEN_TONE;
    for (int c = 0; c < 4; c++) begin
      tone_amp[c] = 150;
      tone_noise[c] = 40;
    end
    wait_cycles(400);
    gen_mode = GEN_IDLE;
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      int codes;
      codes = 0;
      for (int b = 0; b < 4096; b++)
        codes += int'(map_m[c][b]);
      check(codes > 100, $sformatf("map stimulus set only %0d codes on converter %0d", codes, c));
    end
    for (int c = 0; c < 4; c++)
      for (int word = 0; word < 128; word++) begin
        logic [31:0] expected;
        int row;
        row = word / 2;
        for (int b = 0; b < 32; b++)
          expected[b] = map_m[c][64 * row + 32 * (word % 2) + b];
        if (c == c_full || (row >= (1448 + 400 * c - 600) / 64 - 1 && row <= (2648 + 400 * c - 600) / 64 + 1))
          rd_check(ana_base(c) + A_MAP + 16'(4 * word), expected, $sformatf("MAP word %0d of converter %0d", word, c));
      end
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_CTRL, 32'h0);
  endtask

  // SEQUENCER
  task automatic run_sequencer();
    int at;
    int trig_at;
    int x_at;
    int first_counted [2];
    logic [47:0] presets [2];
    logic [31:0] data;
    logic [31:0] high;


    bring_up();
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_GLITCH_THR, 32'd300);
      wr(ana_base(c) + A_LIMIT + 16'(4 * (LP - 1)), limit_word(1000, 3000));
    end
    quiet_tone(500, 2);
    wait_cycles(20);

    // Four stages: glitch of 0 twice, a limit of 1 three times, over-range of 2, xtrig_in for two cycles
    presets = '{48'h0000_00FF_FFB0, 48'hFFFF_FFFF_FFB0};
    set_stage(0, source_bits(0, SRC_GLITCH), 0, 2);
    set_stage(1, source_bits(1, src_limit(LP - 1)), 0, 3);
    set_stage(2, source_bits(2, SRC_OVR), 0, 0);
    set_stage(3, '0, 1, 2);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h31);
    for (int round = 0; round < 2; round++) begin
      wr(CAP_BASE + C_TS_PRESET, presets[round][31:0]);
      wr(CAP_BASE + C_TS_PRESET + 4, {16'd0, presets[round][47:32]});
      wr(CAP_BASE + C_TS_LOAD, 32'h3);
      rd_check(CAP_BASE + C_STATUS, 32'h80, "timestamp load pending", 32'h80);
      xtrig_pulse(1, x_at);
      wait_cycles(6);
      rd_check(CAP_BASE + C_STATUS, 32'h0, "timestamp load done", 32'hB0);
      for (int n = 0; n < 2; n++) begin
        spike(0, 3, 2048 + 1000, at);
        wait_cycles(12);
      end
      rd_check(CAP_BASE + C_STATUS, 32'h10, "sequencer at stage 1", 32'h30);
      for (int n = 0; n < 3; n++) begin
        spike(1, rand_range(0, 7), 3500, at);
        wait_cycles(5);
      end
      wait_cycles(10);
      rd_check(CAP_BASE + C_STATUS, 32'h20, "sequencer at stage 2", 32'h30);
      @(posedge clk);
      edit_ovr[2] = 8'h01;
      wait_cycles(12);
      rd_check(CAP_BASE + C_STATUS, 32'h30, "sequencer at stage 3", 32'h30);
      xtrig_pulse(2, x_at);
      wait_until(x_at + 20);
      trig_at = first_trig(x_at, x_at + 20);
      check(trig_at == x_at + 6, $sformatf("four-stage trigger at %0d cycles after the first xtrig_in cycle, expected 6",
                                           trig_at - x_at));
      rd_check(CAP_BASE + C_STATUS, 32'h0, "sequencer back at stage 0", 32'h30);
      wr(CAP_BASE + C_CMD, CMD_SNAP);
      for (int k = 0; k < 4; k++) begin
        rd(CAP_BASE + C_STAGE_TS + 16'(8 * k), data);
        rd(CAP_BASE + C_STAGE_TS + 16'(8 * k + 4), high);
        check(m_stage_ts_ok[k], $sformatf("model has no timestamp for stage %0d", k));
        check({high[15:0], data} == m_stage_ts[k] && high[31:16] == 16'd0,
              $sformatf("STAGE_TS[%0d] is 0x%04h_%08h, expected 0x%012h", k, high, data, m_stage_ts[k]));
      end
    end

    // Restart and disable return to stage 0
    spike(0, 5, 2048 + 1000, at);
    wait_cycles(12);
    spike(0, 5, 2048 + 1000, at);
    wait_cycles(12);
    rd_check(CAP_BASE + C_STATUS, 32'h10, "stage 1 before restart", 32'h30);
    wr(CAP_BASE + C_CMD, CMD_SEQ_RESTART);
    rd_check(CAP_BASE + C_STATUS, 32'h00, "stage 0 after seq_restart", 32'h30);
    spike(0, 5, 2048 + 1000, at);
    wait_cycles(12);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h30);
    rd_check(CAP_BASE + C_STATUS, 32'h00, "stage 0 with the sequencer disabled", 32'h30);
    spike(0, 5, 2048 + 1000, at);
    wait_cycles(12);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h31);
    rd_check(CAP_BASE + C_STATUS, 32'h00, "stage 0 after enabling", 32'h30);

    // Holdoff: one-stage trigger, then events swept over the end of the holdoff
    set_stage(0, source_bits(0, SRC_GLITCH), 0, 1);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h1);
    for (int h = 0; h < 2; h++) begin
      int holdoff;
      holdoff = 23 + 10 * h;
      wr(CAP_BASE + C_HOLDOFF, 32'(holdoff));
      first_counted[h] = -1;
      for (int k = holdoff - 3; k <= holdoff + 3 && first_counted[h] < 0; k++) begin
        int second;
        wait_cycles(holdoff + 20);
        spike(0, 2, 2048 + 1000, at);
        wait_until(at + k);
        spike(0, 2, 2048 + 1000, second);
        wait_until(second + 20);
        check(first_trig(at + 1, at + 12) == at + 9, "holdoff sweep: first trigger missing");
        if (first_trig(second + 1, second + 15) == second + 9)
          first_counted[h] = second - at;
      end
    end
    check(first_counted[1] - first_counted[0] == 10,
          $sformatf("holdoff of 23 lets an event count %0d cycles after the trigger's, holdoff of 33 after %0d",
                    first_counted[0], first_counted[1]));
    $display("EVENT holdoff %0d: first counted event %0d cycles after the triggering one", 23, first_counted[0]);

    // Forced trigger, ignored during holdoff
    wr(CAP_BASE + C_HOLDOFF, 32'd0);
    wait_cycles(40);
    force_window = 1;
    at = force_seen;
    wr(CAP_BASE + C_CMD, CMD_FORCE);
    wait_cycles(30);
    check(force_seen == at + 1, "force_trigger gave no trigger");
    rd_check(CAP_BASE + C_IRQ_STATUS, 32'h1, "trigger fired after force_trigger", 32'h1);
    wr(CAP_BASE + C_IRQ_STATUS, 32'h7);
    wr(CAP_BASE + C_HOLDOFF, 32'd1500);
    spike(0, 1, 2048 + 1000, at);
    wait_cycles(30);
    at = force_seen;
    wr(CAP_BASE + C_CMD, CMD_FORCE);
    wait_cycles(30);
    check(force_seen == at, "force_trigger fired during holdoff");
    rd_check(CAP_BASE + C_STATUS, 32'h40, "holdoff active", 32'h40);
    wait_cycles(1500);
    wr(CAP_BASE + C_HOLDOFF, 32'd0);
    wr(CAP_BASE + C_CMD, CMD_FORCE);
    wait_cycles(30);
    check(force_seen == at + 1, "force_trigger after holdoff gave no trigger");
    force_window = 0;
    wait_cycles(20);

    // TS_LOAD mode 2 loads at the next trigger, mode 0 cancels, mode 1 loads at once
    wr(CAP_BASE + C_TS_PRESET, 32'h9ABC_DEF0);
    wr(CAP_BASE + C_TS_PRESET + 4, 32'h0000_1234);
    set_stage(0, source_bits(2, SRC_GLITCH), 0, 1);
    wr(CAP_BASE + C_TS_LOAD, 32'h2);
    rd_check(CAP_BASE + C_STATUS, 32'h80, "mode 2 load pending", 32'h80);
    spike(2, 6, 2048 - 1000, at);
    wait_cycles(60);
    check(first_trig(at, at + 20) == at + 9, "no trigger for the mode 2 load");
    rd_check(CAP_BASE + C_STATUS, 32'h00, "mode 2 load done", 32'h80);
    spike(2, 6, 2048 - 1000, at);
    wait_cycles(20);
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_STAGE_TS, data);
    rd(CAP_BASE + C_STAGE_TS + 4, high);
    check(m_stage_ts_ok[0] && {high[15:0], data} == m_stage_ts[0],
          $sformatf("STAGE_TS[0] after a mode 2 load is 0x%04h_%08h, expected 0x%012h", high, data, m_stage_ts[0]));
    wr(CAP_BASE + C_TS_PRESET, 32'h0000_0000);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);
    wr(CAP_BASE + C_TS_LOAD, 32'h0);
    rd_check(CAP_BASE + C_STATUS, 32'h00, "mode 0 cancels the pending load", 32'h80);
    xtrig_pulse(1, x_at);
    wait_cycles(20);
    spike(2, 6, 2048 - 1000, at);
    wait_cycles(20);
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_STAGE_TS, data);
    rd(CAP_BASE + C_STAGE_TS + 4, high);
    check(m_stage_ts_ok[0] && {high[15:0], data} == m_stage_ts[0],
          $sformatf("STAGE_TS[0] after a cancelled load is 0x%04h_%08h, expected 0x%012h", high, data, m_stage_ts[0]));

    // A stage completed by the very xtrig_in edge that loads the timestamp
    set_stage(0, '0, 1, 1);
    wr(CAP_BASE + C_TS_PRESET, 32'hFFFF_FFFE);
    wr(CAP_BASE + C_TS_PRESET + 4, 32'h0000_00FF);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);
    xtrig_pulse(1, x_at);
    wait_cycles(20);
    check(first_trig(x_at, x_at + 20) == x_at + 5, "xtrig_in trigger on the timestamp load edge not 5 cycles after the pin");
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_STAGE_TS, data);
    rd(CAP_BASE + C_STAGE_TS + 4, high);
    check({high[15:0], data} == 48'h0100_0000_0000 && m_stage_ts[0] == 48'h0100_0000_0000,
          $sformatf("STAGE_TS[0] stamped on the load edge is 0x%04h_%08h, expected 0x0100_00000000", high, data));

    begin
      int issue;
      int done;
      logic [47:0] held;
      wr(CAP_BASE + C_TS_PRESET, 32'h0100_0000);
      wr(CAP_BASE + C_TS_PRESET + 4, 32'h0);
      issue = cyc;
      wr(CAP_BASE + C_TS_LOAD, 32'h1);
      wr(CAP_BASE + C_CMD, CMD_SNAP);
      done = cyc;
      rd(CAP_BASE + C_TS, data);
      rd(CAP_BASE + C_TS + 4, high);
      held = {high[15:0], data};
      check(held >= 48'h0100_0000 && held <= 48'h0100_0000 + 48'(done - issue),
            $sformatf("TS after a mode 1 load of 0x01000000 is 0x%012h, %0d cycles after the write", held, done - issue));
    end
  endtask

  // EVENT LOG
  task automatic run_log();
    int at;
    int x_at;
    logic [31:0] data;
    logic [3:0] resp;


    bring_up();
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_GLITCH_THR, 32'd300);
      wr(ana_base(c) + A_LIMIT, limit_word(200, 3900));
    end
    wr(CAP_BASE + C_LOG_MASK, 32'h1_FFFF);
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'hFFFF);
    wr(CAP_BASE + C_IRQ_ENABLE, 32'h4);
    wr(CAP_BASE + C_TS_PRESET, 32'hFFFF_FF00);
    wr(CAP_BASE + C_TS_PRESET + 4, 32'h0000_7FFF);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);
    quiet_tone(400, 2);
    wait_cycles(20);
    xtrig_pulse(1, x_at);
    wait_cycles(20);

    // Every converter and xtrig_in in one event cycle share one entry
    @(posedge clk);
    at = cyc;
    for (int c = 0; c < 4; c++) begin
      set_code(c, 4, 4095);
      edit_ovr[c] = 8'h10;
    end
    wait_until(at + 4);
    edit_xtrig_on = 1;
    edit_xtrig_value = 1;
    wait_cycles(20);

    // Consecutive event cycles give one entry each
    @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      set_code(c, 6, 4095);
      @(posedge clk);
    end
    wait_cycles(20);

    // A group held high is one entry, high again after a low cycle another
    xtrig_pulse(5, x_at);
    @(posedge clk);
    xtrig_pulse(2, x_at);
    wait_cycles(20);
    check(log_count >= 8, $sformatf("log stimulus wrote only %0d entries", log_count));
    rd_check(CAP_BASE + C_STATUS, capture_status(), "capture STATUS with a few entries", 32'h01FF_0008);
    check_log("log entries", 64, 1);

    // A read while entries are being written, then the log runs full
    fork_done[0] = 1'b0;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          @(posedge clk);
          set_code(n % 4, 2, (n % 2) ? 4095 : 0);
        end
        fork_done[0] = 1'b1;
      end
    join_none
    begin
      wait_cycles(30);
      rd(CAP_BASE + C_LOG + 16'd8, data);
      check(data == log_entry[1][31:0], "LOG[1] read while the log is written");
    end
    wait (fork_done[0]);
    wait_cycles(30);
    check(log_count == 256, $sformatf("model log holds %0d entries, the stream should fill it", log_count));
    rd_check(CAP_BASE + C_STATUS, 32'h0100_0008, "log full", 32'h01FF_0008);
    rd_check(CAP_BASE + C_IRQ_STATUS, 32'h4, "log full interrupt", 32'h4);
    check_irq_level("log full");
    check_log("full log", 256, 1);

    // Clearing empties the log; reads at and beyond the count are refused
    wr(CAP_BASE + C_CMD, CMD_LOG_CLEAR);
    rd_check(CAP_BASE + C_LOG_COUNT, 32'h0, "LOG_COUNT after log_clear");
    rd_check(CAP_BASE + C_STATUS, 32'h0, "log not full after log_clear", 32'h0000_0008);
    rd_resp(CAP_BASE + C_LOG, data, resp);
    check(resp == SLVERR, "LOG[0] of an empty log not refused");
    wr(CAP_BASE + C_IRQ_STATUS, 32'h4);
    check_irq_level("interrupts cleared");

    // Timestamps across 2^24 in log entries
    wr(CAP_BASE + C_TS_PRESET, 32'h00FF_FFF0);
    wr(CAP_BASE + C_TS_PRESET + 4, 32'h0);
    wr(CAP_BASE + C_TS_LOAD, 32'h3);
    xtrig_pulse(1, x_at);
    for (int n = 0; n < 6; n++) begin
      wait_cycles(3);
      spike(n % 4, 7, 4095, at);
    end
    wait_cycles(30);
    check_log("entries across 2^24", 16, 1);
  endtask

  task automatic check_irq_level(string what);
    wait_cycles(10);
    check(tb_irq == |(m_irq_status & m_irq_enable),
          $sformatf("%s: tb_irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b in the model", what, tb_irq, m_irq_status, m_irq_enable));
  endtask

  // Held gap records after a snap of a stopped ring, against the pins
  task automatic check_gap_records(logic [31:0] trig_row, string what);
    for (int c = 0; c < 4; c++) begin
      logic [31:0] expected_first;
      logic [31:0] expected_last;
      int after;
      expected_first = '0;
      expected_last = '0;
      if (gap_flag[c]) begin
        expected_first = {1'b1, 22'd0, 9'(int'(trig_row[8:0]) + gap_first[c] - (ring_t9 - 4))};
        after = ring_last - gap_last[c];
        if (after > 512)
          after = 512;
        expected_last = {6'd0, 10'(after), 7'd0, 9'(int'(trig_row[8:0]) + gap_last[c] - (ring_t9 - 4))};
      end
      check(!gap_unsure[c], $sformatf("%s: gap next to arming", what));
      rd_check(CAP_BASE + C_GAP_FIRST + 16'(8 * c), expected_first, $sformatf("%s: GAP_FIRST[%0d]", what, c));
      rd_check(CAP_BASE + C_GAP_LAST + 16'(8 * c), expected_last, $sformatf("%s: GAP_LAST[%0d]", what, c));
    end
  endtask

  // RING
  task automatic run_ring();
    int at;
    int rows_written;
    int gap_at [3];
    int latest_gap [4];
    int start;
    logic [31:0] data;
    logic [31:0] trig_row;
    logic [31:0] early_row;
    logic [3:0] resp;


    bring_up();
    for (int c = 0; c < 4; c++)
      wr(ana_base(c) + A_GLITCH_THR, 32'd1200);
    set_stage(0, source_bits(0, SRC_GLITCH) | source_bits(1, SRC_GLITCH) | source_bits(2, SRC_GLITCH) |
              source_bits(3, SRC_GLITCH), 0, 1);
    wr(CAP_BASE + C_SEQ_CTRL, 32'h1);
    wr(CAP_BASE + C_IRQ_ENABLE, 32'h3);
    quiet_tone(900, 20);
    wait_cycles(20);

    // No trigger recorded: nothing readable
    wr(CAP_BASE + C_POST_ROWS, 32'd10);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    rd_check(CAP_BASE + C_STATUS, 32'h1, "armed", 32'h7);
    check_readout(0, 0, "ring read while armed");
    wr(CAP_BASE + C_CMD, CMD_DISARM);
    rd_check(CAP_BASE + C_STATUS, 32'h0, "disarmed with no trigger", 32'h7);
    check_readout(0, 0, "ring with no trigger recorded");

    // Trigger soon after arming: rows older than the first written are refused
    wr(CAP_BASE + C_CMD, CMD_ARM);
    wait_cycles(40);
    spike(1, 3, 4095, at);
    wait_cycles(60);
    check(ring_trig && ring_t9 == at + 9, "early trigger not seen by the model");
    rd_check(CAP_BASE + C_STATUS, 32'h6, "trigger recorded and ring stopped", 32'h7);
    rd_check(CAP_BASE + C_IRQ_STATUS, 32'h3, "trigger and ring-stopped interrupts", 32'h3);
    check_irq_level("trigger and ring stopped");
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_ROWS_WRITTEN, data);
    rows_written = int'(data[9:0]);
    check(rows_written >= ring_last - ring_arm_hi + 1 && rows_written <= ring_last - ring_arm_lo + 1,
          $sformatf("ROWS_WRITTEN %0d, the model allows %0d to %0d", rows_written,
                    ring_last - ring_arm_hi + 1, ring_last - ring_arm_lo + 1));
    for (int o = -1; o <= 1; o++)
      check_readout(o, rows_written, "early trigger");
    check_readout(-5, rows_written, "early trigger, triggering sample");
    check_readout(10, rows_written, "early trigger, last row");
    check_readout(11, rows_written, "early trigger, row after the last");
    check_readout(10 - (rows_written - 1), rows_written, "early trigger, first row written");
    check_readout(10 - rows_written, rows_written, "early trigger, row before the first written");
    wr(CAP_BASE + C_IRQ_STATUS, 32'h3);
    check_irq_level("interrupts cleared");

    // Full ring with gaps on converter 2 before the trigger, on every converter after it, and one after the stop
    wr(CAP_BASE + C_POST_ROWS, 32'd256);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    wait_cycles(300);
    gap_at[0] = cyc + 1;
    @(posedge clk);
    edit_valid_on[2] = 1;
    edit_valid_value[2] = 0;
    wait_cycles(150);
    @(posedge clk);
    gap_at[1] = cyc;
    edit_valid_on[2] = 1;
    edit_valid_value[2] = 0;
    @(posedge clk);
    edit_valid_on[2] = 1;
    edit_valid_value[2] = 0;
    wait_cycles(400);
    spike(0, 0, 0, at);

    // Latest gaps after the trigger
    // The trigger row is read while the ring is still armed, so that every converter's latest gap
    // can be placed in a row with bit 3 set.
    wait_until(at + 10);
    check(ring_trig && ring_t9 == at + 9, "full ring trigger not seen by the model");
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_TRIG_ROW, early_row);
    rd_check(CAP_BASE + C_STATUS, 32'h3, "armed with the trigger row recorded", 32'h7);
    start = cyc + 4;
    for (int c = 0; c < 4; c++) begin
      int t;
      t = start + 16 * c;
      while (((int'(early_row[8:0]) + t - (ring_t9 - 4)) & 8) == 0)
        t++;
      latest_gap[c] = t;
    end
    check(latest_gap[3] < ring_last, "latest gaps placed after the ring stops");
    for (int c = 0; c < 4; c++) begin
      wait_until(latest_gap[c]);
      edit_valid_on[c] = 1;
      edit_valid_value[c] = 0;
    end
    gap_at[2] = latest_gap[2];
    $display("NOTE latest gaps %0d, %0d, %0d and %0d rows after the trigger row %0d",
             latest_gap[0] - (ring_t9 - 4), latest_gap[1] - (ring_t9 - 4), latest_gap[2] - (ring_t9 - 4),
             latest_gap[3] - (ring_t9 - 4), early_row);

    // Gap after the stop
    wait_until(ring_last + 20);
    edit_valid_on[2] = 1;
    edit_valid_value[2] = 0;
    wait_cycles(20);
    check(ring_stopped, "model ring not stopped after 256 post-trigger rows");
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_ROWS_WRITTEN, data);
    rows_written = int'(data[9:0]);
    check(rows_written == 512, $sformatf("ROWS_WRITTEN %0d, expected 512", rows_written));
    rd(CAP_BASE + C_TRIG_ROW, trig_row);
    check(trig_row[31:9] == 0, "TRIG_ROW reserved bits set");
    check(trig_row == early_row, $sformatf("TRIG_ROW %0d after the stop, %0d while armed", trig_row, early_row));
    check_gap_records(trig_row, "full ring");
    check(gap_first[2] == gap_at[0] && gap_last[2] == gap_at[2] && ring_t9 == at + 9,
          $sformatf("model gap records (%0d, %0d) or trigger (%0d) do not match the stimulus (%0d, %0d, %0d)",
                    gap_first[2], gap_last[2], ring_t9, gap_at[0], gap_at[2], at + 9));
    for (int c = 0; c < 4; c++)
      check(gap_flag[c] && gap_last[c] == latest_gap[c],
            $sformatf("model latest gap of converter %0d at %0d, driven at %0d", c, gap_last[c], latest_gap[c]));
    check_readout(0, rows_written, "full ring, trigger row");
    check_readout(256, rows_written, "full ring, last row");
    check_readout(257, rows_written, "full ring, row after the last");
    check_readout(-255, rows_written, "full ring, oldest row");
    check_readout(-256, rows_written, "full ring, row overwritten");
    check_readout(gap_at[1] - (ring_t9 - 4), rows_written, "full ring, gap row");
    check_readout(gap_at[2] - (ring_t9 - 4), rows_written, "full ring, gap row after the trigger");

    // The buffer is emptied by a write to the capture and by a READOUT_ROW write
    rd_check(TOP_READOUT_STATUS, 32'h1, "buffer holds the row");
    wr(CAP_BASE + C_HOLDOFF, 32'd0);
    rd_check(TOP_READOUT_STATUS, 32'h0, "buffer emptied by a capture write");
    rd_resp(TOP_READOUT_DATA + 16'd8, data, resp);
    check(resp == OKAY, "readout after the buffer was emptied refused");
    rd_check(TOP_READOUT_STATUS, 32'h1, "buffer refilled");
    wr(TOP_READOUT_ROW, 32'(gap_at[2] - (ring_t9 - 4)) & 32'h3FF);
    rd_check(TOP_READOUT_STATUS, 32'h0, "buffer emptied by a READOUT_ROW write");

    // A new capture with no post-trigger rows replaces the old rows in the readout
    wr(CAP_BASE + C_POST_ROWS, 32'd0);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    wait_cycles(100);
    spike(3, 7, 0, at);
    wait_cycles(40);
    wr(CAP_BASE + C_CMD, CMD_SNAP);
    rd(CAP_BASE + C_ROWS_WRITTEN, data);
    rows_written = int'(data[9:0]);
    check_readout(0, rows_written, "second capture, trigger row");
    check_readout(1, rows_written, "second capture, row after the trigger row");
    check_readout(-6, rows_written, "second capture, earlier row");

    // Arming an armed ring restarts it exactly as arming a stopped one, so the same distance from the
    // arm write to an xtrig_in trigger gives the same rows written and trigger row.
    begin
      int rows [2];
      logic [31:0] trigger_rows [2];
      set_stage(0, '0, 1, 1);
      wr(CAP_BASE + C_POST_ROWS, 32'd0);
      for (int round = 0; round < 2; round++) begin
        int accepted;
        check(!(ring_armed && !ring_stopped), "ring still armed before the re-arm check");
        if (round == 1) begin
          wr(CAP_BASE + C_CMD, CMD_ARM);
          wait_cycles(rand_range(20, 60));
          rd_check(CAP_BASE + C_STATUS, 32'h1, "armed before arming again", 32'h7);
        end
        wr(CAP_BASE + C_CMD, CMD_ARM);
        accepted = u_axi.last_accept_cycle;
        wait_until(accepted + 150);
        xtrig_pulse(1, at);
        wait_cycles(40);
        check(ring_stopped && ring_t9 == at + 5, $sformatf("re-arm round %0d: xtrig_in trigger not seen by the model", round));
        wr(CAP_BASE + C_CMD, CMD_SNAP);
        rd(CAP_BASE + C_ROWS_WRITTEN, data);
        rows[round] = int'(data[9:0]);
        rd(CAP_BASE + C_TRIG_ROW, trigger_rows[round]);
        check(rows[round] >= ring_last - ring_arm_hi + 1 && rows[round] <= ring_last - ring_arm_lo + 1,
              $sformatf("re-arm round %0d: ROWS_WRITTEN %0d, the model allows %0d to %0d", round, rows[round],
                        ring_last - ring_arm_hi + 1, ring_last - ring_arm_lo + 1));
        check_readout(0, rows[round], "re-arm, trigger row");
        check_readout(1 - rows[round], rows[round], "re-arm, first row written");
        check_readout(-rows[round], rows[round], "re-arm, row before the first written");
      end
      check(rows[1] == rows[0] && trigger_rows[1] == trigger_rows[0],
            $sformatf("arming an armed ring gave ROWS_WRITTEN %0d and TRIG_ROW %0d, arming a stopped one %0d and %0d",
                      rows[1], trigger_rows[1], rows[0], trigger_rows[0]));
    end

    // Readout window edges below 512 rows
    // The low bits of the edge compare only matter when ROWS_WRITTEN is 5, 6 or 7 modulo 8, so the
    // distance from the arm write to the trigger is moved until the count lands there.
    begin
      int distance;
      int rows;
      bit edge_seen;
      distance = 147;
      edge_seen = 0;
      wr(CAP_BASE + C_POST_ROWS, 32'd3);
      for (int attempt = 0; attempt < 3 && !edge_seen; attempt++) begin
        int accepted;
        wr(CAP_BASE + C_CMD, CMD_ARM);
        accepted = u_axi.last_accept_cycle;
        wait_until(accepted + distance);
        xtrig_pulse(1, at);
        wait_cycles(40);
        check(ring_stopped && ring_t9 == at + 5, $sformatf("window edge attempt %0d: xtrig_in trigger not seen by the model", attempt));
        wr(CAP_BASE + C_CMD, CMD_SNAP);
        rd(CAP_BASE + C_ROWS_WRITTEN, data);
        rows = int'(data[9:0]);
        $display("NOTE window edge attempt %0d: ROWS_WRITTEN %0d at %0d cycles from the arm write", attempt, rows, distance);
        check(rows >= ring_last - ring_arm_hi + 1 && rows <= ring_last - ring_arm_lo + 1,
              $sformatf("window edge attempt %0d: ROWS_WRITTEN %0d, the model allows %0d to %0d", attempt, rows,
                        ring_last - ring_arm_hi + 1, ring_last - ring_arm_lo + 1));
        rd(CAP_BASE + C_TRIG_ROW, trig_row);
        check_gap_records(trig_row, "window edge");
        for (int distance_back = rows - 1; distance_back <= rows + 3; distance_back++)
          check_readout(3 - distance_back, rows, $sformatf("window edge with %0d rows written", rows));
        edge_seen = (rows % 8) >= 5;
        distance += (6 - rows) & 7;
      end
      check(edge_seen, "ROWS_WRITTEN never came to 5, 6 or 7 modulo 8 in the window edge test");
    end
  endtask

  // AXI
  // A read of the address gets the expected response, and so does a write unless the register is
  // read-only (a refused read of an existing register, such as LOG past LOG_COUNT).
  task automatic check_refused(logic [15:0] addr, logic [1:0] expected, string what, bit read_only = 0);
    logic [31:0] data;
    logic [3:0] resp;
    rd_resp(addr, data, resp);
    check(resp == {2'b00, expected}, $sformatf("%s: read of 0x%04h responded %0d, expected %0d", what, addr, resp, expected));
    wr_raw(addr, rand32(), 4'hF, resp);
    check(resp == (read_only ? OKAY : {2'b00, expected}),
          $sformatf("%s: write to 0x%04h responded %0d, expected %0d", what, addr, resp, read_only ? OKAY : expected));
  endtask

  // Analyzer word below the table against its reset value, with MAP contents unknown after power-up
  task automatic check_analyzer_word(int c, logic [15:0] offset);
    logic [31:0] data;
    logic [3:0] resp;
    logic [1:0] expected;
    logic [31:0] value;
    bit known;
    expected = SLVERR;
    value = '0;
    known = 1;
    if (offset < 16'h01C) begin
      expected = OKAY;
      if (offset == A_ID)
        value = 32'h414E_0000 | 32'(LP);
      else if (offset == A_WINDOW)
        value = 32'h1;
      else if (offset == A_GLITCH_THR)
        value = 32'h1FFF;
    end else if (offset >= A_LIMIT && offset < A_LIMIT + 16'(4 * LP)) begin
      expected = OKAY;
      value = 32'h0FFF_0000;
    end else if (offset >= A_RES_SEQ && offset <= A_RES_Q + 16'd4) begin
      expected = OKAY;
    end else if (offset >= A_MAP && offset < 16'h600) begin
      expected = OKAY;
      known = 0;
    end
    rd_resp(ana_base(c) + offset, data, resp);
    check(resp == {2'b00, expected} && (!known || data == value),
          $sformatf("analyzer %0d offset 0x%03h read %0d/0x%08h, expected %0d/0x%08h", c, offset, resp, data, expected,
                    known ? value : data));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] resp;
    logic [3:0] wresp;
    logic [3:0] rresp;
    bit read_first;

    bring_up();
    rd_check(TOP_BASE + TOP_ID, TOP_ID_VALUE, "top ID");
    rd_check(TOP_BASE + TOP_CONFIG, 32'(LP), "CONFIG");
    for (int c = 0; c < 4; c++)
      rd_check(ana_base(c) + A_ID, 32'h414E_0000 | 32'(LP), "analyzer ID");
    rd_check(CAP_BASE + C_ID, CAP_ID_VALUE, "capture ID");

    // Outside every region
    check_refused(16'h6000, DECERR, "no region");
    check_refused(16'h8004, DECERR, "no region");
    check_refused(16'hA3F0, DECERR, "no region");
    check_refused(16'hFFFC, DECERR, "no region");

    // Unmapped offsets inside the regions
    check_refused(TOP_BASE + 16'h018, SLVERR, "top unmapped");
    check_refused(TOP_BASE + 16'h0FC, SLVERR, "top unmapped");
    check_refused(TOP_BASE + 16'h130, SLVERR, "top unmapped");
    check_refused(TOP_BASE + 16'hFFC, SLVERR, "top unmapped");
    for (int c = 0; c < 4; c++) begin
      check_refused(ana_base(c) + 16'h01C, SLVERR, "analyzer unmapped");
      check_refused(ana_base(c) + 16'h03C, SLVERR, "analyzer unmapped");
      if (LP < 8)
        check_refused(ana_base(c) + A_LIMIT + 16'(4 * LP), SLVERR, "LIMIT beyond LIMIT_PAIRS");
      check_refused(ana_base(c) + 16'h05C, (LP < 8) ? SLVERR : OKAY, "LIMIT[7]");
      check_refused(ana_base(c) + 16'h0AC, SLVERR, "analyzer unmapped");
      check_refused(ana_base(c) + 16'h3FC, SLVERR, "analyzer unmapped");
      check_refused(ana_base(c) + 16'h600, SLVERR, "analyzer unmapped");
      check_refused(ana_base(c) + 16'h7FC, SLVERR, "analyzer unmapped");
    end
    // Every word of the register page and words spread over the pages above it, on every analyzer
    for (int c = 0; c < 4; c++) begin
      for (int word = 0; word < 64; word++)
        check_analyzer_word(c, 16'(4 * word));
      for (int n = 0; n < 16; n++)
        check_analyzer_word(c, 16'(4 * rand_range(64, 511)));
    end
    check_refused(CAP_BASE + 16'h004, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h024, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h070, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h0B4, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h108, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h10C, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h130, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h18C, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + 16'h7FC, SLVERR, "capture unmapped");
    check_refused(CAP_BASE + C_LOG, SLVERR, "LOG of an empty log", 1);
    check_refused(TOP_BASE + TOP_READOUT_DATA, SLVERR, "readout with no trigger recorded", 1);
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h2, "READOUT_STATUS after a refused fetch");

    // Byte strobes other than all four write nothing
    wr(TOP_BASE + TOP_SCRATCH, 32'h1234_5678);
    for (int strb = 0; strb < 15; strb++) begin
      wr_raw(TOP_BASE + TOP_SCRATCH, 32'hDEAD_BEEF, 4'(strb), resp);
      check(resp == SLVERR, $sformatf("write with wstrb %h responded %0d, expected SLVERR", strb, resp));
    end
    rd_check(TOP_BASE + TOP_SCRATCH, 32'h1234_5678, "SCRATCH after partial-strobe writes");
    wr_raw(ana_base(2) + A_GLITCH_THR, 32'h0000_0123, 4'h3, resp);
    check(resp == SLVERR, "analyzer write with wstrb 3 not refused");
    rd_check(ana_base(2) + A_GLITCH_THR, 32'h1FFF, "GLITCH_THR after a partial-strobe write");

    // Address bits 1:0 are ignored
    wr(TOP_BASE + TOP_SCRATCH + 16'd1, 32'hCAFE_0001);
    rd_check(TOP_BASE + TOP_SCRATCH + 16'd3, 32'hCAFE_0001, "SCRATCH with address bits 1:0 set");

    // Read-only registers ignore writes, command registers read 0
    wr(TOP_BASE + TOP_ID, 32'h0);
    rd_check(TOP_BASE + TOP_ID, TOP_ID_VALUE, "ID after a write");
    wr(TOP_BASE + TOP_READOUT_STATUS, 32'hFFFF_FFFF);
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h2, "READOUT_STATUS after a write");
    wr(ana_base(1) + A_RES_SUM, 32'hFFFF_FFFF);
    rd_check(ana_base(1) + A_RES_SUM, 32'h0, "RES_SUM after a write");
    wr(CAP_BASE + C_TONE_MAG, 32'hFFFF_FFFF);
    rd_check(CAP_BASE + C_TONE_MAG, 32'h0, "TONE_MAG after a write");
    wr(CAP_BASE + C_LOG_COUNT, 32'h55);
    rd_check(CAP_BASE + C_LOG_COUNT, 32'h0, "LOG_COUNT after a write");
    rd_check(TOP_BASE + TOP_SYNC_START, 32'h0, "SYNC_START reads 0");
    rd_check(ana_base(0) + A_CMD, 32'h0, "analyzer CMD reads 0");
    rd_check(CAP_BASE + C_CMD, 32'h0, "capture CMD reads 0");
    rd_check(CAP_BASE + C_TS_LOAD, 32'h0, "TS_LOAD reads 0");

    // Every read/write register holds its value and reads 0 in reserved bits
    random_config();
    check_config_kept("read-back");
    bring_up();

    // A write and a read in one cycle: the write goes first and the read sees it
    for (int n = 0; n < 3; n++) begin
      logic [15:0] addr;
      logic [31:0] mask;
      addr = (n == 0) ? TOP_BASE + TOP_SCRATCH : (n == 1) ? ana_base(3) + A_GLITCH_THR : CAP_BASE + C_HOLDOFF;
      mask = (n == 1) ? 32'h1FFF : 32'hFFFF_FFFF;
      value = rand32();
      u_axi.write_and_read(addr, value, addr, wresp, rresp, data, read_first, 0);
      check(!read_first, "read accepted before the write presented in the same cycle");
      check(wresp == OKAY && rresp == OKAY, "write and read in one cycle not both OKAY");
      check(data == (value & mask), $sformatf("read in the same cycle as a write gave 0x%08h, expected 0x%08h",
                                              data, value & mask));
    end

    // One transaction at a time: a read waits while the write response is held
    value = rand32();
    u_axi.write_and_read(TOP_BASE + TOP_SCRATCH, value, TOP_BASE + TOP_SCRATCH, wresp, rresp, data, read_first, 12);
    check(data == value, "read after a held write response did not see the write");

    // Channels of a write presented apart
    u_axi.write_skewed(TOP_BASE + TOP_SCRATCH, 32'h0A0A_0A0A, 0, 3, resp);
    check(resp == OKAY, "write with AW ahead of W not OKAY");
    rd_check(TOP_BASE + TOP_SCRATCH, 32'h0A0A_0A0A, "SCRATCH after a write with AW first");
    u_axi.write_skewed(TOP_BASE + TOP_SCRATCH, 32'h5050_5050, 1, 4, resp);
    check(resp == OKAY, "write with W ahead of AW not OKAY");
    rd_check(TOP_BASE + TOP_SCRATCH, 32'h5050_5050, "SCRATCH after a write with W first");

    // Response backpressure
    u_axi.backpressure = 6;
    for (int n = 0; n < 40; n++) begin
      value = rand32();
      wr(TOP_BASE + TOP_SCRATCH, value);
      rd_check(TOP_BASE + TOP_SCRATCH, value, "SCRATCH under backpressure");
    end
    u_axi.backpressure = 0;

    // A row in the readout buffer is dropped by any write to the capture
    wr(CAP_BASE + C_POST_ROWS, 32'd4);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    quiet_tone(300, 30);
    wait_cycles(60);
    force_window = 1;
    wr(CAP_BASE + C_CMD, CMD_FORCE);
    wait_cycles(40);
    force_window = 0;
    check(force_seen == 1, "forced trigger not seen");
    check_readout(0, 20, "forced capture");
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h1, "buffer holds the row");
    wr(CAP_BASE + C_IRQ_ENABLE, 32'h0);
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h0, "buffer emptied by a capture write");
    check_readout(-1, 20, "forced capture after the buffer was emptied");
  endtask

  // RESETS
  // Sweeps a core reset over every cycle of one register write, and checks the outcome rule: a write
  // answered before the reset reached the bridge is OKAY and then cleared by the reset, one accepted
  // after the reset is served, and one cut short answers SLVERR and may or may not have been done.
  task automatic sweep_core_reset(bit with_axi_reset, logic [15:0] addr, logic [31:0] reset_value, logic [31:0] mask);
    int span;
    int outcome [4];
    string kind;
    logic [3:0] resp;
    kind = with_axi_reset ? "both resets" : "core reset";
    wr(addr, 32'h1);
    span = 2 * u_axi.last_latency + 6;
    outcome = '{0, 0, 0, 0};
    for (int k = 0; k <= span; k++) begin
      logic [31:0] new_value;
      int presented;
      int asserted;
      int released;
      int accepted;
      int responded;
      logic [31:0] data;
      new_value = rand32() | 32'h1;
      wr(addr, 32'h0);
      gen_mode = GEN_RANDOM;
      m_sync = 0;
      fork_done[1] = 1'b0;
      fork
        begin
          u_axi.write(addr, new_value, 4'hF, resp);
          fork_done[1] = 1'b1;
        end
      join_none
      begin
        u_axi.drive_point();
        presented = cyc;
        #((k * period_ps + rand_range(1, period_ps - 1)) * 1ps);
        asserted = cyc;
        rst_n = 1'b0;
        if (with_axi_reset)
          aresetn = 1'b0;
        m_up = 0;
        #(16 * period_ps * 1ps);
        rst_n = 1'b1;
        aresetn = 1'b1;
        released = cyc;
        gen_mode = GEN_IDLE;
      end
      wait (fork_done[1]);
      accepted = u_axi.last_accept_cycle;
      responded = u_axi.last_response_cycle;
      if ($test$plusargs("sweep_detail"))
        $display("SWEEP 0x%04h offset %0d: presented %0d accepted %0d asserted %0d released %0d responded %0d response %0d",
                 addr, k, presented, accepted, asserted, released, responded, resp);
      if (with_axi_reset && resp == LOST) begin
        outcome[3]++;
      end else if (accepted > released) begin
        outcome[1]++;
        check(resp == OKAY, $sformatf("reset offset %0d: write accepted after the reset responded %0d", k, resp));
      end else if (resp == SLVERR) begin
        outcome[2]++;
      end else begin
        outcome[0]++;
        check(resp == OKAY, $sformatf("reset offset %0d: write responded %0d", k, resp));
        check(responded <= asserted + 8,
              $sformatf("reset offset %0d: write answered OKAY %0d cycles into the core reset", k, responded - asserted));
      end
      settle_after_core_reset();
      rd(addr, data);
      if (resp == OKAY && accepted > released)
        check(data == (new_value & mask), $sformatf("reset offset %0d: write after the reset lost", k));
      else if (resp == OKAY)
        check(data == reset_value, $sformatf("reset offset %0d: 0x%04h holds 0x%08h, not its reset value", k, addr, data));
      else
        check(data == reset_value || data == (new_value & mask),
              $sformatf("reset offset %0d: 0x%04h holds 0x%08h, neither its reset value nor the write", k, addr, data));
    end
    $display("SWEEP %s on 0x%04h over %0d clk offsets: %0d answered OKAY, %0d accepted after, %0d SLVERR, %0d dropped by aresetn",
             kind, addr, span + 1, outcome[0], outcome[1], outcome[2], outcome[3]);
    check(with_axi_reset ? outcome[3] > 0 : outcome[2] > 0, "the reset sweep cut no transaction");
  endtask

  // Sweeps an AXI reset over every aclk cycle of one write and one read.
  task automatic sweep_axi_reset(logic [15:0] addr);
    int span;
    int lost;
    logic [3:0] resp;
    logic [31:0] data;
    wr(addr, 32'h1);
    span = u_axi.last_latency + 3;
    lost = 0;
    for (int k = 0; k <= span; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = rand32();
      new_value = rand32();
      wr(addr, old_value);
      fork_done[2] = 1'b0;
      fork
        begin
          u_axi.write(addr, new_value, 4'hF, resp);
          fork_done[2] = 1'b1;
        end
      join_none
      begin
        u_axi.drive_point();
        #((2 * k * period_ps + rand_range(1, 2 * period_ps - 1)) * 1ps);
        aresetn = 1'b0;
        #(16 * period_ps * 1ps);
        aresetn = 1'b1;
      end
      wait (fork_done[2]);
      rd(addr, data);
      if (resp == LOST)
        lost++;
      if (resp == OKAY)
        check(data == new_value, $sformatf("AXI reset offset %0d: completed write lost", k));
      else
        check(data == old_value || data == new_value,
              $sformatf("AXI reset offset %0d: 0x%04h holds 0x%08h, neither value", k, addr, data));
      rd_check(addr, data, "register stable after an AXI reset");
    end
    wr(addr, 32'h600D_F00D);
    for (int k = 0; k <= span; k++) begin
      fork_done[3] = 1'b0;
      fork
        begin
          u_axi.read(TOP_BASE + TOP_ID, data, resp);
          fork_done[3] = 1'b1;
        end
      join_none
      begin
        u_axi.drive_point();
        #((2 * k * period_ps + rand_range(1, 2 * period_ps - 1)) * 1ps);
        aresetn = 1'b0;
        #(16 * period_ps * 1ps);
        aresetn = 1'b1;
      end
      wait (fork_done[3]);
      if (resp == LOST)
        lost++;
      if (resp == OKAY)
        check(data == TOP_ID_VALUE, "read completed before an AXI reset returned wrong data");
      rd_check(addr, 32'h600D_F00D, "read after an AXI reset returns its own register");
    end
    $display("SWEEP AXI reset on 0x%04h over %0d aclk offsets, a write and a read each: %0d dropped", addr, span + 1, lost);
    check(lost > 0, "the AXI reset sweep cut no transaction");
  endtask

  // A transaction in flight when the reset is asserted, and one presented in the first aclk cycle
  // after the reset ends.
  task automatic reset_mid_traffic(bit core, bit axi, output logic [3:0] cut_resp);
    logic [31:0] data;
    logic [3:0] resp;
    logic [3:0] in_flight_resp;
    fork_done[4] = 1'b0;
    fork
      begin
        logic [15:0] addr;
        logic [31:0] value;
        addr = ana_base(rand_range(0, 3)) + A_GLITCH_THR;
        u_axi.read(addr, value, in_flight_resp);
        if (in_flight_resp == OKAY)
          check(value == configured(addr), $sformatf("read of 0x%04h in flight at the reset gave 0x%08h", addr, value));
        fork_done[4] = 1'b1;
      end
    join_none
    begin
      wait_cycles(rand_range(1, 12));
      if (core && axi)
        reset_both(16);
      else if (core)
        reset_core(16, 1, 1);
      else
        reset_axi(8, 1);
      u_axi.read(TOP_BASE + TOP_ID, data, resp, 1);
      check(resp == OKAY && data == TOP_ID_VALUE,
            $sformatf("read presented in the first aclk cycle after the reset gave %0d/0x%08h", resp, data));
    end
    wait (fork_done[4]);
    cut_resp = in_flight_resp;
  endtask

  // A write held through a core reset is accepted only after the reset, and a write presented in the
  // first aclk cycle after a reset is served normally.
  task automatic write_across_reset(bit core, bit axi);
    logic [31:0] value;
    logic [3:0] resp;
    int released;
    if (core && !axi) begin
      value = rand32();
      u_axi.drive_point();
      rst_n = 1'b0;
      m_sync = 0;
      m_up = 0;
      wait_cycles(6);
      fork_done[5] = 1'b0;
      fork
        begin
          u_axi.write(TOP_BASE + TOP_SCRATCH, value, 4'hF, resp);
          fork_done[5] = 1'b1;
        end
      join_none
      wait_cycles(10);
      u_axi.drive_point();
      rst_n = 1'b1;
      released = cyc;
      wait (fork_done[5]);
      check(resp == OKAY, $sformatf("write held through a core reset responded %0d", resp));
      check(u_axi.last_accept_cycle > released,
            $sformatf("write accepted in cycle %0d, before the core reset ended in cycle %0d", u_axi.last_accept_cycle, released));
      settle_after_core_reset();
      rd_check(TOP_BASE + TOP_SCRATCH, value, "SCRATCH written by a write held through a core reset");
    end
    value = rand32();
    if (core && axi)
      reset_both(16);
    else if (core)
      reset_core(16, 1, 1);
    else
      reset_axi(8, 1);
    u_axi.write(TOP_BASE + TOP_SCRATCH, value, 4'hF, resp, 1);
    check(resp == OKAY, $sformatf("write presented in the first aclk cycle after the reset responded %0d", resp));
    if (core)
      settle_after_core_reset();
    rd_check(TOP_BASE + TOP_SCRATCH, value, "SCRATCH written in the first aclk cycle after the reset");
  endtask

  // CORE RESET AT A WINDOW END
  // A window's end travels to its result set and its tone_valid in the 12 cycles after the window's
  // last sample was at the pins. A core reset must drop it wherever it is on that path: after the
  // reset, a snap before any new window end holds RES_SEQ 0 (no window had ended). The reset reaches
  // the partitions' registers four cycles after the pin, so the sweep asserts it in every cycle from
  // 4 before the last sample to 12 after, and the registers enter reset from the sample's cycle to
  // 16 cycles after it. A first window without a reset fixes the last sample's cycle from its tone
  // flag on tb_evt[0] and shows that the snap does read a latched set.
  localparam int RESET_SWEEP_FIRST = -4;
  localparam int RESET_SWEEP_LAST = 12;

  task automatic start_short_windows(output int accepted);
    logic [3:0] resp;
    for (int c = 0; c < 4; c++) begin
      wr(ana_base(c) + A_WINDOW, 32'd1);
      wr(ana_base(c) + A_CTRL, 32'h1);
    end
    wr(CAP_BASE + C_TONE_LO, 32'hFFFF_FFFF);
    wr(CAP_BASE + C_EVT_OUT_MASK, 32'h0008);
    gap_permille = '{0, 0, 0, 0};
    random_span = 1500;
    gen_mode = GEN_RANDOM;
    wait_cycles(8);
    u_axi.write(TOP_BASE + TOP_SYNC_START, 32'h1, 4'hF, resp);
    check(resp == OKAY, $sformatf("reset at a window end: SYNC_START write responded %0d", resp));
    accepted = u_axi.last_accept_cycle;
  endtask

  task automatic reset_at_window_end();
    int accepted;
    int flag;
    int last_sample;   // cycles from the SYNC_START acceptance to the window's last sample at the pins

    // Window without a reset: its tone flag, then a snap that holds window 0.
    m_sync = 0;
    start_short_windows(accepted);
    flag = -1;
    while (flag < 0 && cyc < accepted + 300) begin
      @(posedge clk);
      flag = first_evt(0, accepted + 1, cyc - 1);
    end
    check(flag == accepted + SYNC_LATENCY + 148,
          $sformatf("reset at a window end: tone flag on tb_evt[0] %0d cycles after the SYNC_START write was accepted, expected %0d",
                    (flag < 0) ? -1 : flag - accepted, SYNC_LATENCY + 148));
    last_sample = (flag < 0) ? SYNC_LATENCY + 128 : flag - 20 - accepted;
    gen_mode = GEN_IDLE;
    for (int c = 0; c < 4; c++) begin
      snap_analyzer(c);
      rd_check(ana_base(c) + A_RES_SEQ, 32'h8000_0000,
               $sformatf("reset at a window end: converter %0d RES_SEQ after its first window ended, without a reset", c));
    end

    // The same window, cut by a core reset at each offset from its last sample.
    for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
      reset_core(16);
      settle_after_core_reset();
      m_sync = 0;
      start_short_windows(accepted);
      wait_until(accepted + last_sample + offset);
      #(rand_range(1, period_ps - 1) * 1ps);
      rst_n = 1'b0;
      m_up = 0;
      #(16 * period_ps * 1ps);
      rst_n = 1'b1;
      settle_after_core_reset();
      for (int c = 0; c < 4; c++) begin
        snap_analyzer(c);
        rd_check(ana_base(c) + A_RES_SEQ, 32'h0,
                 $sformatf("core reset %0d cycles after the window's last sample: converter %0d RES_SEQ after a snap, with no window ended since the reset",
                           offset, c));
      end
    end
    $display("SWEEP core reset at a window end over %0d offsets, %0d to %0d cycles from the last sample",
             RESET_SWEEP_LAST - RESET_SWEEP_FIRST + 1, RESET_SWEEP_FIRST, RESET_SWEEP_LAST);
  endtask

  task automatic run_reset_core();
    logic [3:0] cut_resp;
    random_start_state();
    remember_memories();
    reset_mid_traffic(1, 0, cut_resp);
    check(cut_resp == OKAY || cut_resp == SLVERR, $sformatf("read cut by the core reset responded %0d", cut_resp));
    settle_after_core_reset();
    check_reset_values("core reset");
    check_memories_kept("core reset");
    write_across_reset(1, 0);
    sweep_core_reset(0, TOP_BASE + TOP_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    sweep_core_reset(0, ana_base(1) + A_GLITCH_THR, 32'h1FFF, 32'h1FFF);
    reset_at_window_end();
  endtask

  task automatic run_reset_axi();
    logic [3:0] cut_resp;
    random_start_state();
    reset_mid_traffic(0, 1, cut_resp);
    check(cut_resp == LOST || cut_resp == OKAY, $sformatf("read cut by the AXI reset gave %0d", cut_resp));
    check(m_sync, "model lost step through an AXI reset");
    check_config_kept("AXI reset");
    write_across_reset(0, 1);
    sweep_axi_reset(TOP_BASE + TOP_SCRATCH);
    sweep_axi_reset(CAP_BASE + C_TS_PRESET);
    check(m_sync && trig_compared > 0, "tb_trig was not compared through the AXI resets");
  endtask

  task automatic run_reset_both();
    logic [3:0] cut_resp;
    random_start_state();
    remember_memories();
    reset_mid_traffic(1, 1, cut_resp);
    check(cut_resp == LOST, $sformatf("read cut by both resets gave %0d", cut_resp));
    settle_after_core_reset();
    check_reset_values("both resets");
    check_memories_kept("both resets");
    write_across_reset(1, 1);
    sweep_core_reset(1, TOP_BASE + TOP_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    sweep_core_reset(1, CAP_BASE + C_TS_PRESET, 32'h0, 32'hFFFF_FFFF);
  endtask

  // AXI RESET WHILE THE VALIDS WAIT
  // A request is presented for one aclk cycle with its readies low. Just after the edge that ends that
  // cycle aresetn falls and the master, reset with it, drops the valids, so no transfer takes place.
  task automatic withdraw_by_axi_reset(bit is_write, logic [15:0] addr, logic [31:0] data, string what);
    u_axi.present(is_write, addr, data);
    u_axi.sample_point();
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready,
          $sformatf("%s: ready already high in the cycle the valids were presented", what));
    @(posedge aclk);
    #((period_ps / 4) * 1ps);
    aresetn = 1'b0;
    u_axi.drop_all();

    // Eight aclk cycles in reset and eight after it
    for (int n = 1; n <= 16; n++) begin
      u_axi.sample_point();
      check(!(s_axi_awvalid && s_axi_awready) && !(s_axi_wvalid && s_axi_wready) && !(s_axi_arvalid && s_axi_arready),
            $sformatf("%s: handshake %0d aclk cycles after aresetn fell", what, n));
      check(!s_axi_bvalid && !s_axi_rvalid,
            $sformatf("%s: bvalid %b rvalid %b %0d aclk cycles after aresetn fell", what, s_axi_bvalid, s_axi_rvalid, n));
      if (n == 8) begin
        @(posedge aclk);
        #((period_ps / 4) * 1ps);
        aresetn = 1'b1;
      end
    end
  endtask

  task automatic run_axi_reset_valid();
    bring_up();

    // Register writes
    wr(TOP_BASE + TOP_SCRATCH, 32'h0000_1000);
    withdraw_by_axi_reset(1, TOP_BASE + TOP_SCRATCH, 32'h0000_BAD0, "write to SCRATCH");
    rd_check(TOP_BASE + TOP_SCRATCH, 32'h0000_1000, "SCRATCH after a write withdrawn by aresetn");
    wr(CAP_BASE + C_HOLDOFF, 32'h0000_0100);
    withdraw_by_axi_reset(1, CAP_BASE + C_HOLDOFF, 32'h0000_BAD0, "write to HOLDOFF");
    rd_check(CAP_BASE + C_HOLDOFF, 32'h0000_0100, "HOLDOFF after a write withdrawn by aresetn");

    // Readout fetch
    wr(CAP_BASE + C_POST_ROWS, 32'd4);
    wr(CAP_BASE + C_CMD, CMD_ARM);
    quiet_tone(300, 30);
    wait_cycles(60);
    force_window = 1;
    wr(CAP_BASE + C_CMD, CMD_FORCE);
    wait_cycles(40);
    force_window = 0;
    check(force_seen == 1, "forced trigger not seen");
    wr(TOP_BASE + TOP_READOUT_ROW, 32'h0);
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h0, "READOUT_STATUS after READOUT_ROW was written");
    withdraw_by_axi_reset(0, TOP_BASE + TOP_READOUT_DATA, 32'h0, "read of READOUT_DATA[0]");
    rd_check(TOP_BASE + TOP_READOUT_STATUS, 32'h0, "READOUT_STATUS after a read withdrawn by aresetn");
    check_readout(0, 20, "row read after the withdrawn read");
    check(m_sync, "model lost step through the AXI resets");
  endtask


  // RUNS
  // Each run is a process of its own, which keeps every generated function small enough to compile
  // quickly.
  string run_names [13] = '{"workload", "analyzer_math", "coef_reload", "events", "sequencer", "log", "ring", "axi", "reset_core", "reset_axi",
                            "reset_both", "axi_reset_valid", "sync_window_end"};
  int    test_id = -2;
  bit    test_done = 0;

  initial begin
    wait (test_id == 0);
    run_workload();
    test_done = 1;
  end

  initial begin
    wait (test_id == 1);
    run_analyzer_math();
    run_sync_window_end();
    test_done = 1;
  end

  initial begin
    wait (test_id == 2);
    run_coef_reload();
    test_done = 1;
  end

  initial begin
    wait (test_id == 3);
    run_events();
    test_done = 1;
  end

  initial begin
    wait (test_id == 4);
    run_sequencer();
    test_done = 1;
  end

  initial begin
    wait (test_id == 5);
    run_log();
    test_done = 1;
  end

  initial begin
    wait (test_id == 6);
    run_ring();
    test_done = 1;
  end

  initial begin
    wait (test_id == 7);
    run_axi();
    test_done = 1;
  end

  initial begin
    wait (test_id == 8);
    run_reset_core();
    test_done = 1;
  end

  initial begin
    wait (test_id == 9);
    run_reset_axi();
    run_axi_reset_valid();
    test_done = 1;
  end

  initial begin
    wait (test_id == 10);
    run_reset_both();
    test_done = 1;
  end

  initial begin
    wait (test_id == 11);
    run_axi_reset_valid();
    test_done = 1;
  end

  initial begin
    wait (test_id == 12);
    run_sync_window_end();
    test_done = 1;
  end

  // MAIN
  string case_names [$];

  initial begin
    string test;
    int unsigned seed;
    wait (clock_ready);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("keep_going"))
      keep_going = 1;
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    seed_random(seed);
    run_name = test;
    $display("BENCH run %s seed %0d period %0d ps", test, seed, period_ps);
    case_names.delete();
    case (test)
      "analyzer_math": case_names = '{"analyzer_basic", "analyzer_fullscale"};
      "coef_reload": case_names = '{"coef_staging"};
      "events": case_names = '{"events"};
      "sequencer": case_names = '{"sequencer", "sequencer_edges"};
      "log": case_names = '{"capture_log"};
      "ring": case_names = '{"capture_ring", "capture_ring_early"};
      "axi": case_names = '{"registers"};
      default: ;
    endcase
    foreach (case_names[i])
      apply_case(case_names[i]);
    test_id = -1;
    foreach (run_names[i])
      if (run_names[i] == test)
        test_id = i;
    if (test_id < 0) begin
      fail($sformatf("unknown test %s", test));
      test_done = 1;
    end
    wait (test_done);
    wait_cycles(40);
    $display("BENCH checks %0d, tb_trig compared %0d cycles, tb_evt compared %0d cycles, cycles %0d",
             checks, trig_compared, evt_compared, cyc);
    $display("FIGURE cycles %0d", cyc);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test, failures);
    $finish;
  end

endmodule
