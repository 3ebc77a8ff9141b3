// Reset synchronizer
module tsb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic synced;

  tsb_sync2 u_sync (
    .clk(clk),
    .d(rst_n_async),
    .q(synced)
  );

  // Pass the port straight through in test so that scan controls the reset
  assign rst_n_sync = scan_mode ? rst_n_async : synced;

endmodule
