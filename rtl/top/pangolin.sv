// Pangolin-TSP top level with its edge registers, register bridge and partitions.
module pangolin
  import pangolin_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic [383:0] smp_data,
  input  logic [31:0]  smp_ovr,
  input  logic [3:0]   smp_valid,

  input  logic [511:0] stim_in,
  output logic [511:0] stim_out,

  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         tb_trig,
  output logic [3:0]   tb_evt,
  output logic         tb_irq,
  input  logic         xtrig_in,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic axi_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .rst_pin_n (aresetn),
    .scan_mode (scan_mode),
    .rst_sync_n(axi_rst_n)
  );

  // CORE RESET DISTRIBUTION
  // One register per destination, kept apart in synthesis so that each can
  // be placed beside its loads. The partitions register it once more.
  logic [3:0] rst_analyzer_q;
  logic       rst_capture_q;
  logic       rst_north_q;          // bridge, register bus, top registers, sync_start
  logic       rst_south_q;          // readout buffer
  logic       rst_east_q;           // east output registers

  for (genvar k = 0; k < CONVERTERS; k++) begin : g_analyzer_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_analyzer_q[k] <= core_rst_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_capture_q <= core_rst_sync_n;
    rst_north_q <= core_rst_sync_n;
    rst_south_q <= core_rst_sync_n;
    rst_east_q <= core_rst_sync_n;
  end

  // WEST INPUT REGISTERS
  // The capture has its own copy beside it, kept apart from the analyzer
  // copy that synthesis would otherwise merge it with.
  logic [383:0] west_data_q;
  logic [31:0]  west_ovr_q;
  logic [3:0]   west_valid_q;
  logic [383:0] capture_data_q;
  logic [3:0]   capture_valid_q;

  (* keep *)
  always_ff @(posedge clk) begin
    west_data_q <= smp_data;
    west_ovr_q <= smp_ovr;
    west_valid_q <= smp_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    capture_data_q <= smp_data;
    capture_valid_q <= smp_valid;
  end

  // STIMULUS PASS-THROUGH
  logic [511:0] stim_stage1_q;
  logic [511:0] stim_stage2_q;

  always_ff @(posedge clk) begin
    stim_stage1_q <= stim_in;
    stim_stage2_q <= stim_stage1_q;
  end

  assign stim_out = stim_stage2_q;

  // AXI SLAVE AND REGISTER BRIDGE
  logic         request;
  logic [6:0]   request_target;
  logic [9:0]   request_addr;
  logic         request_we;
  logic [31:0]  request_wdata;
  logic         core_busy;
  logic         core_done;
  logic         core_error;
  logic [31:0]  core_rdata;

  logic         top_req;
  logic [1:0]   north_analyzer_req;
  logic [9:0]   stage0_addr;
  logic         stage0_we;
  logic [31:0]  stage0_wdata;
  logic [1:0]   south_analyzer_req;
  logic [9:0]   stage1_addr;
  logic         stage1_we;
  logic [31:0]  stage1_wdata;
  logic         capture_req;
  logic         readout_req;
  logic [9:0]   stage2_addr;
  logic         stage2_we;
  logic [31:0]  stage2_wdata;

  logic         top_ack;
  logic         top_err;
  logic [31:0]  top_rdata;
  logic [3:0]   analyzer_ack;
  logic [3:0]   analyzer_err;
  logic [127:0] analyzer_rdata;
  logic         capture_ack;
  logic         capture_err;
  logic [31:0]  capture_rdata;
  logic         readout_ack;
  logic         readout_err;
  logic [31:0]  readout_rdata;

  axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_in_reset (!rst_north_q),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .request       (request),
    .request_target(request_target),
    .request_addr  (request_addr),
    .request_we    (request_we),
    .request_wdata (request_wdata)
  );

  reg_bridge u_reg_bridge (
    .clk               (clk),
    .rst_n             (rst_north_q),
    .scan_en           (scan_en),
    .request           (request),
    .request_target    (request_target),
    .request_addr      (request_addr),
    .request_we        (request_we),
    .request_wdata     (request_wdata),
    .core_busy         (core_busy),
    .core_done         (core_done),
    .core_error        (core_error),
    .core_rdata        (core_rdata),
    .top_req           (top_req),
    .north_analyzer_req(north_analyzer_req),
    .stage0_addr       (stage0_addr),
    .stage0_we         (stage0_we),
    .stage0_wdata      (stage0_wdata),
    .south_analyzer_req(south_analyzer_req),
    .stage1_addr       (stage1_addr),
    .stage1_we         (stage1_we),
    .stage1_wdata      (stage1_wdata),
    .capture_req       (capture_req),
    .readout_req       (readout_req),
    .stage2_addr       (stage2_addr),
    .stage2_we         (stage2_we),
    .stage2_wdata      (stage2_wdata),
    .top_ack           (top_ack),
    .top_err           (top_err),
    .top_rdata         (top_rdata),
    .analyzer_ack      (analyzer_ack),
    .analyzer_err      (analyzer_err),
    .analyzer_rdata    (analyzer_rdata),
    .capture_ack       (capture_ack),
    .capture_err       (capture_err),
    .capture_rdata     (capture_rdata),
    .readout_ack       (readout_ack),
    .readout_err       (readout_err),
    .readout_rdata     (readout_rdata)
  );

  // TOP REGISTERS
  logic sync_request;

  top_regs u_top_regs (
    .clk       (clk),
    .rst_n     (rst_north_q),
    .scan_en   (scan_en),
    .reg_req   (top_req),
    .reg_addr  (stage0_addr),
    .reg_we    (stage0_we),
    .reg_wdata (stage0_wdata),
    .reg_ack   (top_ack),
    .reg_err   (top_err),
    .reg_rdata (top_rdata),
    .sync_start(sync_request)
  );

  // SYNC_START DISTRIBUTION
  // Every analyzer gets the pulse through the same two stages, the last
  // one kept per analyzer and placed at its edge.
  logic       sync_stage1_q;
  logic [3:0] sync_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_north_q) begin
      sync_stage1_q <= 1'b0;
    end else begin
      sync_stage1_q <= sync_request;
    end
  end

  for (genvar k = 0; k < CONVERTERS; k++) begin : g_sync_stage2
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_north_q) begin
        sync_stage2_q[k] <= 1'b0;
      end else begin
        sync_stage2_q[k] <= sync_stage1_q;
      end
    end
  end

  // READOUT BUFFER
  logic                ring_rd_req;
  logic [9:0]          ring_rd_offset;
  logic                ring_rd_ack;
  logic                ring_rd_err;
  logic [ROW_BITS-1:0] ring_rd_data;

  readout_buffer u_readout_buffer (
    .clk           (clk),
    .rst_n         (rst_south_q),
    .scan_en       (scan_en),
    .reg_req       (readout_req),
    .reg_addr      (stage2_addr),
    .reg_we        (stage2_we),
    .reg_wdata     (stage2_wdata[9:0]),
    .capture_req   (capture_req),
    .reg_ack       (readout_ack),
    .reg_err       (readout_err),
    .reg_rdata     (readout_rdata),
    .ring_rd_req   (ring_rd_req),
    .ring_rd_offset(ring_rd_offset),
    .ring_rd_ack   (ring_rd_ack),
    .ring_rd_err   (ring_rd_err),
    .ring_rd_data  (ring_rd_data)
  );

  // ANALYZERS
  logic [3:0]               evt_glitch;
  logic [4*LIMIT_PAIRS-1:0] evt_limit;
  logic [3:0]               evt_ovr;
  logic [95:0]              tone_i;
  logic [95:0]              tone_q;
  logic [3:0]               tone_valid;

  analyzer u_analyzer_0 (
    .clk       (clk),
    .rst_n     (rst_analyzer_q[0]),
    .smp_data  (west_data_q[95:0]),
    .smp_ovr   (west_ovr_q[7:0]),
    .smp_valid (west_valid_q[0]),
    .sync_start(sync_stage2_q[0]),
    .reg_req   (north_analyzer_req[0]),
    .reg_addr  (stage0_addr),
    .reg_we    (stage0_we),
    .reg_wdata (stage0_wdata),
    .reg_ack   (analyzer_ack[0]),
    .reg_err   (analyzer_err[0]),
    .reg_rdata (analyzer_rdata[31:0]),
    .evt_glitch(evt_glitch[0]),
    .evt_limit (evt_limit[0*LIMIT_PAIRS +: LIMIT_PAIRS]),
    .evt_ovr   (evt_ovr[0]),
    .tone_i    (tone_i[23:0]),
    .tone_q    (tone_q[23:0]),
    .tone_valid(tone_valid[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  analyzer u_analyzer_1 (
    .clk       (clk),
    .rst_n     (rst_analyzer_q[1]),
    .smp_data  (west_data_q[191:96]),
    .smp_ovr   (west_ovr_q[15:8]),
    .smp_valid (west_valid_q[1]),
    .sync_start(sync_stage2_q[1]),
    .reg_req   (north_analyzer_req[1]),
    .reg_addr  (stage0_addr),
    .reg_we    (stage0_we),
    .reg_wdata (stage0_wdata),
    .reg_ack   (analyzer_ack[1]),
    .reg_err   (analyzer_err[1]),
    .reg_rdata (analyzer_rdata[63:32]),
    .evt_glitch(evt_glitch[1]),
    .evt_limit (evt_limit[1*LIMIT_PAIRS +: LIMIT_PAIRS]),
    .evt_ovr   (evt_ovr[1]),
    .tone_i    (tone_i[47:24]),
    .tone_q    (tone_q[47:24]),
    .tone_valid(tone_valid[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  analyzer u_analyzer_2 (
    .clk       (clk),
    .rst_n     (rst_analyzer_q[2]),
    .smp_data  (west_data_q[287:192]),
    .smp_ovr   (west_ovr_q[23:16]),
    .smp_valid (west_valid_q[2]),
    .sync_start(sync_stage2_q[2]),
    .reg_req   (south_analyzer_req[0]),
    .reg_addr  (stage1_addr),
    .reg_we    (stage1_we),
    .reg_wdata (stage1_wdata),
    .reg_ack   (analyzer_ack[2]),
    .reg_err   (analyzer_err[2]),
    .reg_rdata (analyzer_rdata[95:64]),
    .evt_glitch(evt_glitch[2]),
    .evt_limit (evt_limit[2*LIMIT_PAIRS +: LIMIT_PAIRS]),
    .evt_ovr   (evt_ovr[2]),
    .tone_i    (tone_i[71:48]),
    .tone_q    (tone_q[71:48]),
    .tone_valid(tone_valid[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  analyzer u_analyzer_3 (
    .clk       (clk),
    .rst_n     (rst_analyzer_q[3]),
    .smp_data  (west_data_q[383:288]),
    .smp_ovr   (west_ovr_q[31:24]),
    .smp_valid (west_valid_q[3]),
    .sync_start(sync_stage2_q[3]),
    .reg_req   (south_analyzer_req[1]),
    .reg_addr  (stage1_addr),
    .reg_we    (stage1_we),
    .reg_wdata (stage1_wdata),
    .reg_ack   (analyzer_ack[3]),
    .reg_err   (analyzer_err[3]),
    .reg_rdata (analyzer_rdata[127:96]),
    .evt_glitch(evt_glitch[3]),
    .evt_limit (evt_limit[3*LIMIT_PAIRS +: LIMIT_PAIRS]),
    .evt_ovr   (evt_ovr[3]),
    .tone_i    (tone_i[95:72]),
    .tone_q    (tone_q[95:72]),
    .tone_valid(tone_valid[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // CAPTURE
  logic       xtrig_q;
  logic       capture_trig;
  logic [3:0] capture_evt;
  logic       capture_irq;

  capture u_capture (
    .clk           (clk),
    .rst_n         (rst_capture_q),
    .smp_data      (capture_data_q),
    .smp_valid     (capture_valid_q),
    .evt_glitch    (evt_glitch),
    .evt_limit     (evt_limit),
    .evt_ovr       (evt_ovr),
    .tone_i        (tone_i),
    .tone_q        (tone_q),
    .tone_valid    (tone_valid),
    .xtrig_in      (xtrig_q),
    .reg_req       (capture_req),
    .reg_addr      (stage2_addr),
    .reg_we        (stage2_we),
    .reg_wdata     (stage2_wdata),
    .reg_ack       (capture_ack),
    .reg_err       (capture_err),
    .reg_rdata     (capture_rdata),
    .ring_rd_req   (ring_rd_req),
    .ring_rd_offset(ring_rd_offset),
    .ring_rd_ack   (ring_rd_ack),
    .ring_rd_err   (ring_rd_err),
    .ring_rd_data  (ring_rd_data),
    .tb_trig       (capture_trig),
    .tb_evt        (capture_evt),
    .tb_irq        (capture_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // EAST STRIP
  logic       tb_trig_q;
  logic [3:0] tb_evt_q;
  logic       tb_irq_q;

  always_ff @(posedge clk) begin
    xtrig_q <= xtrig_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_east_q) begin
      tb_trig_q <= 1'b0;
      tb_evt_q <= '0;
      tb_irq_q <= 1'b0;
    end else begin
      tb_trig_q <= capture_trig;
      tb_evt_q <= capture_evt;
      tb_irq_q <= capture_irq;
    end
  end

  assign tb_trig = tb_trig_q;
  assign tb_evt = tb_evt_q;
  assign tb_irq = tb_irq_q;

  // TOP SCAN CHAINS
  // Chains 20 to 23 are stitched after placement.
  assign scan_out[23:20] = '0;

endmodule
