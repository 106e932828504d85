// Pre/post-trigger ring of 512 rows of 384 bits in two banks of three macros.
module ring_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [8:0]   write_row,
  input  logic [383:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_row,
  output logic [383:0] read_data        // the cycle after read_enable
);

  localparam int BANKS = 2;
  localparam int SLICES = 3;
  localparam int SLICE_BITS = 128;

  logic [7:0] address;
  logic       read_bank;
  logic [BANKS-1:0][383:0] bank_data;

  // Writes and reads never meet: the ring is read only while it is not armed.
  assign address = write_enable ? write_row[7:0] : read_row[7:0];

  always_ff @(posedge clk) begin
    read_bank <= read_row[8];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic chip_enable;

    assign chip_enable = write_enable ? (write_row[8] == bank[0]) : (read_enable & (read_row[8] == bank[0]));

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      fakeram_256x128 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data[SLICE_BITS*slice +: SLICE_BITS]),
        .rd_out (bank_data[bank][SLICE_BITS*slice +: SLICE_BITS])
      );
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
