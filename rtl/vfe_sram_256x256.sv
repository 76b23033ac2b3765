// Line buffer macro wrapper

module vfe_sram_256x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // Clock the macro only on an access, so that it draws no clock power while idle
  vfe_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_mode(test_mode),
    .gated_clk(macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
