// Macro model checks

module tb_macro_models;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wd;
  logic [63:0]  ram_rd;
  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [255:0] wide_wd;
  logic [255:0] wide_rd;
  logic         file_ren;
  logic [6:0]   file_raddr;
  logic [63:0]  file_rdata;
  logic         file_wen;
  logic [6:0]   file_waddr;
  logic [63:0]  file_wdata;
  logic [63:0]  file_wmask;
  int           errors = 0;

  fakeram_256x64 u_ram (
    .clk(clk), .ce_in(ram_ce), .we_in(ram_we), .addr_in(ram_addr), .wd_in(ram_wd), .rd_out(ram_rd)
  );

  fakeram7_256x256 u_wide (
    .clk(clk), .ce_in(wide_ce), .we_in(wide_we), .addr_in(wide_addr), .wd_in(wide_wd), .rd_out(wide_rd)
  );

  fakeregfile_128x64 u_file (
    .rclk(clk), .ren_in(file_ren), .raddr_in(file_raddr), .rdata_out(file_rdata),
    .wclk(clk), .wen_in(file_wen), .waddr_in(file_waddr), .wdata_in(file_wdata), .wmask_in(file_wmask)
  );

  task automatic expect64(string what, logic [63:0] got, logic [63:0] want);
    if (got !== want) begin
      $error("%s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    ram_ce = 0; ram_we = 0; ram_addr = 0; ram_wd = 0;
    wide_ce = 0; wide_we = 0; wide_addr = 0; wide_wd = 0;
    file_ren = 0; file_raddr = 0; file_wen = 0; file_waddr = 0; file_wdata = 0; file_wmask = 0;
    @(negedge clk);

    // write two words, then overwrite one with fewer bits set
    $display("single-port RAMs: write, overwrite, read during write");
    ram_ce = 1; ram_we = 1; ram_addr = 8'd5; ram_wd = 64'hffff_0000_ffff_0000;
    wide_ce = 1; wide_we = 1; wide_addr = 8'd5; wide_wd = {4{64'hffff_0000_ffff_0000}};
    @(negedge clk);
    ram_wd = 64'h0000_1234_0000_5678;
    wide_wd = {4{64'h0000_1234_0000_5678}};
    @(negedge clk);
    expect64("read during write returns the old word", ram_rd, 64'hffff_0000_ffff_0000);
    expect64("wide read during write", wide_rd[255:192], 64'hffff_0000_ffff_0000);
    ram_we = 0;
    wide_we = 0;
    @(negedge clk);
    expect64("overwrite stores the word exactly", ram_rd, 64'h0000_1234_0000_5678);
    expect64("wide overwrite", wide_rd[63:0], 64'h0000_1234_0000_5678);

    // hold the output while ce_in is low
    ram_ce = 0; ram_addr = 8'd6;
    @(negedge clk);
    expect64("output held without ce_in", ram_rd, 64'h0000_1234_0000_5678);

    // masked writes to the register file
    $display("register file: masked write, read during write, hold");
    file_wen = 1; file_waddr = 7'd9; file_wdata = 64'haaaa_aaaa_aaaa_aaaa; file_wmask = '1;
    @(negedge clk);
    file_wdata = 64'h5555_5555_5555_5555; file_wmask = 64'h0000_0000_ffff_ffff;
    file_ren = 1; file_raddr = 7'd9;
    @(negedge clk);
    expect64("register file read during write", file_rdata, 64'haaaa_aaaa_aaaa_aaaa);
    file_wen = 0;
    @(negedge clk);
    expect64("masked write", file_rdata, 64'haaaa_aaaa_5555_5555);
    file_ren = 0; file_raddr = 7'd1;
    @(negedge clk);
    expect64("register file output held without ren_in", file_rdata, 64'haaaa_aaaa_5555_5555);

    if (errors == 0) $display("PASS macro models");
    else $error("FAIL macro models: %0d errors", errors);
    $finish;
  end

endmodule
