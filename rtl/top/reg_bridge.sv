// Core side of the register bridge and the register bus pipeline.
module reg_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI side, launched on aclk and held for the transaction
  input  logic         request,
  input  logic [6:0]   request_target,
  input  logic [9:0]   request_addr,
  input  logic         request_we,
  input  logic [31:0]  request_wdata,
  output logic         core_busy,
  output logic         core_done,
  output logic         core_error,
  output logic [31:0]  core_rdata,

  // stage 0 in the north band: top registers, analyzers 0 and 1
  output logic         top_req,
  output logic [1:0]   north_analyzer_req,
  output logic [9:0]   stage0_addr,
  output logic         stage0_we,
  output logic [31:0]  stage0_wdata,

  // stage 1 in channel 1: analyzers 2 and 3
  output logic [1:0]   south_analyzer_req,
  output logic [9:0]   stage1_addr,
  output logic         stage1_we,
  output logic [31:0]  stage1_wdata,

  // stage 2 in channel 2: capture and readout buffer
  output logic         capture_req,
  output logic         readout_req,
  output logic [9:0]   stage2_addr,
  output logic         stage2_we,
  output logic [31:0]  stage2_wdata,

  // responses
  input  logic         top_ack,
  input  logic         top_err,
  input  logic [31:0]  top_rdata,
  input  logic [3:0]   analyzer_ack,
  input  logic [3:0]   analyzer_err,
  input  logic [127:0] analyzer_rdata,
  input  logic         capture_ack,
  input  logic         capture_err,
  input  logic [31:0]  capture_rdata,
  input  logic         readout_ack,
  input  logic         readout_err,
  input  logic [31:0]  readout_rdata
);

  // TRANSACTION STATE
  // Idle, busy and done form a four-phase handshake with the AXI side.
  // Done is left only once the AXI side has dropped its request, so a
  // transaction that outlives an AXI reset still ends in idle.
  logic busy_q;
  logic done_q;
  logic issue;
  logic merged_ack;
  logic take_response;

  assign issue = request && !busy_q;
  assign take_response = busy_q && !done_q && merged_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (issue) begin
      busy_q <= 1'b1;
    end else if (take_response) begin
      done_q <= 1'b1;
    end else if (done_q && !request) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end
  end

  // REQUEST STAGE 0
  logic [6:0]  stage0_req_q;
  logic [9:0]  stage0_addr_q;
  logic        stage0_we_q;
  logic [31:0] stage0_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_req_q <= '0;
    end else begin
      stage0_req_q <= issue ? request_target : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage0_addr_q <= request_addr;
    stage0_we_q <= request_we;
    stage0_wdata_q <= request_wdata;
  end

  // REQUEST STAGE 1
  logic [3:0]  stage1_req_q;   // analyzers 2 and 3, capture, readout
  logic [9:0]  stage1_addr_q;
  logic        stage1_we_q;
  logic [31:0] stage1_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_req_q <= '0;
    end else begin
      stage1_req_q <= {stage0_req_q[6], stage0_req_q[4], stage0_req_q[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr_q <= stage0_addr_q;
    stage1_we_q <= stage0_we_q;
    stage1_wdata_q <= stage0_wdata_q;
  end

  // REQUEST STAGE 2
  logic [1:0]  stage2_req_q;   // capture, readout
  logic [9:0]  stage2_addr_q;
  logic        stage2_we_q;
  logic [31:0] stage2_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_req_q <= '0;
    end else begin
      stage2_req_q <= stage1_req_q[3:2];
    end
  end

  always_ff @(posedge clk) begin
    stage2_addr_q <= stage1_addr_q;
    stage2_we_q <= stage1_we_q;
    stage2_wdata_q <= stage1_wdata_q;
  end

  assign top_req = stage0_req_q[5];
  assign north_analyzer_req = stage0_req_q[1:0];
  assign stage0_addr = stage0_addr_q;
  assign stage0_we = stage0_we_q;
  assign stage0_wdata = stage0_wdata_q;

  assign south_analyzer_req = stage1_req_q[1:0];
  assign stage1_addr = stage1_addr_q;
  assign stage1_we = stage1_we_q;
  assign stage1_wdata = stage1_wdata_q;

  assign capture_req = stage2_req_q[0];
  assign readout_req = stage2_req_q[1];
  assign stage2_addr = stage2_addr_q;
  assign stage2_we = stage2_we_q;
  assign stage2_wdata = stage2_wdata_q;

  // RESPONSE STAGE AT THE PARTITION EDGES
  // Analyzers 0 and 1 are registered in the north band, analyzers 2 and 3
  // in channel 1, the capture and the readout buffer in channel 2.
  logic [3:0]   edge_analyzer_ack_q;
  logic [3:0]   edge_analyzer_err_q;
  logic [127:0] edge_analyzer_rdata_q;
  logic         edge_capture_ack_q;
  logic         edge_capture_err_q;
  logic [31:0]  edge_capture_rdata_q;
  logic         edge_readout_ack_q;
  logic         edge_readout_err_q;
  logic [31:0]  edge_readout_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_analyzer_ack_q <= '0;
      edge_capture_ack_q <= 1'b0;
      edge_readout_ack_q <= 1'b0;
    end else begin
      edge_analyzer_ack_q <= analyzer_ack;
      edge_capture_ack_q <= capture_ack;
      edge_readout_ack_q <= readout_ack;
    end
  end

  always_ff @(posedge clk) begin
    edge_analyzer_err_q <= analyzer_err;
    edge_analyzer_rdata_q <= analyzer_rdata;
    edge_capture_err_q <= capture_err;
    edge_capture_rdata_q <= capture_rdata;
    edge_readout_err_q <= readout_err;
    edge_readout_rdata_q <= readout_rdata;
  end

  // RESPONSE STAGE IN CHANNEL 1
  logic         middle_capture_ack_q;
  logic         middle_capture_err_q;
  logic [31:0]  middle_capture_rdata_q;
  logic         middle_readout_ack_q;
  logic         middle_readout_err_q;
  logic [31:0]  middle_readout_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_capture_ack_q <= 1'b0;
      middle_readout_ack_q <= 1'b0;
    end else begin
      middle_capture_ack_q <= edge_capture_ack_q;
      middle_readout_ack_q <= edge_readout_ack_q;
    end
  end

  always_ff @(posedge clk) begin
    middle_capture_err_q <= edge_capture_err_q;
    middle_capture_rdata_q <= edge_capture_rdata_q;
    middle_readout_err_q <= edge_readout_err_q;
    middle_readout_rdata_q <= edge_readout_rdata_q;
  end

  // MERGE
  // Read data is defined only with its acknowledge, so each source is
  // masked by its own before the OR.
  logic [6:0]       final_ack;
  logic [6:0]       final_err;
  logic [6:0][31:0] final_rdata;
  logic             merged_err;
  logic [31:0]      merged_rdata;

  assign final_ack = {middle_readout_ack_q, top_ack, middle_capture_ack_q, edge_analyzer_ack_q};
  assign final_err = {middle_readout_err_q, top_err, middle_capture_err_q, edge_analyzer_err_q};
  assign final_rdata = {middle_readout_rdata_q, top_rdata, middle_capture_rdata_q, edge_analyzer_rdata_q};
  assign merged_ack = |final_ack;

  always_comb begin
    merged_err = 1'b0;
    merged_rdata = '0;
    for (int t = 0; t < 7; t++) begin
      merged_err = merged_err | (final_ack[t] & final_err[t]);
      merged_rdata = merged_rdata | (final_rdata[t] & {32{final_ack[t]}});
    end
  end

  // RESPONSE HOLD
  logic        response_clk;
  logic        error_q;
  logic [31:0] rdata_q;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (take_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    error_q <= merged_err;
    rdata_q <= merged_rdata;
  end

  assign core_busy = busy_q;
  assign core_done = done_q;
  assign core_error = error_q;
  assign core_rdata = rdata_q;

endmodule
