// Reset synchronizer

module vfe_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic rst_n_synced;
  logic functional_mode;

  // Bring the pin into the domain
  vfe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .async_in(rst_n_async),
    .sync_out(rst_n_synced)
  );

  // Take the pin directly in test mode so that scan controls the reset.
  // The bypass is built from cells, because synthesis wrote the choice with a third term of the
  // pin and the synchronized reset, which leaves a path from the pin with test_mode low.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n_async),
    .B1(functional_mode),
    .B2(rst_n_synced),
    .Y(rst_n_sync)
  );

endmodule
