// Top-level smoke testbench

module tb_top_smoke;
  import vfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WRITES = 256;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_RESULTS = 1 << 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [39:0] writes [MAX_WRITES];
  logic [65:0] beats [MAX_BEATS];
  logic [64:0] expected [MAX_RESULTS];
  int write_count;
  int beat_count;
  int result_count;
  int received;
  int errors;
  int gap_percent;
  int stall_percent;
  string name;
  int seed;
  bit toggle;

  vfe_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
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

  always #0.444ns clk = !clk;
  always #2.5ns reg_clk = !reg_clk;

  // Register port access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    value = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  // Send the beats with random gaps
  task automatic send();
    for (int i = 0; i < beat_count; i++) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= beats[i][65];
      s_axis_tlast <= beats[i][64];
      s_axis_tdata <= beats[i][63:0];
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      s_axis_tvalid <= 1'b0;
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Count the cycles in which an offered beat waits once the stream has begun
  int first_accept = -1;
  int last_accept;
  int cycle_count;
  int waits;

  always @(posedge clk) begin
    cycle_count++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (first_accept < 0) begin
        first_accept = cycle_count;
      end
      last_accept = cycle_count;
    end
    if (s_axis_tvalid && !s_axis_tready && first_accept >= 0) begin
      waits++;
      if (waits <= 8) begin
        $display("%s: beat waits at cycle %0d, %0d cycles after the first", name, cycle_count, cycle_count - first_accept);
      end
    end
  end

  // Take the results with random stalls and compare them
  always @(posedge clk) begin
    if (toggle) begin
      m_axis_tready <= !m_axis_tready;
    end else begin
      m_axis_tready <= $urandom_range(99) >= stall_percent;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= result_count) begin
        $error("%s: extra result beat %h", name, {m_axis_tlast, m_axis_tdata});
        errors++;
      end else if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
        $error("%s: result %0d is %h, expected %h", name, received, {m_axis_tlast, m_axis_tdata}, expected[received]);
        errors++;
      end
      received++;
    end
  end

  initial begin
    logic [31:0] value;
    int cycles;

    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stalls=%d", stall_percent)) begin
      stall_percent = 0;
    end
    toggle = $test$plusargs("toggle");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      writes[i] = 'x;
    end
    for (int i = 0; i < MAX_RESULTS; i++) begin
      expected[i] = 'x;
    end
    $readmemh({name, ".reg.hex"}, writes);
    $readmemh({name, ".in.hex"}, beats);
    $readmemh({name, ".out.hex"}, expected);
    write_count = 0;
    while (write_count < MAX_WRITES && !$isunknown(writes[write_count])) begin
      write_count++;
    end
    result_count = 0;
    while (result_count < MAX_RESULTS && !$isunknown(expected[result_count])) begin
      result_count++;
    end
    beat_count = 0;
    while (beat_count < MAX_BEATS && !$isunknown(beats[beat_count])) begin
      beat_count++;
    end
    $display("%s: %0d writes, %0d beats, %0d result beats, gaps %0d%%, stalls %0d%%, toggling %0d", name, write_count, beat_count, result_count, gap_percent, stall_percent, toggle);

    // reset both domains
    repeat (10) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);

    access(1'b0, 8'h00, '0, value);
    $display("%s: ID %h", name, value);
    if (value !== {16'h5646, 8'(TILE_HAMMING_UNITS), 8'h00}) begin
      $error("%s: ID reads %h", name, value);
      errors++;
    end

    for (int i = 0; i < write_count; i++) begin
      access(1'b1, writes[i][39:32], writes[i][31:0], value);
    end
    access(1'b0, 8'h0C, '0, value);
    if (value[2] !== 1'b0) begin
      $error("%s: a setup write was refused", name);
      errors++;
    end
    access(1'b1, 8'h04, 32'h1, value);
    $display("%s: started at %0t", name, $time);

    send();
    $display("%s: input taken by %0t, %0d beats in %0d cycles, %0d waits", name, $time, beat_count, last_accept - first_accept + 1, waits);

    cycles = 0;
    while (received < result_count && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);
    access(1'b0, 8'h0C, '0, value);
    if (value[1:0] !== 2'b10) begin
      $error("%s: STATUS reads %h after the run", name, value);
      errors++;
    end
    if (received != result_count) begin
      $error("%s: %0d of %0d result beats", name, received, result_count);
      errors++;
    end
    $display("%s: %0d result beats at %0t, %0d errors", name, received, $time, errors);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
    $finish;
  end

endmodule
