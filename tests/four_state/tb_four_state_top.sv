// Top outputs after reset in four states

`timescale 1ps/1ps

module tb_four_state;
  import vfe_pkg::*;

  localparam int CLK_HALF = 444;
  localparam int REG_CLK_HALF = 2500;
  localparam int REG_CLK_OFFSET = 1370;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h5646, 8'(TILE_HAMMING_UNITS), 8'h00};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic core_checking = 1'b0;
  logic port_checking = 1'b0;
  int violations = 0;
  int accesses = 0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #REG_CLK_OFFSET;
    forever #REG_CLK_HALF reg_clk = ~reg_clk;
  end

  vfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic flag(string what);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("four-state top: %0t ps: %s", $time, what);
    end
  endtask

  // Check each domain on its falling edge, after the rising edge has settled
  always @(negedge clk) begin
    if (core_checking) begin
      if ($isunknown(s_axis_tready)) flag("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) flag("m_axis_tvalid is unknown");
      if ($isunknown(m_axis_tlast)) flag("m_axis_tlast is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) flag("m_axis_tdata is unknown while m_axis_tvalid is high");
    end
  end

  always @(negedge reg_clk) begin
    if (port_checking) begin
      if ($isunknown(reg_ack)) flag("reg_ack is unknown");
      if ($isunknown(reg_irq)) flag("reg_irq is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) flag("reg_rdata is unknown while reg_ack is high");
    end
  end

  // Run one four-phase access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      flag($sformatf("no acknowledge for address 0x%02h within %0d cycles", address, ACK_TIMEOUT));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      flag($sformatf("acknowledge for address 0x%02h stays high", address));
    end
    accesses++;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    $display("four-state top: read 0x%02h gives 0x%08h", address, value);
    if (value !== expected) begin
      flag($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  // Release the core reset after its minimum time
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      flag($sformatf("in the last reset cycle s_axis_tready is %b and m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("four-state top: core reset ends after %0d cycles", RESET_CYCLES);
  end

  // Release the register port reset after its minimum time
  initial begin
    #REG_CLK_OFFSET;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      flag($sformatf("in the last reset cycle reg_ack is %b", reg_ack));
    end
    reg_rst_n = 1'b1;
    port_checking = 1'b1;
    $display("four-state top: register port reset ends after %0d cycles", RESET_CYCLES);
  end

  initial begin
    logic [31:0] unused;

    // See that the run starts from unknown registers
    #1;
    if (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, reg_irq})) begin
      flag("the control outputs are known before the first clock edge");
    end
    $display("four-state top: at start s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b reg_ack %b reg_irq %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, reg_irq);

    // Idle after both resets
    wait (core_checking && port_checking);
    $display("four-state top: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Access the registers
    $display("four-state top: register accesses");
    expect_read(ID, ID_VALUE);
    access(1'b1, IRQ_ENABLE, 32'h3, unused);
    expect_read(IRQ_ENABLE, 32'h3);
    expect_read(STATUS, 32'h0);
    access(1'b1, IRQ_ENABLE, 32'h0, unused);

    // Idle again
    $display("four-state top: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);

    if (violations > 0) begin
      $error("four-state top: FAIL, %0d unknown or wrong outputs", violations);
    end else begin
      $display("four-state top: %0d accesses, all outputs known", accesses);
      $display("PASS four-state top");
    end
    $finish;
  end

endmodule
