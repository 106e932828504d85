// Behavioural model of the single-port SRAM macro fakeram_256x64.
module fakeram_256x64 (
  output reg [64-1:0] rd_out,
  input      [8-1:0] addr_in,
  input               we_in,
  input      [64-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [64-1:0] mem [0:256-1];

  // Read data is only defined in the cycle after a read, as in the macro's view.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
