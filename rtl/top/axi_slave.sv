// AXI4-Lite slave on aclk, the AXI side of the register bridge.
module axi_slave (
  input  logic        aclk,
  input  logic        rst_n,            // aresetn after its synchronizer
  input  logic        scan_en,

  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // core side, read on aclk
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,

  // request to the core, held until core_done
  output logic        request,
  output logic [6:0]  request_target,   // analyzers 0 to 3, capture, top registers, readout
  output logic [9:0]  request_addr,
  output logic        request_we,
  output logic [31:0] request_wdata
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;
  logic        request_q;

  logic [9:0]  hold_addr_q;
  logic [6:0]  hold_target_q;
  logic        hold_we_q;
  logic        hold_strobe_full_q;
  logic [31:0] hold_wdata_q;

  // ACCEPT
  // The valids are first seen with the core out of reset and idle, so a
  // transaction left over from an AXI reset finishes before the next one.
  // The holding registers load then, and the readies are high in the next
  // cycle (DECODE). The transfer takes place there only if its valids are
  // still high; if they fell (the master was reset), the slave goes back to
  // IDLE and neither requests nor responds.
  logic        may_accept;
  logic        accept_write;
  logic        accept_read;
  logic        accept;
  logic [15:2] address;
  logic        readout_control;
  logic        readout_data;
  logic        readout_word;
  logic [6:0]  target;

  assign may_accept = state_q == IDLE && !core_in_reset && !core_busy;
  assign accept_write = may_accept && s_axi_awvalid && s_axi_wvalid;
  assign accept_read = may_accept && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
  assign accept = accept_write || accept_read;

  assign address = accept_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];

  // Region decode
  assign readout_control = address[11:3] == 9'h002;
  assign readout_data = address[11:6] == 6'h04 && address[5:2] < 4'd12;
  assign readout_word = readout_control || readout_data;
  assign target[0] = address[15:12] == 4'h1;
  assign target[1] = address[15:12] == 4'h2;
  assign target[2] = address[15:12] == 4'h3;
  assign target[3] = address[15:12] == 4'h4;
  assign target[4] = address[15:12] == 4'h5;
  assign target[5] = address[15:12] == 4'h0 && !readout_word;
  assign target[6] = address[15:12] == 4'h0 && readout_word;

  // HOLDING REGISTERS
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (aclk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr_q <= address[11:2];
    hold_target_q <= target;
    hold_we_q <= accept_write;
    hold_strobe_full_q <= &s_axi_wstrb;
    hold_wdata_q <= s_axi_wdata;
  end

  // RESPONSE SELECT
  logic       respond;
  logic [1:0] response;
  logic       from_core;
  logic       response_taken;
  logic       handshake;

  // In DECODE the readies are high: the transfer takes place if its valids are too.
  assign handshake = hold_we_q ? (s_axi_awvalid && s_axi_wvalid) : s_axi_arvalid;

  always_comb begin
    respond = 1'b0;
    response = RESP_SLVERR;
    from_core = 1'b0;
    case (state_q)
      DECODE: begin
        if (!handshake) begin
          respond = 1'b0;
        end else if (hold_target_q == '0) begin
          respond = 1'b1;
          response = RESP_DECERR;
        end else if ((hold_we_q && !hold_strobe_full_q) || core_in_reset) begin
          respond = 1'b1;
        end
      end
      WAIT_CORE: begin
        if (core_done) begin
          respond = 1'b1;
          from_core = !core_error;
          response = core_error ? RESP_SLVERR : RESP_OKAY;
        end else if (core_in_reset) begin
          respond = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign response_taken = (bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready);

  // CONTROL
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= RESP_OKAY;
      request_q <= 1'b0;
    end else begin
      write_ready_q <= accept_write;
      read_ready_q <= accept_read;

      if (respond) begin
        resp_q <= response;
        bvalid_q <= hold_we_q;
        rvalid_q <= !hold_we_q;
      end else if (response_taken) begin
        bvalid_q <= 1'b0;
        rvalid_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (!handshake) begin
            state_q <= IDLE;
          end else if (respond) begin
            state_q <= RESPOND;
          end else begin
            state_q <= WAIT_CORE;
            request_q <= 1'b1;
          end
        end
        WAIT_CORE: begin
          if (respond) begin
            state_q <= RESPOND;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (response_taken) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk        (aclk),
    .enable     (respond),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= from_core ? core_rdata : '0;
  end

  // OUTPUTS
  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = resp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = resp_q;
  assign s_axi_rdata = rdata_q;

  assign request = request_q;
  assign request_target = hold_target_q;
  assign request_addr = hold_addr_q;
  assign request_we = hold_we_q;
  assign request_wdata = hold_wdata_q;

endmodule
