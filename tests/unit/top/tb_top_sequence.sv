// Top-level run sequence testbench

module tb_top_sequence;
  import vfe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 1024;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_RESULTS = 1 << 12;
  localparam int STEP_WRITE = 1;
  localparam int STEP_READ = 2;
  localparam int STEP_RUN = 3;
  localparam int STEP_ABORT = 4;
  localparam int ABORT_BEFORE_INPUT = 0;
  localparam int ABORT_IN_FRAME = 1;
  localparam int ABORT_WITH_RESULTS_HELD = 2;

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

  logic [63:0] steps [MAX_STEPS];
  logic [65:0] beats [MAX_BEATS];
  logic [64:0] expected [MAX_RESULTS];
  string name;
  int errors;

  // result side: checked beats, or drained ones up to an aborted trailer
  int received;
  bit draining;
  bit hold_results;
  logic [64:0] last_drained;
  int drained;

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

  // Send beats from the given index, up to a limit
  task automatic send(input int first, input int count);
    int waited;
    for (int i = first; i < first + count; i++) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= beats[i][65];
      s_axis_tlast <= beats[i][64];
      s_axis_tdata <= beats[i][63:0];
      @(posedge clk);
      waited = 0;
      while (!s_axis_tready && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 100000) begin
        $error("%s: input beat %0d not taken", name, i - first);
        errors++;
        break;
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  // Take the results and compare them
  always @(posedge clk) begin
    m_axis_tready <= !hold_results;
    if (m_axis_tvalid && m_axis_tready) begin
      if (draining) begin
        last_drained = {m_axis_tlast, m_axis_tdata};
        drained++;
      end else if ($isunknown(expected[received])) begin
        $error("%s: extra result beat %h", name, {m_axis_tlast, m_axis_tdata});
        errors++;
      end else begin
        if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
          $error("%s: result %0d is %h, expected %h", name, received, {m_axis_tlast, m_axis_tdata}, expected[received]);
          errors++;
        end
        received++;
      end
    end
  end

  // Wait for the result counter to reach a value
  task automatic wait_results(input int target);
    int cycles = 0;
    while (received < target && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    if (received < target) begin
      $error("%s: %0d of %0d result beats", name, received, target);
      errors++;
    end
  endtask

  // Abort a corner run at one of three points, then drain its results up to the aborted trailer
  task automatic aborted_run(input int point, input int first, input int count, input logic [7:0] sequence_number);
    logic [31:0] value;
    int cycles;

    draining = 1'b1;
    drained = 0;
    last_drained = '0;
    case (point)
      ABORT_BEFORE_INPUT: begin
        repeat (50) @(posedge clk);
      end
      ABORT_IN_FRAME: begin
        send(first, count / 2);
      end
      ABORT_WITH_RESULTS_HELD: begin
        hold_results = 1'b1;
        send(first, count);
        repeat (200) @(posedge clk);
      end
      default: begin
        $error("%s: unknown abort point %0d", name, point);
        errors++;
      end
    endcase
    access(1'b1, 8'h04, 32'h2, value);
    hold_results = 1'b0;
    cycles = 0;
    while (!last_drained[64] && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    // trailer: aborted flag, corner configuration, the run's sequence number
    if (!last_drained[64] || last_drained[63:60] != 4'hF || last_drained[59:58] != 2'd0 || !last_drained[57]
        || last_drained[47:40] != sequence_number) begin
      $error("%s: aborted corner run at point %0d ends with %h", name, point, last_drained);
      errors++;
    end
    $display("%s: corner run aborted at point %0d, %0d result beats, trailer %h", name, point, drained, last_drained[63:0]);
    draining = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int step_count;
    int beat_next;
    int result_next;
    int code;
    int tries;

    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case");
    end
    for (int i = 0; i < MAX_STEPS; i++) begin
      steps[i] = 'x;
    end
    for (int i = 0; i < MAX_RESULTS; i++) begin
      expected[i] = 'x;
    end
    $readmemh({name, ".steps.hex"}, steps);
    $readmemh({name, ".in.hex"}, beats);
    $readmemh({name, ".out.hex"}, expected);
    step_count = 0;
    while (step_count < MAX_STEPS && !$isunknown(steps[step_count])) begin
      step_count++;
    end
    $display("%s: %0d steps", name, step_count);

    // reset both domains
    repeat (10) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);

    beat_next = 0;
    result_next = 0;
    for (int i = 0; i < step_count; i++) begin
      code = int'(steps[i][63:56]);
      case (code)
        STEP_WRITE: begin
          access(1'b1, steps[i][39:32], steps[i][31:0], value);
        end
        STEP_READ: begin
          // a flag can lag the last result beat by a few cycles
          tries = 0;
          access(1'b0, steps[i][39:32], '0, value);
          while (value !== steps[i][31:0] && tries < 20) begin
            access(1'b0, steps[i][39:32], '0, value);
            tries++;
          end
          if (value !== steps[i][31:0]) begin
            $error("%s: step %0d: register %h reads %h, expected %h", name, i, steps[i][39:32], value, steps[i][31:0]);
            errors++;
          end
        end
        STEP_RUN: begin
          result_next += int'(steps[i][23:0]);
          send(beat_next, int'(steps[i][47:24]));
          beat_next += int'(steps[i][47:24]);
          wait_results(result_next);
          $display("%s: step %0d: run of %0d beats, %0d result beats, last %h", name, i, steps[i][47:24],
                   steps[i][23:0], expected[result_next - 1][63:0]);
        end
        STEP_ABORT: begin
          aborted_run(int'(steps[i][55:48]), beat_next, int'(steps[i][47:24]), steps[i][7:0]);
          beat_next += int'(steps[i][47:24]);
        end
        default: begin
          $error("%s: step %0d has code %0d", name, i, code);
          errors++;
        end
      endcase
    end

    // nothing more may leave
    repeat (200) @(posedge clk);
    if (!$isunknown(expected[received])) begin
      $error("%s: %0d result beats expected but not received", name, result_next - received);
      errors++;
    end
    $display("%s: %0d result beats checked, %0d errors", name, received, errors);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
    $finish;
  end

endmodule
