// Readout row buffer in the south band, serving one ring row as twelve words.
module readout_buffer
  import pangolin_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                reg_req,
  input  logic [9:0]          reg_addr,
  input  logic                reg_we,
  input  logic [9:0]          reg_wdata,
  input  logic                capture_req,   // with reg_we: a write into the capture's region
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata,

  output logic                ring_rd_req,
  output logic [9:0]          ring_rd_offset,
  input  logic                ring_rd_ack,
  input  logic                ring_rd_err,
  input  logic [ROW_BITS-1:0] ring_rd_data
);

  localparam int WORDS = ROW_BITS / 32;

  localparam logic [9:0] WORD_ROW = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;

  // INPUT REGISTER
  logic        req_q;
  logic        capture_write_q;
  logic [9:0]  addr_q;
  logic        we_q;
  logic [9:0]  wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      capture_write_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      capture_write_q <= capture_req && reg_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= reg_addr;
    we_q <= reg_we;
    wdata_q <= reg_wdata;
  end

  // DECODE
  logic is_row;
  logic is_status;
  logic is_data;
  logic row_write;
  logic start_fetch;

  assign is_row = addr_q == WORD_ROW;
  assign is_status = addr_q == WORD_STATUS;
  assign is_data = addr_q[9:4] == 6'h04 && addr_q[3:0] < 4'(WORDS);
  assign row_write = req_q && we_q && is_row;

  // FETCH CONTROL
  logic fetch_q;
  logic ring_req_q;
  logic ring_ack_q;
  logic ring_err_q;
  logic loaded_q;
  logic failed_q;
  logic fetch_done;

  assign start_fetch = req_q && !we_q && is_data && !loaded_q;
  assign fetch_done = fetch_q && ring_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
      ring_req_q <= 1'b0;
      ring_ack_q <= 1'b0;
      loaded_q <= 1'b0;
      failed_q <= 1'b0;
    end else begin
      ring_req_q <= start_fetch;
      ring_ack_q <= ring_rd_ack;

      if (start_fetch) begin
        fetch_q <= 1'b1;
      end else if (fetch_done) begin
        fetch_q <= 1'b0;
      end

      if (fetch_done) begin
        loaded_q <= 1'b1;
        failed_q <= ring_err_q;
      end else if (row_write || capture_write_q) begin
        loaded_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_err_q <= ring_rd_err;
  end

  // ROW SELECT
  logic       row_clk;
  logic [9:0] row_q;

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_q <= '0;
    end else begin
      row_q <= wdata_q;
    end
  end

  // ROW BUFFER
  // One gate per converter slice, so that each can sit beside the ring
  // read pins it loads from.
  logic                   buffer_load;
  logic [WORDS-1:0][31:0] buffer_words;

  assign buffer_load = fetch_q && ring_rd_ack;

  for (genvar c = 0; c < CONVERTERS; c++) begin : g_slice
    logic                 slice_clk;
    logic [CONV_BITS-1:0] slice_q;

    clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (buffer_load),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= ring_rd_data[CONV_BITS*c +: CONV_BITS];
    end

    assign buffer_words[3*c +: 3] = slice_q;
  end

  // RESPONSE
  logic [31:0] selected_word;
  logic        respond;
  logic        error;
  logic [31:0] read_value;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  always_comb begin
    selected_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (addr_q[3:0] == 4'(w)) begin
        selected_word = buffer_words[w];
      end
    end
  end

  assign respond = (req_q && !start_fetch) || fetch_done;

  always_comb begin
    if (fetch_done) begin
      error = ring_err_q;
    end else if (!(is_row || is_status || is_data)) begin
      error = 1'b1;
    end else begin
      error = is_data && !we_q && failed_q;
    end
  end

  always_comb begin
    if (we_q || error) begin
      read_value = '0;
    end else if (is_row) begin
      read_value = {22'b0, row_q};
    end else if (is_status) begin
      read_value = {30'b0, failed_q, loaded_q && !failed_q};
    end else begin
      read_value = selected_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= respond;
    end
  end

  always_ff @(posedge clk) begin
    err_q <= error;
    rdata_q <= read_value;
  end

  assign reg_ack = ack_q;
  assign reg_err = err_q;
  assign reg_rdata = rdata_q;
  assign ring_rd_offset = row_q;
  assign ring_rd_req = ring_req_q;

endmodule
