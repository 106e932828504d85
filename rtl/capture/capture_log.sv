// Event log of rising source groups with their timestamps.
module capture_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [16:0] rising,           // groups high now and low in the previous event cycle
  input  logic [46:0] timestamp,
  input  logic [16:0] log_mask,
  input  logic        log_clear,
  input  logic        read_start,
  input  logic [7:0]  read_index,       // held by the register block until the read returns
  input  logic        read_upper,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [8:0]  count,
  output logic        full,
  output logic        full_pulse
);

  localparam logic [8:0] LAST_ENTRY = 9'd255;

  logic [16:0] rose;
  logic        write_next;
  logic        write;
  logic [7:0]  write_address;
  logic [63:0] entry;
  logic        read_pending;
  logic        read_issue;
  logic        chip_enable;
  logic [7:0]  address;
  logic [63:0] memory_data;

  // ENTRY
  assign rose = rising & log_mask;
  assign full = count[8];
  assign write_next = (|rose) & ~full & ~log_clear;
  assign full_pulse = write_next & (count == LAST_ENTRY);

  capture_gated_register #(
    .WIDTH    (72),
    .USE_RESET(1'b0)
  ) u_entry (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .load   (write_next),
    .d      ({count[7:0], rose, timestamp}),
    .q      ({write_address, entry})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      count <= '0;
    end else begin
      write <= write_next;
      if (log_clear) begin
        count <= '0;
      end else if (write_next) begin
        count <= count + 9'd1;
      end
    end
  end

  // READ
  // A read takes the macro only in a cycle without an entry write.
  assign read_issue = read_pending & ~write;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_start | (read_pending & write);
      read_valid <= read_issue;
    end
  end

  assign chip_enable = write | read_issue;
  assign address = write ? write_address : read_index;

  log_ram u_log_ram (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write),
    .address     (address),
    .write_data  (entry),
    .read_data   (memory_data)
  );

  assign read_data = read_upper ? memory_data[63:32] : memory_data[31:0];

endmodule
