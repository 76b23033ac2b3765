// Feature queue macro wrapper

module vfe_sram_128x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic re,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic we,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Clock each port only on an access, so that the macro draws no clock power while idle
  vfe_clock_gate u_read_gate (
    .clk(clk),
    .enable(re),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  vfe_clock_gate u_write_gate (
    .clk(clk),
    .enable(we),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  // Write whole words
  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(re),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(write_clk),
    .wen_in(we),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
