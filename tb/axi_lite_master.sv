module axi_lite_master
  import pangolin_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        strobe,       // high for the last few picoseconds before each clk rise
  input  logic        rst_n,
  input  logic        aresetn,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  int backpressure = 0;     // largest random delay of bready and rready, in aclk cycles
  int accept_timeout = 3000;
  int aclk_count = 0;
  int last_latency = 0;     // aclk cycles from valid to response of the last transaction
  int transactions = 0;
  int last_accept_cycle = -1;   // clk cycle of the last request handshake
  int last_response_cycle = -1;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // TIMING POINTS
  // Inputs change at a clk fall inside the low half of aclk, and outputs are read just before the
  // aclk rise, so that ready and valid are seen as the slave sees them at the edge.
  task automatic drive_point();
    do
      @(negedge clk);
    while (aclk);
  endtask

  task automatic sample_point();
    do
      @(posedge strobe);
    while (aclk);
  endtask

  function automatic bit ready_now(int delay_left);
    return delay_left <= 0;
  endfunction

  function automatic int response_delay();
    if (backpressure <= 0)
      return 0;
    return rand_range(0, backpressure);
  endfunction

  task automatic drop_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // WRITE
  // With now set the request is driven at once, for a caller that is already at a drive point.
  task automatic do_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          output logic [3:0] resp, input bit now);
    int waited;
    int delay;
    int start;
    if (!now)
      drive_point();
    start = aclk_count;
    last_accept_cycle = -1;
    last_response_cycle = -1;
    awaddr = addr;
    awprot = 3'(rand32());
    wdata = data;
    wstrb = strb;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (!aresetn) begin
        drive_point();
        drop_all();
        resp = LOST;
        return;
      end
      if (awready && wready) begin
        last_accept_cycle = now_cycle;
        break;
      end
      waited++;
      if (waited > accept_timeout) begin
        fail($sformatf("write to 0x%04h not accepted in %0d aclk cycles", addr, accept_timeout));
        resp = LOST;
        return;
      end
    end
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    delay = response_delay();
    bready = ready_now(delay);
    waited = 0;
    forever begin
      sample_point();
      if (!aresetn) begin
        drive_point();
        drop_all();
        resp = LOST;
        return;
      end
      if (bvalid && bready)
        break;
      waited++;
      if (waited > accept_timeout) begin
        fail($sformatf("no write response from 0x%04h in %0d aclk cycles", addr, accept_timeout));
        resp = LOST;
        return;
      end
      drive_point();
      delay--;
      bready = ready_now(delay);
    end
    resp = {2'b00, bresp};
    last_response_cycle = now_cycle;
    last_latency = aclk_count - start;
    transactions++;
    drive_point();
    bready = 1'b0;
  endtask

  // READ
  task automatic do_read(input logic [15:0] addr, output logic [31:0] data, output logic [3:0] resp,
                         input bit now);
    int waited;
    int delay;
    int start;
    if (!now)
      drive_point();
    start = aclk_count;
    last_accept_cycle = -1;
    last_response_cycle = -1;
    araddr = addr;
    arprot = 3'(rand32());
    arvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (!aresetn) begin
        drive_point();
        drop_all();
        resp = LOST;
        data = '0;
        return;
      end
      if (arready) begin
        last_accept_cycle = now_cycle;
        break;
      end
      waited++;
      if (waited > accept_timeout) begin
        fail($sformatf("read of 0x%04h not accepted in %0d aclk cycles", addr, accept_timeout));
        resp = LOST;
        data = '0;
        return;
      end
    end
    drive_point();
    arvalid = 1'b0;
    delay = response_delay();
    rready = ready_now(delay);
    waited = 0;
    forever begin
      sample_point();
      if (!aresetn) begin
        drive_point();
        drop_all();
        resp = LOST;
        data = '0;
        return;
      end
      if (rvalid && rready)
        break;
      waited++;
      if (waited > accept_timeout) begin
        fail($sformatf("no read response from 0x%04h in %0d aclk cycles", addr, accept_timeout));
        resp = LOST;
        data = '0;
        return;
      end
      drive_point();
      delay--;
      rready = ready_now(delay);
    end
    resp = {2'b00, rresp};
    data = rdata;
    last_response_cycle = now_cycle;
    last_latency = aclk_count - start;
    transactions++;
    drive_point();
    rready = 1'b0;
  endtask

  // REQUEST SLOTS
  // Reads and writes run in two engine processes, so that their code exists once however many
  // callers there are. Two slots let a request wait behind one that a reset has cut short.
  localparam int REQ_NONE = 0;
  localparam int REQ_WRITE = 1;
  localparam int REQ_READ = 2;

  int          slot_kind [2];
  logic [15:0] slot_addr [2];
  logic [31:0] slot_data [2];
  logic [3:0]  slot_strb [2];
  bit          slot_now [2];
  logic [3:0]  slot_resp [2];
  bit          slot_done [2];
  bit          slot_taken [2];

  initial
    for (int s = 0; s < 2; s++) begin
      slot_kind[s] = REQ_NONE;
      slot_done[s] = 0;
      slot_taken[s] = 0;
    end

  for (genvar s = 0; s < 2; s++) begin : g_engine
    always begin
      logic [31:0] data;
      logic [3:0] resp;
      wait (slot_kind[s] != REQ_NONE);
      if (slot_kind[s] == REQ_WRITE)
        do_write(slot_addr[s], slot_data[s], slot_strb[s], resp, slot_now[s]);
      else
        do_read(slot_addr[s], data, resp, slot_now[s]);
      slot_data[s] = data;
      slot_resp[s] = resp;
      slot_kind[s] = REQ_NONE;
      slot_done[s] = 1;
    end
  end

  task automatic request(input int kind, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         input bit now, output logic [31:0] rdata, output logic [3:0] resp);
    int s;
    s = slot_taken[0] ? 1 : 0;
    if (slot_taken[s])
      fail("more than two AXI requests at once");
    slot_taken[s] = 1;
    slot_addr[s] = addr;
    slot_data[s] = data;
    slot_strb[s] = strb;
    slot_now[s] = now;
    slot_done[s] = 0;
    slot_kind[s] = kind;
    wait (slot_done[s]);
    rdata = slot_data[s];
    resp = slot_resp[s];
    slot_taken[s] = 0;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [3:0] resp, input bit now = 0);
    logic [31:0] unused;
    request(REQ_WRITE, addr, data, strb, now, unused, resp);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [3:0] resp,
                      input bit now = 0);
    request(REQ_READ, addr, '0, 4'h0, now, data, resp);
  endtask

  // WRITE AND READ IN ONE CYCLE
  // Both requests are presented together and held until accepted; the order of acceptance is
  // returned as read_first.
  task automatic write_and_read(input logic [15:0] waddr_value, input logic [31:0] wdata_value,
                                input logic [15:0] raddr_value, output logic [3:0] wresp,
                                output logic [3:0] rresp_value, output logic [31:0] rdata_value,
                                output bit read_first, input int hold_bready = 0);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    bit accept_write;
    bit accept_read;
    int waited;
    int hold;
    drive_point();
    awaddr = waddr_value;
    wdata = wdata_value;
    wstrb = 4'hF;
    araddr = raddr_value;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    bready = (hold_bready == 0);
    rready = 1'b1;
    hold = hold_bready;
    write_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    read_first = 0;
    waited = 0;
    while (!(write_done && read_done)) begin
      sample_point();
      accept_write = awvalid && awready && wvalid && wready;
      accept_read = arvalid && arready;
      if (accept_read && !write_taken)
        read_first = 1;
      if (bvalid && bready && write_taken) begin
        write_done = 1;
        wresp = {2'b00, bresp};
      end
      if (rvalid && rready && read_taken) begin
        read_done = 1;
        rresp_value = {2'b00, rresp};
        rdata_value = rdata;
      end
      waited++;
      if (waited > accept_timeout) begin
        fail("write and read presented together did not both complete");
        break;
      end
      drive_point();
      if (accept_write) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_taken = 1;
      end
      if (write_taken && !write_done && !bready) begin
        hold--;
        if (hold <= 0)
          bready = 1'b1;
      end
      if (accept_read) begin
        arvalid = 1'b0;
        read_taken = 1;
      end
      if (write_done)
        bready = 1'b0;
      if (read_done)
        rready = 1'b0;
    end
    drop_all();
  endtask

  // WRITE WITH SKEWED CHANNELS
  // One of AW and W is presented alone for a few cycles before the other; no handshake may happen
  // before both are valid.
  task automatic write_skewed(input logic [15:0] addr, input logic [31:0] data, input bit data_first,
                              input int lead, output logic [3:0] resp);
    int waited;
    drive_point();
    awaddr = addr;
    wdata = data;
    wstrb = 4'hF;
    if (data_first)
      wvalid = 1'b1;
    else
      awvalid = 1'b1;
    repeat (lead) begin
      sample_point();
      check(!(awvalid && awready) && !(wvalid && wready),
            "write channel accepted while the other channel was not valid");
      drive_point();
    end
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    forever begin
      sample_point();
      if (awready && wready)
        break;
      waited++;
      if (waited > accept_timeout) begin
        fail("skewed write not accepted");
        resp = LOST;
        return;
      end
    end
    drive_point();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    forever begin
      sample_point();
      if (bvalid)
        break;
    end
    resp = {2'b00, bresp};
    drive_point();
    bready = 1'b0;
  endtask

  // PRESENTED REQUEST
  // Raises the valids of one write or read at the next drive point and returns with them high. The
  // caller watches the handshake itself and withdraws the request with drop_all.
  task automatic present(input bit is_write, input logic [15:0] addr, input logic [31:0] data);
    drive_point();
    if (is_write) begin
      awaddr = addr;
      awprot = 3'(rand32());
      wdata = data;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
    end else begin
      araddr = addr;
      arprot = 3'(rand32());
      arvalid = 1'b1;
    end
  endtask

  // PROTOCOL MONITOR
  int outstanding = 0;      // 0 none, 1 write, 2 read
  int core_reset_samples = 0;
  int axi_reset_samples = 0;
  bit b_pending = 0;
  bit r_pending = 0;
  logic [1:0] b_pending_resp;
  logic [1:0] r_pending_resp;
  logic [31:0] r_pending_data;
  int responses = 0;

  always @(posedge strobe) begin
    if (!aclk) begin
      bit aw_take;
      bit w_take;
      bit ar_take;
      bit b_take;
      bit r_take;
      aclk_count++;
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      ar_take = arvalid && arready;
      b_take = bvalid && bready;
      r_take = rvalid && rready;

      if (!aresetn)
        axi_reset_samples++;
      else
        axi_reset_samples = 0;
      if (!rst_n)
        core_reset_samples++;
      else
        core_reset_samples = 0;

      // A two-stage synchronizer and a synchronous reset take three edges, so outputs are judged
      // from the fourth aclk cycle of aresetn.
      if (axi_reset_samples >= 4)
        check(!awready && !wready && !arready && !bvalid && !rvalid,
              $sformatf("AXI outputs not idle %0d aclk cycles into aresetn (awready %b wready %b arready %b bvalid %b rvalid %b)",
                        axi_reset_samples, awready, wready, arready, bvalid, rvalid));
      if (core_reset_samples >= 5)
        check(!awready && !wready && !arready,
              "AXI slave ready while the core is in reset");

      if (axi_reset_samples > 0) begin
        outstanding = 0;
        b_pending = 0;
        r_pending = 0;
      end else begin
        if (b_pending)
          check(bvalid && bresp == b_pending_resp, "bvalid or bresp changed before bready");
        if (r_pending)
          check(rvalid && rresp == r_pending_resp && rdata == r_pending_data,
                "rvalid, rresp or rdata changed before rready");
        if (bvalid) begin
          check(outstanding == 1, "write response without an accepted write");
          check(bresp != 2'b01, "EXOKAY on AXI4-Lite");
        end
        if (rvalid) begin
          check(outstanding == 2, "read response without an accepted read");
          check(rresp != 2'b01, "EXOKAY on AXI4-Lite");
          if (rresp != OKAY)
            check(rdata == 32'h0, $sformatf("read data 0x%08h is not 0 with response %0d", rdata, rresp));
        end
        if (b_take || r_take) begin
          outstanding = 0;
          responses++;
        end
        check(aw_take == w_take, "awready and wready not high together");
        if (aw_take && ar_take)
          fail("a write and a read accepted in the same cycle");
        if ((aw_take || ar_take) && outstanding != 0)
          fail("transfer accepted while another is in progress");
        if (aw_take)
          outstanding = 1;
        if (ar_take)
          outstanding = 2;
        b_pending = bvalid && !bready;
        b_pending_resp = bresp;
        r_pending = rvalid && !rready;
        r_pending_resp = rresp;
        r_pending_data = rdata;
      end
    end
  end

endmodule
