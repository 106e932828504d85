module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 16;  // rst_n minimum, clk cycles
  localparam int AXI_RESET_CYCLES = 8;    // aresetn minimum, aclk cycles
  localparam int WATCHED_CYCLES = 300;    // clk cycles checked after reset
  localparam int AXI_TIMEOUT = 100;       // aclk cycles a handshake may wait

  // CLOCKS
  // clk at the base period, aclk at half its rate. Both rise in the same
  // statement group, so neither clock sees the other's flops update first.
  localparam real HALF_PERIOD = 0.521;

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    aclk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    #HALF_PERIOD;
    clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    aclk = 1'b0;
  end

  // PINS
  logic         rst_n;
  logic         aresetn;
  logic [383:0] smp_data = '0;
  logic [31:0]  smp_ovr = '0;
  logic [3:0]   smp_valid = '0;
  logic [511:0] stim_in = '0;
  wire  [511:0] stim_out;
  logic         xtrig_in = 1'b0;

  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  wire          tb_trig;
  wire  [3:0]   tb_evt;
  wire          tb_irq;
  wire  [23:0]  scan_out;

  pangolin u_dut (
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
    .s_axi_awprot (3'b000),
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
    .s_axi_arprot (3'b000),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (24'h0),
    .scan_out     (scan_out)
  );

  // RESETS
  // Both resets are asserted from time zero for exactly their minimum length.
  // +no_reset leaves them inactive, which must make the check fail.
  bit reset_applied;
  bit core_released = 1'b0;
  bit axi_released = 1'b0;

  initial begin
    reset_applied = !$test$plusargs("no_reset");
    rst_n = !reset_applied;
    aresetn = !reset_applied;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    axi_released = 1'b1;
  end

  // SAMPLE TRAFFIC
  // Random samples, valids, stimulus and cross-trigger from time zero, changed
  // half a cycle away from the clk edge.
  always @(negedge clk) begin
    for (int word = 0; word < 12; word++) begin
      smp_data[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < 16; word++) begin
      stim_in[32*word +: 32] = $urandom;
    end
    smp_ovr = $urandom;
    smp_valid = $urandom;
    xtrig_in = $urandom;
  end

  // AXI TRANSFERS
  // Inputs change at the aclk fall, and a ready or valid is read 1 ps later,
  // which is what the slave sees at the next aclk rise.
  int transfers_done = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit accepted;
    bit responded;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    accepted = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !accepted; waited++) begin
      #0.001;
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      @(negedge aclk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    responded = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !responded; waited++) begin
      #0.001;
      responded = s_axi_bvalid === 1'b1;
      @(negedge aclk);
    end
    s_axi_bready = 1'b0;
    if (accepted && responded) transfers_done++;
  endtask

  task automatic axi_read(input logic [15:0] address);
    bit accepted;
    bit responded;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !accepted; waited++) begin
      #0.001;
      accepted = s_axi_arready === 1'b1;
      @(negedge aclk);
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    responded = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !responded; waited++) begin
      #0.001;
      responded = s_axi_rvalid === 1'b1;
      @(negedge aclk);
    end
    s_axi_rready = 1'b0;
    if (accepted && responded) transfers_done++;
  endtask

  localparam int TRANSFERS = 9;

  // The first transfer is presented in the first aclk cycle after both
  // resets, then one read of every region and one outside them all.
  initial begin
    wait (core_released && axi_released);
    if (aclk) @(negedge aclk);
    axi_write(16'h000C, 32'hA5C3_0F96);
    axi_read(16'h000C);
    axi_read(16'h0000);
    axi_read(16'h1000);
    axi_read(16'h2000);
    axi_read(16'h3000);
    axi_read(16'h4000);
    axi_read(16'h5000);
    axi_read(16'h6000);
  end

  // X CHECK
  // Control outputs must be known in every cycle. Response codes and read
  // data only count while their valid is high.
  localparam int CONTROLS = 11;
  localparam int QUALIFIED = 3;

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int qualified_cycles [QUALIFIED];
  int qualified_unknown [QUALIFIED];

  wire [CONTROLS-1:0] controls = {tb_irq, tb_evt, tb_trig, s_axi_rvalid, s_axi_arready,
                                   s_axi_bvalid, s_axi_wready, s_axi_awready};

  function automatic string control_name(input int index);
    case (index)
      0: return "s_axi_awready";
      1: return "s_axi_wready";
      2: return "s_axi_bvalid";
      3: return "s_axi_arready";
      4: return "s_axi_rvalid";
      5: return "tb_trig";
      6: return "tb_evt[0]";
      7: return "tb_evt[1]";
      8: return "tb_evt[2]";
      9: return "tb_evt[3]";
      default: return "tb_irq";
    endcase
  endfunction

  function automatic string qualified_name(input int index);
    case (index)
      0: return "s_axi_bresp";
      1: return "s_axi_rresp";
      default: return "s_axi_rdata";
    endcase
  endfunction

  initial begin
    int failed;

    wait (core_released);
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    for (int index = 0; index < QUALIFIED; index++) begin
      qualified_cycles[index] = 0;
      qualified_unknown[index] = 0;
    end

    for (int cycle = 0; cycle < WATCHED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
      if (s_axi_bvalid === 1'b1) begin
        qualified_cycles[0]++;
        if ($isunknown(s_axi_bresp)) qualified_unknown[0]++;
      end
      if (s_axi_rvalid === 1'b1) begin
        qualified_cycles[1]++;
        qualified_cycles[2]++;
        if ($isunknown(s_axi_rresp)) qualified_unknown[1]++;
        if ($isunknown(s_axi_rdata)) qualified_unknown[2]++;
      end
    end

    // REPORT
    failed = 0;
    if (reset_applied) begin
      $display("resets applied from time zero: rst_n for %0d clk cycles, aresetn for %0d aclk cycles",
               CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    end else begin
      $display("resets never asserted");
    end
    $display("checked for X and Z in each of %0d clk cycles after the resets end:", WATCHED_CYCLES);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("  %-14s known in every cycle", control_name(index));
      end else begin
        $display("  %-14s FAIL unknown in %0d cycles, first in cycle %0d",
                 control_name(index), unknown[index], first_unknown[index]);
        failed++;
      end
    end
    $display("checked while their valid is high:");
    for (int index = 0; index < QUALIFIED; index++) begin
      if (qualified_cycles[index] == 0) begin
        $display("  %-14s FAIL its valid was never high", qualified_name(index));
        failed++;
      end else if (qualified_unknown[index] == 0) begin
        $display("  %-14s known in all %0d cycles", qualified_name(index), qualified_cycles[index]);
      end else begin
        $display("  %-14s FAIL unknown in %0d of %0d cycles", qualified_name(index),
                 qualified_unknown[index], qualified_cycles[index]);
        failed++;
      end
    end
    $display("AXI transfers completed: %0d of %0d", transfers_done, TRANSFERS);
    if (transfers_done != TRANSFERS) failed++;
    $display("XCHECK %s", failed == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule
