// Behavioural model of the single-port SRAM macro fakeram7_64x256.
module fakeram7_64x256 (
  output reg [256-1:0] rd_out,
  input      [6-1:0] addr_in,
  input               we_in,
  input      [256-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [256-1:0] mem [0:64-1];

  // Read data is only defined in the cycle after a read, as in the macro's view.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
