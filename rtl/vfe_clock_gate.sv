// Clock gate wrapper

module vfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Hold the gate open in test mode so that scan reaches every register
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
