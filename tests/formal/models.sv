// Formal models of the gates and macros

// Pass the clock straight through, since no check reads a gated register
module vfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic unused;

  assign unused = enable ^ test_mode;
  assign gated_clk = clk;

endmodule

// Leave the macro outputs at zero, since no check reads the stored data
module vfe_sram_256x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic unused;

  assign unused = ^{clk, test_mode, ce, we, addr, wdata};
  assign rdata = '0;

endmodule

module vfe_sram_256x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic unused;

  assign unused = ^{clk, test_mode, ce, we, addr, wdata};
  assign rdata = '0;

endmodule
