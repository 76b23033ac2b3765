// Register port unit testbench

`timescale 1ps / 1ps

module tb_vfe_reg_port;
  import vfe_pkg::*;

  localparam time REG_HALF = 2500;
  localparam time CLK_HALF = 444;
  localparam time HOST_DELAY = 1000;
  localparam int SETTLE_REG_CYCLES = 12;
  localparam int TIMEOUT_REG_CYCLES = 400;
  localparam int ACK_HOLD_REG_CYCLES = 10;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] CONFIG = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [7:0] FRAME_ROWS = 8'h18;
  localparam logic [7:0] CORNER_THRESHOLD = 8'h1C;
  localparam logic [7:0] MATCH_REFS = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h5646_0000 | (32'(TILE_HAMMING_UNITS) << 8);

  typedef struct {
    time when;
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
  } access_record_t;

  // Ports
  logic reg_clk = 1'b0;
  logic clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Core side
  logic core_rst_n;
  logic access_valid;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [1:0] cfg_config;
  logic [12:0] cfg_frame_cols;
  logic [11:0] cfg_frame_rows;
  logic [7:0] cfg_corner_threshold;
  logic [11:0] cfg_score_threshold;
  logic [11:0] cfg_match_refs;
  logic cmd_start;
  logic cmd_abort;
  logic busy;
  logic run_done;
  logic irq;
  logic list_write;
  logic [23:0] list_entry;
  logic list_clear;
  logic [10:0] list_count;

  // Bench state
  int errors = 0;
  int checks = 0;
  int started_runs = 0;
  int run_length = 20;
  int run_left = 0;
  logic logging = 1'b0;
  access_record_t executed[$];
  time core_release_time = 0;
  logic core_rst_n_previous = 1'b0;
  logic [2:0] port_reset_history = 'x;
  logic [2:0] core_reset_history = 'x;
  logic [2:0] irq_lag = 'x;
  int core_phase_hits[6];
  int port_phase_hits[4];
  logic core_rst_n_edge = 1'b0;
  logic port_rst_n_edge = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  int next_request_hits[4];
  int both_reset_hits[3];

  vfe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  vfe_reg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .core_irq(irq)
  );

  vfe_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .cfg_config(cfg_config),
    .cfg_frame_cols(cfg_frame_cols),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_corner_threshold(cfg_corner_threshold),
    .cfg_score_threshold(cfg_score_threshold),
    .cfg_match_refs(cfg_match_refs),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .busy(busy),
    .run_done(run_done),
    .irq(irq),
    .list_write(list_write),
    .list_entry(list_entry),
    .list_clear(list_clear),
    .list_count(list_count)
  );

  // Clocks with a seed-dependent phase between them
  initial begin
    #($urandom_range(0, 4999));
    forever #(REG_HALF) reg_clk = !reg_clk;
  end

  // Let a run slow the core clock to probe the crossing's margins
  initial begin
    time clk_half;
    clk_half = CLK_HALF;
    if ($value$plusargs("clk_half_ps=%d", clk_half)) begin
      $display("port: clk half period %0t ps", clk_half);
    end
    #($urandom_range(0, 887));
    forever #(clk_half) clk = !clk;
  end

  // Stand in for the run control
  always @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      run_done <= 1'b0;
      run_left <= 0;
    end else begin
      run_done <= 1'b0;
      if (cmd_start && !busy) begin
        busy <= 1'b1;
        run_left <= run_length;
        started_runs <= started_runs + 1;
      end else if (busy && (cmd_abort || run_left == 0)) begin
        busy <= 1'b0;
        run_done <= 1'b1;
      end else if (busy) begin
        run_left <= run_left - 1;
      end
    end
  end

  task automatic check(input logic condition, input string name);
    checks++;
    if (!condition) begin
      errors++;
      $error("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected, input string name);
    checks++;
    if (got !== expected) begin
      errors++;
      $error("FAIL %s: got 0x%08h, expected 0x%08h at %0t", name, got, expected, $time);
    end
  endtask

  // Log every executed access once the core reset has taken hold
  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      logging <= 1'b1;
    end
    if (logging && access_valid === 1'b1) begin
      executed.push_back('{$time, access_write, access_addr, access_wdata});
    end
    if (logging) begin
      check(!(access_valid === 1'b1 && core_rst_n !== 1'b1), "access_valid never in core reset");
    end
    if (core_rst_n === 1'b1 && core_rst_n_previous !== 1'b1) begin
      core_release_time = $time;
    end
    core_rst_n_previous <= core_rst_n;
  end

  // Record the bridge phase that each reset meets
  always @(posedge clk) begin
    if (logging && core_rst_n_edge && !core_rst_n) begin
      if (u_bridge.access_reading) core_phase_hits[3]++;
      else if (u_bridge.access_issue) core_phase_hits[2]++;
      else if (u_bridge.core_ack && u_bridge.request_seen) core_phase_hits[4]++;
      else if (u_bridge.core_ack) core_phase_hits[5]++;
      else if (u_bridge.request_seen) core_phase_hits[1]++;
      else core_phase_hits[0]++;
    end
    core_rst_n_edge <= core_rst_n;
  end

  always @(posedge reg_clk) begin
    if (logging && port_rst_n_edge && !u_bridge.port_rst_n) begin
      if (u_bridge.request && u_bridge.ack_seen) port_phase_hits[2]++;
      else if (u_bridge.request) port_phase_hits[1]++;
      else if (u_bridge.ack_seen) port_phase_hits[3]++;
      else port_phase_hits[0]++;
    end
    port_rst_n_edge <= u_bridge.port_rst_n;
  end

  // Keep reg_ack low and reg_irq in line with each reset
  always @(posedge reg_clk) begin
    if (logging && test_mode == 1'b0) begin
      check(!(port_reset_history == 3'b000 && reg_ack !== 1'b0), "reg_ack low in port reset");
      check(!(core_reset_history == 3'b000 && reg_ack !== 1'b0), "reg_ack low in core reset");
      check(!(port_reset_history == 3'b000 && reg_irq !== 1'b0), "reg_irq low in port reset");
      if (port_reset_history == 3'b111 && irq_lag === {3{irq}}) begin
        check(reg_irq === irq, "reg_irq follows the core");
      end
    end
    port_reset_history <= {port_reset_history[1:0], reg_rst_n};
    core_reset_history <= {core_reset_history[1:0], core_rst_n};
    irq_lag <= {irq_lag[1:0], irq};
  end

  // Check that reg_ack answers a held request and keeps its read data
  always @(posedge reg_clk) begin
    if (logging && test_mode == 1'b0 && port_reset_history == 3'b111) begin
      check(!(reg_ack === 1'b1 && ack_before !== 1'b1 && req_before !== 1'b1), "reg_ack rises only for a raised request");
      check(!(reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== rdata_before), "reg_rdata holds while reg_ack is high");
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
    rdata_before <= reg_rdata;
  end

  // Host side of the handshake
  task automatic host_access(input logic write, input logic [7:0] addr, input logic [31:0] data, input int hold_cycles, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_REG_CYCLES);
    check(waited < TIMEOUT_REG_CYCLES, $sformatf("ack for 0x%02h arrives", addr));
    rdata = reg_rdata;
    repeat (hold_cycles) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TIMEOUT_REG_CYCLES);
    check(waited < TIMEOUT_REG_CYCLES, $sformatf("ack for 0x%02h falls", addr));
  endtask

  task automatic host_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    host_access(1'b1, addr, data, 0, rdata);
  endtask

  task automatic host_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    host_access(1'b0, addr, 32'h0, 0, rdata);
    check_value(rdata, expected, name);
  endtask

  task automatic settle;
    repeat (SETTLE_REG_CYCLES) @(posedge reg_clk);
  endtask

  // Check that the accesses since a mark are exactly the listed ones
  task automatic check_executed(input int mark, input logic write, input logic [7:0] addr, input logic [31:0] data, input string name);
    check(executed.size() == mark + 1, $sformatf("%s: executed once (%0d)", name, executed.size() - mark));
    if (executed.size() == mark + 1) begin
      check(executed[mark].write == write && executed[mark].addr == addr && executed[mark].wdata == data, {name, ": executed fields"});
    end
  endtask

  task automatic apply_core_reset(input int cycles);
    @(posedge clk);
    #(100);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(100);
    rst_n = 1'b1;
  endtask

  // Core reset at an offset after the host raises reg_req
  task automatic core_reset_case(input time offset, input int cycles, input logic start_command, input logic [31:0] value);
    logic [31:0] rdata;
    int mark;
    int runs;
    time reset_asserted;
    string name;
    name = $sformatf("core reset %0d clk at %0t ps, %s", cycles, offset, start_command ? "start" : "write");
    mark = executed.size();
    runs = started_runs;
    fork
      begin
        if (start_command) begin
          host_access(1'b1, COMMAND, 32'h1, 0, rdata);
        end else begin
          host_access(1'b1, CORNER_THRESHOLD, value, 0, rdata);
        end
      end
      begin
        @(posedge reg_clk);
        #(HOST_DELAY + offset);
        reset_asserted = $time;
        apply_core_reset(cycles);
      end
    join
    settle;
    if (start_command) begin
      check_executed(mark, 1'b1, COMMAND, 32'h1, name);
      check(started_runs - runs <= 1, {name, ": start runs at most once"});
      if (executed.size() == mark + 1 && executed[mark].when > core_release_time) begin
        check(started_runs - runs == 1, {name, ": start after the reset runs"});
      end
      repeat (run_length * 2) @(posedge clk);
    end else begin
      check_executed(mark, 1'b1, CORNER_THRESHOLD, value, name);
      if (executed.size() == mark + 1) begin
        host_expect(CORNER_THRESHOLD, executed[mark].when > core_release_time ? value : 32'd20, {name, ": value after the reset"});
      end
    end
  endtask

  // Start acknowledged at the core, then a core reset that ends before the host drops reg_req
  task automatic acknowledged_start_case(input int delay_cycles, input int cycles);
    logic [31:0] rdata;
    int mark;
    int runs;
    string name;
    name = $sformatf("acknowledged start, core reset %0d clk from %0d clk after the core acknowledge", cycles, delay_cycles);
    mark = executed.size();
    runs = started_runs;
    fork
      host_access(1'b1, COMMAND, 32'h1, 30, rdata);
      begin
        @(posedge clk iff u_bridge.core_ack === 1'b0);
        @(posedge clk iff u_bridge.core_ack === 1'b1);
        repeat (delay_cycles) @(posedge clk);
        apply_core_reset(cycles);
        check(reg_req === 1'b1, {name, ": reset ends before reg_req falls"});
      end
    join
    settle;
    check_executed(mark, 1'b1, COMMAND, 32'h1, name);
    check(started_runs - runs == 1, {name, ": start runs once"});
    host_expect(STATUS, 32'h0, {name, ": no run after the reset"});
  endtask

  // Port reset at an offset after the host raises reg_req, then a read in the first cycle after it
  task automatic port_reset_case(input time offset, input int cycles, input logic abandoned_write, input logic [31:0] rows);
    logic [31:0] rdata;
    int mark;
    int count;
    string name;
    name = $sformatf("port reset %0d reg_clk at %0t ps after a %s", cycles, offset, abandoned_write ? "write" : "read");
    host_write(FRAME_ROWS, rows);
    host_write(CORNER_THRESHOLD, 32'd20);
    settle;
    mark = executed.size();
    fork
      begin : abandoned_host
        if (abandoned_write) begin
          host_access(1'b1, CORNER_THRESHOLD, 32'd99, 0, rdata);
        end else begin
          host_access(1'b0, ID, 32'h0, 0, rdata);
        end
      end
    join_none
    @(posedge reg_clk);
    #(HOST_DELAY + offset);
    disable abandoned_host;

    // Abandon the access
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    repeat (cycles) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_rst_n = 1'b1;

    // Read in the first cycle after the reset
    reg_write = 1'b0;
    reg_addr = FRAME_ROWS;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < TIMEOUT_REG_CYCLES);
    check(count < TIMEOUT_REG_CYCLES, {name, ": read after the reset is acknowledged"});
    check_value(reg_rdata, rows, {name, ": read after the reset"});
    #(HOST_DELAY);
    reg_req = 1'b0;
    @(posedge reg_clk iff reg_ack === 1'b0);
    settle;

    // The abandoned access ran at most once, the read exactly once
    count = 0;
    for (int k = mark; k < executed.size(); k++) begin
      if (executed[k].addr == FRAME_ROWS && !executed[k].write) begin
        count++;
      end
    end
    check(count == 1, $sformatf("%s: read after the reset executed once (%0d)", name, count));
    check(executed.size() - mark - count <= 1, {name, ": abandoned access executed at most once"});
    if (executed.size() - mark == 2) begin
      check(executed[mark].addr == (abandoned_write ? CORNER_THRESHOLD : ID), {name, ": abandoned access fields"});
      check(executed[mark + 1].addr == FRAME_ROWS, {name, ": order of execution"});
    end
    if (abandoned_write) begin
      host_expect(CORNER_THRESHOLD, executed.size() - mark == 2 ? 32'd99 : 32'd20, {name, ": abandoned write"});
    end
  endtask

  // Write acknowledged, then a core reset that takes reg_ack down. The host ends the write as soon as it
  // sees reg_ack low, keeps reg_req low for low_cycles and raises its next access, which must run once
  // after the reset with its own fields.
  task automatic next_request_case(input int delay_cycles, input int reset_cycles, input int low_cycles, input logic next_write, input logic [31:0] value);
    logic [31:0] rdata;
    logic acknowledged;
    logic reset_seen;
    int mark;
    int waited;
    int phase;
    time reset_asserted;
    time reset_released;
    string name;
    name = $sformatf("%s %0d reg_clk after an acknowledge, core reset %0d clk from %0d clk after it", next_write ? "write" : "read", low_cycles, reset_cycles, delay_cycles);
    mark = executed.size();
    acknowledged = 1'b0;
    fork
      begin
        // Write and its acknowledge
        @(posedge reg_clk);
        #(HOST_DELAY);
        reg_write = 1'b1;
        reg_addr = CORNER_THRESHOLD;
        reg_wdata = value;
        reg_req = 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < TIMEOUT_REG_CYCLES);
        check(waited < TIMEOUT_REG_CYCLES, {name, ": write acknowledged"});
        acknowledged = 1'b1;

        // Hold reg_req until the reset takes reg_ack down, or end the write as usual
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b0 && waited < ACK_HOLD_REG_CYCLES);
        reset_seen = reg_ack === 1'b0;
        #(HOST_DELAY);
        reg_req = 1'b0;
        reg_write = $urandom;
        reg_addr = $urandom;
        reg_wdata = $urandom;

        // Raise the next access once reg_ack is low and reg_req has been low for low_cycles
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while ((reg_ack !== 1'b0 || waited < low_cycles) && waited < TIMEOUT_REG_CYCLES);
        #(HOST_DELAY);
        if (!reset_seen) begin
          phase = 3;
        end else if (rst_n === 1'b0) begin
          phase = 0;
        end else if (u_bridge.core_running !== 1'b1) begin
          phase = 1;
        end else begin
          phase = 2;
        end
        next_request_hits[phase]++;
        reg_write = next_write;
        reg_addr = next_write ? FRAME_ROWS : MATCH_REFS;
        reg_wdata = next_write ? value : $urandom;
        reg_req = 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < TIMEOUT_REG_CYCLES);
        check(waited < TIMEOUT_REG_CYCLES, {name, ": next access acknowledged"});
        rdata = reg_rdata;
        #(HOST_DELAY);
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b0 && waited < TIMEOUT_REG_CYCLES);
        check(waited < TIMEOUT_REG_CYCLES, {name, ": next acknowledge falls"});
      end
      begin
        wait (acknowledged);
        repeat (delay_cycles) @(posedge clk);
        @(posedge clk);
        reset_asserted = $time;
        apply_core_reset(reset_cycles);
        reset_released = $time;
      end
    join
    settle;

    // The write ran once before the reset, the next access once after it
    check(executed.size() == mark + 2, $sformatf("%s: two accesses executed (%0d)", name, executed.size() - mark));
    if (executed.size() == mark + 2) begin
      check(executed[mark].write && executed[mark].addr == CORNER_THRESHOLD && executed[mark].wdata == value, {name, ": write fields"});
      check(executed[mark].when < reset_asserted, {name, ": write before the reset"});
      check(executed[mark + 1].write == next_write && executed[mark + 1].addr == (next_write ? FRAME_ROWS : MATCH_REFS), {name, ": next access fields"});
      check(!next_write || executed[mark + 1].wdata == value, {name, ": next write data"});
      check(executed[mark + 1].when > reset_released, {name, ": next access after the reset"});
    end
    if (!next_write) begin
      check_value(rdata, 32'd2048, {name, ": read data"});
    end
    host_expect(CORNER_THRESHOLD, 32'd20, {name, ": write not repeated after the reset"});
    host_expect(FRAME_ROWS, next_write ? value : 32'd1080, {name, ": next access result"});
  endtask

  // A write meets a core reset and a port reset in some overlap, then a read in the first cycle after the
  // port reset. The write runs at most once, the read exactly once with its own fields.
  task automatic both_resets_case(input time core_offset, input int core_cycles, input time port_offset, input int port_cycles, input logic [31:0] rows, input logic [31:0] value);
    logic [31:0] rdata;
    logic core_done;
    int mark;
    int count;
    int read_index;
    time core_asserted;
    time core_released;
    time port_asserted;
    time port_released;
    string name;
    name = $sformatf("core reset %0d clk at %0t ps, port reset %0d reg_clk at %0t ps", core_cycles, core_offset, port_cycles, port_offset);
    host_write(FRAME_ROWS, rows);
    host_write(CORNER_THRESHOLD, 32'd20);
    settle;
    mark = executed.size();
    core_done = 1'b0;
    fork
      begin : abandoned_write
        host_access(1'b1, CORNER_THRESHOLD, value, 0, rdata);
      end
      begin
        @(posedge reg_clk);
        #(HOST_DELAY + core_offset);
        core_asserted = $time;
        rst_n = 1'b0;
        repeat (core_cycles) @(posedge clk);
        #(100);
        rst_n = 1'b1;
        core_released = $time;
        core_done = 1'b1;
      end
    join_none
    @(posedge reg_clk);
    #(HOST_DELAY + port_offset);
    disable abandoned_write;

    // Abandon the write
    port_asserted = $time;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    repeat (port_cycles) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_rst_n = 1'b1;
    port_released = $time;

    // Read in the first cycle after the port reset
    reg_write = 1'b0;
    reg_addr = FRAME_ROWS;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < TIMEOUT_REG_CYCLES);
    check(count < TIMEOUT_REG_CYCLES, {name, ": read acknowledged"});
    rdata = reg_rdata;
    #(HOST_DELAY);
    reg_req = 1'b0;
    @(posedge reg_clk iff reg_ack === 1'b0);
    wait (core_done);
    settle;
    if (core_asserted < port_released && port_asserted < core_released) begin
      both_reset_hits[core_asserted < port_asserted ? 0 : 1]++;
    end else begin
      both_reset_hits[2]++;
    end

    // The read ran once, last, and returns the value its execution time gives
    count = 0;
    read_index = -1;
    for (int k = mark; k < executed.size(); k++) begin
      if (executed[k].addr == FRAME_ROWS && !executed[k].write) begin
        count++;
        read_index = k;
      end
    end
    check(count == 1, $sformatf("%s: read executed once (%0d)", name, count));
    check(read_index == executed.size() - 1, {name, ": read executed last"});
    check(executed.size() - mark - count <= 1, {name, ": write executed at most once"});
    if (executed.size() - mark == 2) begin
      check(executed[mark].write && executed[mark].addr == CORNER_THRESHOLD && executed[mark].wdata == value, {name, ": write fields"});
    end
    if (read_index >= 0) begin
      check(executed[read_index].when > core_released || executed[read_index].when < core_asserted, {name, ": read outside the core reset"});
      check_value(rdata, executed[read_index].when > core_released ? 32'd1080 : rows, {name, ": read data"});
    end
    host_expect(CORNER_THRESHOLD, executed.size() - mark == 2 && executed[mark].when > core_released ? value : 32'd20, {name, ": write result"});
  endtask

  initial begin
    logic [31:0] rdata;
    int mark;
    int runs;

    // Power up with both resets, the core reset the shorter
    #(1);
    $display("port: power-up from request %b, core_ack %b, access_issue %b", u_bridge.request, u_bridge.core_ack, u_bridge.access_issue);
    repeat (5) @(posedge clk);
    #(100);
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    check(executed.size() == 0, "no access after power-up");
    check(started_runs == 0, "no run after power-up");
    check(reg_ack === 1'b0 && reg_irq === 1'b0, "reg_ack and reg_irq low after power-up");

    // Register values through the port
    $display("port: register access");
    host_expect(ID, ID_VALUE, "ID");
    host_expect(FRAME_ROWS, 32'd1080, "FRAME_ROWS reset value");
    host_expect(CORNER_THRESHOLD, 32'd20, "CORNER_THRESHOLD reset value");
    for (int k = 0; k < 16; k++) begin
      logic [31:0] value;
      value = $urandom_range(1, 4095);
      mark = executed.size();
      host_write(FRAME_ROWS, value);
      check_executed(mark, 1'b1, FRAME_ROWS, value, "write executes once");
      host_expect(FRAME_ROWS, value, "FRAME_ROWS reads back");
    end
    host_write(CONFIG, 32'h1);
    host_expect(CONFIG, 32'h1, "CONFIG reads back");

    // Run, done and the interrupt
    $display("port: run and irq");
    host_write(IRQ_ENABLE, 32'h1);
    runs = started_runs;
    host_write(COMMAND, 32'h1);
    repeat (run_length * 2) @(posedge clk);
    check(started_runs == runs + 1, "start runs once");
    host_expect(STATUS, 32'h2, "STATUS.done after the run");
    repeat (4) @(posedge reg_clk);
    check(reg_irq === 1'b1, "reg_irq with done and enable");
    host_write(STATUS, 32'h2);
    repeat (4) @(posedge reg_clk);
    check(reg_irq === 1'b0, "reg_irq falls after the clear");
    host_write(FRAME_ROWS, 32'h0);
    host_expect(STATUS, 32'h4, "refused write sets STATUS.error");
    host_write(STATUS, 32'h4);
    host_write(IRQ_ENABLE, 32'h0);

    // Core reset in every phase of the handshake
    $display("port: core reset in each phase");
    for (int offset = 0; offset < 60000; offset += 700) begin
      core_reset_case(offset, 4, 1'b0, 32'd30 + offset / 700);
      core_reset_case(offset, 24, 1'b0, 32'd130 + offset / 700);
    end
    host_write(CONFIG, 32'h1);
    for (int offset = 0; offset < 60000; offset += 700) begin
      host_write(CONFIG, 32'h1);
      core_reset_case(offset, 4, 1'b1, 32'h1);
      host_write(CONFIG, 32'h1);
      core_reset_case(offset, 24, 1'b1, 32'h1);
    end

    // Start acknowledged at the core, reset before the host drops reg_req
    $display("port: acknowledged start across a core reset");
    for (int delay = 0; delay < 24; delay += 3) begin
      host_write(CONFIG, 32'h1);
      acknowledged_start_case(delay, 4);
      host_write(CONFIG, 32'h1);
      acknowledged_start_case(delay, 40);
    end

    // Next access raised after an acknowledge that a core reset took down
    $display("port: next access after an acknowledge cut by a core reset");
    foreach (next_request_hits[k]) begin
      next_request_hits[k] = 0;
    end
    for (int reset = 4; reset <= 120; reset += (reset < 24 ? 1 : 8)) begin
      for (int low = 1; low <= 3; low++) begin
        for (int delay = 0; delay < 3; delay++) begin
          next_request_case(delay, reset, low, (reset + low + delay) % 2 == 1, 32'd40 + reset);
        end
      end
    end
    $display("port: next access raised before the reset's end %0d, while it reaches the port %0d, after it %0d, reset not seen %0d", next_request_hits[0], next_request_hits[1], next_request_hits[2], next_request_hits[3]);
    for (int k = 0; k < 3; k++) begin
      check(next_request_hits[k] > 0, $sformatf("next access raised in phase %0d of the reset's end", k));
    end

    // Request that arrives during a core reset
    $display("port: request during a core reset");
    mark = executed.size();
    fork
      apply_core_reset(200);
      begin
        repeat (10) @(posedge clk);
        host_access(1'b0, FRAME_ROWS, 32'h0, 0, rdata);
      end
    join
    check_value(rdata, 32'd1080, "request held through a core reset");
    check_executed(mark, 1'b0, FRAME_ROWS, 32'h0, "request held through a core reset");
    check(executed[mark].when > core_release_time, "held request runs after the reset");

    // Access in the first cycle after a core reset
    $display("port: access right after a core reset");
    host_write(FRAME_ROWS, 32'd555);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge reg_clk);
    rst_n = 1'b1;
    mark = executed.size();
    host_access(1'b0, FRAME_ROWS, 32'h0, 0, rdata);
    check_value(rdata, 32'd1080, "read in the first cycle after a core reset");
    check_executed(mark, 1'b0, FRAME_ROWS, 32'h0, "read in the first cycle after a core reset");

    // Port reset in every phase of the handshake
    $display("port: port reset in each phase");
    for (int offset = 0; offset < 50000; offset += 500) begin
      port_reset_case(offset, 4, offset % 1000 == 0, 32'd1000 + offset / 500);
      port_reset_case(offset, 7, offset % 1000 != 0, 32'd2000 + offset / 500);
    end

    // Both resets around a write
    $display("port: core and port reset together");
    for (int core_offset = 0; core_offset < 40000; core_offset += 2300) begin
      for (int port_offset = 0; port_offset < 40000; port_offset += 3100) begin
        both_resets_case(core_offset, (core_offset / 2300) % 2 == 0 ? 24 : 60, port_offset, (port_offset / 3100) % 2 == 0 ? 4 : 7, 32'd3000 + port_offset / 3100, 32'd60 + core_offset / 2300);
      end
    end
    $display("port: core reset first %0d, port reset first %0d, apart %0d", both_reset_hits[0], both_reset_hits[1], both_reset_hits[2]);
    for (int k = 0; k < 3; k++) begin
      check(both_reset_hits[k] > 0, $sformatf("resets met in order %0d", k));
    end

    // Port reset leaves the core running and reg_irq returns
    $display("port: port reset during a run");
    run_length = 2000;
    host_write(IRQ_ENABLE, 32'h2);
    host_write(FRAME_ROWS, 32'h0);
    host_write(COMMAND, 32'h1);
    repeat (6) @(posedge reg_clk);
    check(reg_irq === 1'b1, "reg_irq with error before the port reset");
    #(HOST_DELAY);
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    check(reg_irq === 1'b0, "reg_irq low in the port reset");
    #(HOST_DELAY);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    check(reg_irq === 1'b1, "reg_irq back within four cycles of the port reset");
    host_expect(STATUS, 32'h5, "run continues through the port reset");
    host_write(COMMAND, 32'h2);
    repeat (8) @(posedge clk);
    host_expect(STATUS, 32'h6, "abort ends the run");
    host_write(STATUS, 32'h6);
    host_write(IRQ_ENABLE, 32'h0);
    run_length = 20;

    // Test mode takes both resets from the pins
    $display("port: test mode");
    test_mode = 1'b1;
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    #(10);
    check(u_bridge.port_rst_n === 1'b0 && u_bridge.port_running === 1'b0 && core_rst_n === 1'b0, "test mode passes the reset pins low");
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    #(10);
    check(u_bridge.port_rst_n === 1'b1 && u_bridge.port_running === 1'b1 && core_rst_n === 1'b1, "test mode passes the reset pins high");
    test_mode = 1'b0;
    repeat (4) @(posedge reg_clk);
    host_expect(ID, ID_VALUE, "access after test mode");

    // Every phase met by each reset
    $display("port: core reset met idle %0d, pending %0d, issue %0d, read %0d, acknowledged %0d, returning %0d", core_phase_hits[0], core_phase_hits[1], core_phase_hits[2], core_phase_hits[3], core_phase_hits[4], core_phase_hits[5]);
    $display("port: port reset met idle %0d, requesting %0d, acknowledged %0d, returning %0d", port_phase_hits[0], port_phase_hits[1], port_phase_hits[2], port_phase_hits[3]);
    for (int k = 0; k < 6; k++) begin
      check(core_phase_hits[k] > 0, $sformatf("core reset met phase %0d", k));
    end
    for (int k = 0; k < 4; k++) begin
      check(port_phase_hits[k] > 0, $sformatf("port reset met phase %0d", k));
    end

    // Finish
    repeat (4) @(posedge reg_clk);
    if (errors == 0) begin
      $display("port: PASS, %0d checks, %0d accesses", checks, executed.size());
    end else begin
      $display("port: FAIL, %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  // Stop a hung bench
  initial begin
    #(400ms);
    $error("FAIL bench timed out");
    $finish;
  end

endmodule
