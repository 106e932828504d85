// Design-wide constants of Pangolin-TSP.
package pangolin_pkg;

  localparam int LIMIT_PAIRS = 2;   // set after trial synthesis, 2 to 8

  localparam int CONVERTERS = 4;
  localparam int PHASES = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int CONV_BITS = PHASES * SAMPLE_BITS;   // 96
  localparam int ROW_BITS = CONVERTERS * CONV_BITS;  // 384
  localparam int TONE_BITS = 24;
  localparam int TS_BITS = 48;
  localparam int REG_ADDR_BITS = 10;                 // word address in a 4 KB region
  localparam int LOG_GROUPS = 17;

endpackage
