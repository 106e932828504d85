// Top registers ID, CONFIG, SYNC_START and SCRATCH on the register bus.
module top_regs
  import pangolin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic [9:0]  reg_addr,
  input  logic        reg_we,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        sync_start        // one cycle
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4E47;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_SYNC_START = 10'h002;
  localparam logic [9:0] WORD_SCRATCH = 10'h003;

  logic        mapped;
  logic        scratch_write;
  logic [31:0] read_value;
  logic [31:0] scratch_q;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic        sync_q;

  // DECODE
  assign mapped = reg_addr <= WORD_SCRATCH;
  assign scratch_write = reg_req && reg_we && reg_addr == WORD_SCRATCH;

  always_comb begin
    case (reg_addr)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = 32'(LIMIT_PAIRS);
      WORD_SCRATCH: read_value = scratch_q;
      default: read_value = '0;
    endcase
  end

  // SCRATCH
  // The gate is held open in reset so that the synchronous clear is seen.
  logic scratch_clk;

  clock_gate u_scratch_gate (
    .clk        (clk),
    .enable     (scratch_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= reg_wdata;
    end
  end

  // RESPONSE AND SYNC PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      ack_q <= reg_req;
      sync_q <= reg_req && reg_we && reg_addr == WORD_SYNC_START && reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    err_q <= !mapped;
    rdata_q <= (reg_we || !mapped) ? '0 : read_value;
  end

  assign reg_ack = ack_q;
  assign reg_err = err_q;
  assign reg_rdata = rdata_q;
  assign sync_start = sync_q;

endmodule
