package pangolin_tb_pkg;

  // RESPONSES
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [3:0] LOST = 4'hF;   // transaction dropped by an AXI reset

  // REGION BASES
  localparam logic [15:0] TOP_BASE = 16'h0000;
  localparam logic [15:0] CAP_BASE = 16'h5000;

  function automatic logic [15:0] ana_base(int c);
    return 16'h1000 * (c + 1);
  endfunction

  // TOP OFFSETS
  localparam logic [15:0] TOP_ID = 16'h000;
  localparam logic [15:0] TOP_CONFIG = 16'h004;
  localparam logic [15:0] TOP_SYNC_START = 16'h008;
  localparam logic [15:0] TOP_SCRATCH = 16'h00C;
  localparam logic [15:0] TOP_READOUT_ROW = 16'h010;
  localparam logic [15:0] TOP_READOUT_STATUS = 16'h014;
  localparam logic [15:0] TOP_READOUT_DATA = 16'h100;

  // ANALYZER OFFSETS
  localparam logic [15:0] A_ID = 16'h000;
  localparam logic [15:0] A_CTRL = 16'h004;
  localparam logic [15:0] A_CMD = 16'h008;
  localparam logic [15:0] A_STATUS = 16'h00C;
  localparam logic [15:0] A_WINDOW = 16'h010;
  localparam logic [15:0] A_TONE_SHIFT = 16'h014;
  localparam logic [15:0] A_GLITCH_THR = 16'h018;
  localparam logic [15:0] A_LIMIT = 16'h040;
  localparam logic [15:0] A_RES_SEQ = 16'h080;
  localparam logic [15:0] A_RES_SUM = 16'h084;
  localparam logic [15:0] A_RES_SUMSQ = 16'h08C;
  localparam logic [15:0] A_RES_MIN = 16'h094;
  localparam logic [15:0] A_RES_MAX = 16'h098;
  localparam logic [15:0] A_RES_I = 16'h09C;
  localparam logic [15:0] A_RES_Q = 16'h0A4;
  localparam logic [15:0] A_MAP = 16'h400;
  localparam logic [15:0] A_COEF = 16'h800;

  // CAPTURE OFFSETS
  localparam logic [15:0] C_ID = 16'h000;
  localparam logic [15:0] C_CMD = 16'h008;
  localparam logic [15:0] C_STATUS = 16'h00C;
  localparam logic [15:0] C_IRQ_STATUS = 16'h010;
  localparam logic [15:0] C_IRQ_ENABLE = 16'h014;
  localparam logic [15:0] C_POST_ROWS = 16'h018;
  localparam logic [15:0] C_HOLDOFF = 16'h01C;
  localparam logic [15:0] C_SEQ_CTRL = 16'h020;
  localparam logic [15:0] C_STAGE_MASK0 = 16'h030;
  localparam logic [15:0] C_STAGE_MASK1 = 16'h034;
  localparam logic [15:0] C_STAGE_CFG = 16'h038;
  localparam logic [15:0] C_STAGE_TS = 16'h080;
  localparam logic [15:0] C_TS = 16'h0A0;
  localparam logic [15:0] C_TS_PRESET = 16'h0A8;
  localparam logic [15:0] C_TS_LOAD = 16'h0B0;
  localparam logic [15:0] C_TONE_LO = 16'h0C0;
  localparam logic [15:0] C_TONE_HI = 16'h0C4;
  localparam logic [15:0] C_TONE_MAG = 16'h0C8;
  localparam logic [15:0] C_TRIG_ROW = 16'h100;
  localparam logic [15:0] C_ROWS_WRITTEN = 16'h104;
  localparam logic [15:0] C_GAP_FIRST = 16'h110;
  localparam logic [15:0] C_GAP_LAST = 16'h114;
  localparam logic [15:0] C_LOG_MASK = 16'h180;
  localparam logic [15:0] C_LOG_COUNT = 16'h184;
  localparam logic [15:0] C_EVT_OUT_MASK = 16'h188;
  localparam logic [15:0] C_LOG = 16'h800;

  // CAPTURE COMMAND BITS
  localparam logic [31:0] CMD_ARM = 32'h01;
  localparam logic [31:0] CMD_DISARM = 32'h02;
  localparam logic [31:0] CMD_FORCE = 32'h04;
  localparam logic [31:0] CMD_SNAP = 32'h08;
  localparam logic [31:0] CMD_LOG_CLEAR = 32'h10;
  localparam logic [31:0] CMD_SEQ_RESTART = 32'h20;

  // RESET VALUES
  localparam logic [31:0] TOP_ID_VALUE = 32'h5041_4E47;
  localparam logic [31:0] CAP_ID_VALUE = 32'h4341_0000;

  // REPORTING
  int unsigned checks = 0;
  int unsigned failures = 0;
  bit keep_going = 0;
  int now_cycle = 0;
  string run_name = "";

  // Failures are queued here and printed by the testbench's reporter, which keeps the code at each
  // of the many check sites small.
  string failure_text [$];

  function automatic void fail(string what);
    failures++;
    failure_text.push_back($sformatf("cycle %0d: %s", now_cycle, what));
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  function automatic void note(string what);
    $display("NOTE %s cycle %0d: %s", run_name, now_cycle, what);
  endfunction

  // Prints an integer figure without a fraction, so that a parser expecting a plain number reads it.
  function automatic void figure(string name, real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.3f", name, value);
  endfunction

  // RANDOM NUMBERS
  // A generator of our own keeps a run identical in every simulator and netlist.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned rand32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // ARITHMETIC
  function automatic logic signed [23:0] sat24(longint value);
    if (value > 64'sd8388607)
      return 24'sh7FFFFF;
    if (value < -64'sd8388608)
      return 24'sh800000;
    return value[23:0];
  endfunction

  function automatic longint sext48(logic [47:0] value);
    return longint'({{16{value[47]}}, value});
  endfunction

endpackage
