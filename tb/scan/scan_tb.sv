module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef TOP_LEVEL
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LONGEST = 8192;  // longest chain the bench accepts
  localparam int CHECKED = 256;   // bits compared after the longest chain has filled

  // CLOCKS
  // The shift clock of the shift constraints (5 ns). At the top aclk runs
  // with clk in shift, as the tester drives both from one source.
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  // TEST PINS
  // Every flop resets synchronously through its D input, which shift does
  // not use, so the resets are held inactive for the whole shift.
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // The functional inputs are left open, so they are X throughout and shift
  // must not depend on them.
`ifdef TOP_LEVEL
  pangolin u_dut (
    .clk      (clk),
    .aclk     (clk),
    .rst_n    (rst_n),
    .aresetn  (rst_n),
    .scan_en  (scan_en),
    .scan_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `PARTITION u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // CHAIN FILE
  string level;
  int    length [CHAINS];
  bit    invert [CHAINS];
  int    structure_ok = 0;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int count;
    int items;
    int value;
    int flag;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL %s: cannot open %s", level, path);
      $finish(0);
    end
    for (count = 0; count < CHAINS; count++) begin
      items = $fscanf(file, "chain %d %d %d\n", chain, value, flag);
      if (items != 3 || chain != count) begin
        $display("SCAN FAIL %s: line %0d of %s is not chain %0d", level, count + 1, path, count);
        $finish(0);
      end
      length[count] = value;
      invert[count] = flag[0];
    end
    items = $fscanf(file, "structure %d\n", structure_ok);
    if (items != 1 || !$feof(file)) begin
      $display("SCAN FAIL %s: %s does not end with the structure line", level, path);
      $finish(0);
    end
    $fclose(file);
  endtask

  // PATTERN
  // One 32-bit Galois LFSR per chain, each from its own seed.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  logic [CHAINS-1:0] sent [LONGEST + CHECKED];
  logic [CHAINS-1:0] received [LONGEST + CHECKED];

  // SHIFT AND CHECK
  initial begin
    string path;
    int cycles;
    int longest;
    int failed;
    int errors;
    int first_error;
    logic expected;

    if (!$value$plusargs("level=%s", level) || !$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: +level and +chains are required");
      $finish(0);
    end
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    if (longest > LONGEST) begin
      $display("SCAN FAIL %s: a chain of %0d flops is longer than the bench takes", level, longest);
      $finish(0);
    end
    cycles = longest + CHECKED;

    // Each bit is applied and scan_out read half a cycle before the edge, so
    // the bit applied before edge t is read before edge t + length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = advance(lfsr[chain]);
    end
    sent[0] = scan_in;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = advance(lfsr[chain]);
      end
      sent[cycle] = scan_in;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("%-9s chain %2d length     - FAIL (not traced)", level, chain);
        failed++;
        continue;
      end
      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = sent[cycle - length[chain]][chain] ^ invert[chain];
        if (received[cycle][chain] !== expected) begin
          if (first_error < 0) first_error = cycle;
          errors++;
        end
      end
      if (errors == 0 && invert[chain]) begin
        $display("%-9s chain %2d length %5d PASS (%0d bits, inverted)", level, chain, length[chain],
                 cycles - length[chain]);
      end else if (errors == 0) begin
        $display("%-9s chain %2d length %5d PASS (%0d bits)", level, chain, length[chain],
                 cycles - length[chain]);
      end else begin
        $display("%-9s chain %2d length %5d FAIL (%0d of %0d bits wrong, first in cycle %0d: %b)",
                 level, chain, length[chain], errors, cycles - length[chain], first_error,
                 received[first_error][chain]);
        failed++;
      end
    end

    if (!structure_ok) begin
      $display("%-9s chain structure FAIL (see the trace above)", level);
      failed++;
    end
    $display("SCAN %s %s", failed == 0 ? "PASS" : "FAIL", level);
    $finish(0);
  end

endmodule
