// Reset synchronizer with the test-mode bypass to the reset pin.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic synced_n;

  sync_cell u_sync (
    .clk     (clk),
    .async_in(rst_pin_n),
    .sync_out(synced_n)
  );

  // Scan shift and capture need the reset under tester control.
  assign rst_sync_n = scan_mode ? rst_pin_n : synced_n;

endmodule
