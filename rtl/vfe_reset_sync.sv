// Reset synchronizer

module vfe_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_synced;

  // Bring the pin into the domain
  vfe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .async_in(rst_n_async),
    .sync_out(rst_n_synced)
  );

  // Take the pin directly in test mode so that scan controls the reset
  assign rst_n_sync = test_mode ? rst_n_async : rst_n_synced;

endmodule
