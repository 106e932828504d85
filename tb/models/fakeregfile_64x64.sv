// Behavioural model of the 1R1W register file macro fakeregfile_64x64.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // A read of the row being written in the same cycle returns the old contents.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;

endmodule
