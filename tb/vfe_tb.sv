// Agena-VFE top-level testbench

`timescale 1ns/1ps

module vfe_tb;

  // case memory sizes
  localparam int IN_DEPTH = 81920;
  localparam int OUT_DEPTH = 16384;
  localparam int JOB_DEPTH = 2048;
  localparam int RX_DEPTH = 16384;
  localparam int JOB_WORDS = 12;
  localparam int SCAN_CHAINS = 30;

  // job header fields
  localparam int IN_FIRST = 0;
  localparam int IN_COUNT = 1;
  localparam int OUT_FIRST = 2;
  localparam int OUT_COUNT = 3;
  localparam int WRITE_FIRST = 4;
  localparam int WRITE_COUNT = 5;
  localparam int EXTRA_FIRST = 6;
  localparam int EXTRA_COUNT = 7;
  localparam int CONFIGURATION = 8;
  localparam int LISTED = 9;
  localparam int RECORDS = 10;
  localparam int SEQUENCE = 11;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] CONFIG = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] IRQ_ENABLE = 8'h10;
  localparam logic [7:0] FRAME_COLS = 8'h14;
  localparam logic [7:0] FRAME_ROWS = 8'h18;
  localparam logic [7:0] CORNER_THRESHOLD = 8'h1C;
  localparam logic [7:0] SCORE_THRESHOLD = 8'h20;
  localparam logic [7:0] MATCH_REFS = 8'h24;
  localparam logic [7:0] LIST_ENTRY = 8'h28;
  localparam logic [7:0] LIST_CLEAR = 8'h2C;
  localparam logic [7:0] LIST_COUNT = 8'h30;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ERROR = 32'h4;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  // result stream ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_MIXED = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clk_period = 0.888;
  real reg_period = 5.0;

  // ports
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  vfe_top dut (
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int unsigned cycle = 0;
  int unsigned cycle_budget = 100000;
  int unsigned cycle_limit = 100000;
  bit started = 1'b0;

  // Draw from a xorshift generator, so that every simulator sees the same sequence
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.888;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Restart the cycle budget for a further part of a run. Each part then keeps the watchdog that it had
  // as a run of its own.
  task automatic renew_watchdog();
    cycle_limit = cycle + cycle_budget;
  endtask

  // watchdog and progress
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles passed", cycle_limit));
    end
    if (cycle % 50000 == 0 && cycle != 0) begin
      note($sformatf("%0d input beats taken, %0d result beats received", in_next, rx_count));
    end
  end

  // case data

  logic [67:0] in_mem [IN_DEPTH];
  logic [67:0] out_mem [OUT_DEPTH];
  logic [63:0] job_mem [JOB_DEPTH];
  int units = 0;
  int job_count = 0;
  int write_base = 0;
  int extra_base = 0;
  int in_total = 0;

  function automatic int job_field(int job, int field);
    return int'(job_mem[2 + JOB_WORDS * job + field]);
  endfunction

  function automatic int job_extra(int job, int index);
    if (index >= job_field(job, EXTRA_COUNT)) begin
      fail($sformatf("job %0d has no extra word %0d", job, index));
    end
    return int'(job_mem[extra_base + 1 + job_field(job, EXTRA_FIRST) + index]);
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", test_name};
    $readmemh({path, ".in.hex"}, in_mem);
    $readmemh({path, ".out.hex"}, out_mem);
    $readmemh({path, ".job.hex"}, job_mem);
    if ($isunknown(job_mem[0]) || $isunknown(job_mem[1])) begin
      fail({"cannot read ", path, ".job.hex"});
    end
    units = int'(job_mem[0]);
    job_count = int'(job_mem[1]);
    write_base = 2 + JOB_WORDS * job_count;
    extra_base = write_base + 1 + int'(job_mem[write_base]);
    in_total = job_field(job_count - 1, IN_FIRST) + job_field(job_count - 1, IN_COUNT);
    note($sformatf("%0d jobs, %0d input beats, %0d result beats expected", job_count, in_total,
                   job_field(job_count - 1, OUT_FIRST) + job_field(job_count - 1, OUT_COUNT)));
  endtask

  // pixel stream source

  int in_next = 0;
  int in_limit = 0;
  int gap_max = 0;
  int gap_left = 0;
  int in_stalled = 0;
  bit in_ready = 1'b0;
  int unsigned accept_cycle [IN_DEPTH];
  real accept_time [IN_DEPTH];

  // Drive and sample every port on the falling edges, half a cycle away from the edges that the
  // block samples, so that no check depends on the order of events within an edge.
  always @(negedge clk) begin
    if (s_axis_tvalid && in_ready) begin
      accept_cycle[in_next] = cycle;
      accept_time[in_next] = $realtime - clk_period / 2.0;
      in_next = in_next + 1;
      in_stalled = 0;
      if (gap_max > 0 && random32() % 32 == 0) begin
        gap_left = 1 + int'(random32() % gap_max);
      end
    end else if (s_axis_tvalid) begin
      in_stalled = in_stalled + 1;
    end

    // offer beats up to in_limit, and hold an offered beat until it is taken
    if (!(s_axis_tvalid && !in_ready)) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        s_axis_tvalid <= 1'b0;
      end else if (in_next < in_limit) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= in_mem[in_next][65];
        s_axis_tlast <= in_mem[in_next][64];
        s_axis_tdata <= in_mem[in_next][63:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    in_ready = s_axis_tready;
  end

  // result stream sink and port checks

  logic [64:0] rx_mem [RX_DEPTH];
  int unsigned rx_cycle [RX_DEPTH];
  real rx_time [RX_DEPTH];
  int rx_count = 0;
  int rx_pos = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int stall_at = -1;
  int burst_left = 0;
  bit burst_level = 1'b1;
  bit seen_valid = 1'b0;
  logic [64:0] seen_beat = '0;
  bit input_idle = 1'b0;
  bit output_idle = 1'b0;
  int core_low = 0;

  function automatic bit next_ready(int count);
    int mode;
    mode = ready_mode;
    if (stall_at >= 0 && count >= stall_at) begin
      return 1'b0;
    end
    if (mode == READY_MIXED) begin
      mode = READY_TOGGLE + int'((cycle / 1500) % 3);
      if ((cycle / 1500) % 4 == 3) begin
        return random32() % 100 < 10;
      end
    end
    case (mode)
      READY_TOGGLE: return !m_axis_tready;
      READY_RANDOM: return random32() % 100 < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_left = 1 + int'(random32() % 64);
          burst_level = random32() % 2 == 0;
        end
        burst_left = burst_left - 1;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Sample the bench's own drive at the rising edge, as the block sees it, for the checks on
  // the falling edge.
  logic core_reset_seen = 1'b1;

  always @(posedge clk) begin
    core_reset_seen = !rst_n;
  end

  always @(negedge clk) begin
    // a core reset takes effect within three cycles
    if (core_reset_seen) begin
      core_low = core_low + 1;
      seen_valid = 1'b0;
    end else begin
      core_low = 0;
    end
    if (core_low >= 3 && (m_axis_tvalid || s_axis_tready)) begin
      fail("m_axis_tvalid or s_axis_tready high during a core reset");
    end
    if (started && core_low == 0 && $isunknown({m_axis_tvalid, s_axis_tready})) begin
      fail("m_axis_tvalid or s_axis_tready unknown after reset");
    end

    if (core_low == 0) begin
      // beat taken at the rising edge just past
      if (seen_valid && m_axis_tready) begin
        if (rx_count >= RX_DEPTH) begin
          fail("more result beats than the bench can hold");
        end
        if ($isunknown(seen_beat)) begin
          fail("unknown bits in a result beat");
        end
        if (seen_beat[64] && seen_beat[63:60] != 4'hF) begin
          fail($sformatf("tlast on beat %h, which is not a trailer", seen_beat[63:0]));
        end
        rx_mem[rx_count] = seen_beat;
        rx_cycle[rx_count] = cycle;
        rx_time[rx_count] = $realtime - clk_period / 2.0;
        rx_count = rx_count + 1;
      end

      // AXI4-Stream: an offered beat holds until it is taken
      if (seen_valid && !m_axis_tready) begin
        assert (m_axis_tvalid && {m_axis_tlast, m_axis_tdata} === seen_beat)
        else fail($sformatf("offered beat %h changed to valid %b beat %h before it was taken",
                            seen_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
      end
      seen_valid = m_axis_tvalid;
      seen_beat = {m_axis_tlast, m_axis_tdata};
    end

    if (output_idle && m_axis_tvalid) begin
      fail("m_axis_tvalid high while no run has output");
    end
    if (input_idle && s_axis_tready) begin
      fail("s_axis_tready high while no run is active");
    end
    m_axis_tready <= next_ready(rx_count);
  end

  // register port resets and the interrupt after them
  int reg_low = 0;
  int reg_since = 0;
  int core_low_reg = 0;
  int irq_after_reset = -1;
  int request_low = 0;
  logic reg_ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic reg_reset_seen = 1'b1;
  logic request_seen = 1'b0;
  logic core_reset_at_reg = 1'b1;

  always @(posedge reg_clk) begin
    reg_reset_seen = !reg_rst_n;
    request_seen = reg_req;
    core_reset_at_reg = !rst_n;
  end

  always @(negedge reg_clk) begin
    if (reg_reset_seen) begin
      reg_low = reg_low + 1;
      reg_since = 0;
    end else begin
      reg_since = reg_low > 0 ? 1 : (reg_since > 0 ? reg_since + 1 : 0);
      reg_low = 0;
    end
    if (reg_low >= 3 && (reg_ack || reg_irq)) begin
      fail("reg_ack or reg_irq high during a register port reset");
    end
    if (reg_since == 4 && irq_after_reset >= 0 && reg_irq !== irq_after_reset[0]) begin
      fail($sformatf("reg_irq is %b four cycles after a register port reset, expected %0d", reg_irq,
                     irq_after_reset));
    end

    // Give the core reset six cycles to reach the port, then the acknowledge must be low
    core_low_reg = core_reset_at_reg ? core_low_reg + 1 : 0;
    if (reg_ack && core_low_reg >= 6) begin
      fail("reg_ack high during a core reset");
    end
    if (started && reg_low == 0 && $isunknown({reg_ack, reg_irq})) begin
      fail("reg_ack or reg_irq unknown after reset");
    end

    // an acknowledge answers a request, and read data holds while it is high
    request_low = request_seen ? 0 : request_low + 1;
    if (reg_low == 0 && reg_ack && !reg_ack_before && request_low > 0) begin
      fail("reg_ack rose with no request");
    end
    if (reg_low == 0 && reg_ack && reg_ack_before && !reg_write && reg_rdata !== rdata_before) begin
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end
    reg_ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // register port host

  int unsigned ack_cycle = 0;

  task automatic wait_ack(logic level, int patience = 1000);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > patience) begin
        fail($sformatf("reg_ack not %b after %0d reg_clk cycles (address %h)", level, patience, reg_addr));
      end
    end while (reg_ack !== level);
  endtask

  // Four-phase access. With now set, the request rises in the current cycle, not at the next edge.
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                            input bit now = 1'b0);
    if (!now) begin
      @(negedge reg_clk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : 32'h0;
    wait_ack(1'b1);
    ack_cycle = cycle;
    rdata = reg_rdata;
    if (!write && $isunknown(rdata)) begin
      fail($sformatf("unknown read data from address %h", address));
    end
    reg_req <= 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic reg_set(logic [7:0] address, logic [31:0] data, input bit now = 1'b0);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored, now);
  endtask

  task automatic reg_get(logic [7:0] address, output logic [31:0] data, input bit now = 1'b0);
    reg_access(1'b0, address, 32'h0, data, now);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            input bit now = 1'b0);
    logic [31:0] value;
    reg_get(address, value, now);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic wait_irq(logic level);
    int waited;
    waited = 0;
    while (reg_irq !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 12) begin
        fail($sformatf("reg_irq not %b within 12 reg_clk cycles", level));
      end
    end
  endtask

  // Refused writes keep the value and set STATUS.error, which is then cleared
  task automatic expect_write(logic [7:0] address, logic [31:0] data, bit accepted, logic [31:0] reads,
                              logic [31:0] mask = 32'hFFFF_FFFF);
    reg_set(address, data);
    reg_expect(address, reads, mask);
    reg_expect(STATUS, accepted ? 32'h0 : ERROR, ERROR);
    if (!accepted) begin
      reg_set(STATUS, ERROR);
      reg_expect(STATUS, 32'h0, ERROR);
    end
  endtask

  // resets

  task automatic core_reset(int clk_cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (clk_cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic reg_reset(int reg_cycles);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (reg_cycles) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    started = 1'b1;
    input_idle = 1'b1;
    output_idle = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_expect(ID, {16'h5646, units[7:0], 8'h00});
    reg_expect(STATUS, 32'h0);
  endtask

  // runs

  task automatic configure(int job);
    logic [63:0] word;
    int first;
    first = write_base + 1 + job_field(job, WRITE_FIRST);
    for (int k = 0; k < job_field(job, WRITE_COUNT); k++) begin
      word = job_mem[first + k];
      reg_set(word[39:32], word[31:0]);
    end
    reg_expect(STATUS, 32'h0, ERROR | BUSY);
    if (job_field(job, CONFIGURATION) == 1) begin
      reg_expect(LIST_COUNT, job_field(job, LISTED));
    end
    note($sformatf("job %0d configured with %0d writes", job, job_field(job, WRITE_COUNT)));
  endtask

  // Let the job's beats flow, up to its last one, and start
  task automatic start_run(int job, input bit now = 1'b0);
    open_input(job);
    input_idle = 1'b0;
    output_idle = 1'b0;
    reg_set(COMMAND, START, now);
  endtask

  // Note where the input and the result stream stood once the abort was acknowledged
  int abort_beats = 0;
  int abort_rx = 0;

  task automatic abort_run();
    reg_set(COMMAND, ABORT);
    abort_beats = in_next;
    abort_rx = rx_count;
  endtask

  // Poll until the run has ended, then the input must stay closed
  task automatic wait_not_busy();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_get(STATUS, value);
      polls++;
      if (polls > 400) begin
        fail("STATUS.busy still set after 400 polls");
      end
    end while (value[0]);
    input_idle = 1'b1;
  endtask

  task automatic wait_rx(int count, int patience = 20000);
    int last_rx;
    int last_in;
    int idle;
    last_rx = rx_count;
    last_in = in_next;
    idle = 0;
    while (rx_count < count) begin
      @(negedge clk);
      if (rx_count != last_rx || in_next != last_in) begin
        last_rx = rx_count;
        last_in = in_next;
        idle = 0;
      end else if (++idle > patience) begin
        fail($sformatf("no progress for %0d cycles: %0d result beats of %0d, %0d input beats taken",
                       patience, rx_count, count, in_next));
      end
    end
  endtask

  function automatic string describe(logic [64:0] beat);
    logic [63:0] word;
    word = beat[63:0];
    if (beat[64]) begin
      return $sformatf("trailer config %0d aborted %0d short %0d length %0d sequence %0d records %0d dropped %0d",
                       word[59:58], word[57], word[56], word[55], word[47:40], word[39:20], word[19:0]);
    end
    case (word[63:60])
      4'h1: return $sformatf("corner row %0d col %0d score %0d", word[59:48], word[47:36], word[11:0]);
      4'h2: return $sformatf("descriptor header row %0d col %0d edge %0d (or data)", word[59:48], word[47:36],
                             word[0]);
      4'h4: return $sformatf("match query %0d best %0d at %0d second %0d at %0d (or data)", word[59:54],
                             word[53:45], word[44:34], word[33:25], word[24:14]);
      default: return "descriptor data";
    endcase
  endfunction

  function automatic int record_size(logic [67:0] beat);
    return (!beat[64] && beat[63:60] == 4'h2 && !beat[0]) ? 5 : 1;
  endfunction

  function automatic int record_number(int first, int index);
    int number;
    int k;
    number = 0;
    k = first;
    while (k + record_size(out_mem[k]) <= index) begin
      k += record_size(out_mem[k]);
      number++;
    end
    return number;
  endfunction

  function automatic void mismatch(int job, int index, logic [64:0] got);
    int first;
    first = job_field(job, OUT_FIRST);
    fail($sformatf("job %0d result beat %0d (record %0d): expected %h (%s), got %h (%s)", job, index - first,
                   record_number(first, index), out_mem[index][64:0], describe(out_mem[index][64:0]), got,
                   describe(got)));
  endfunction

  // Compare the job's whole expected stream, beat by beat
  task automatic consume_exact(int job);
    int first;
    int count;
    first = job_field(job, OUT_FIRST);
    count = job_field(job, OUT_COUNT);
    for (int k = first; k < first + count; k++) begin
      wait_rx(rx_pos + 1);
      if (rx_mem[rx_pos] !== out_mem[k][64:0]) begin
        mismatch(job, k, rx_mem[rx_pos]);
      end
      rx_pos++;
    end
    note($sformatf("job %0d: %0d result beats match", job, count));
  endtask

  // Length error of the frame or batch that the abort cut, from its first beat to the last one taken. A
  // faulty beat among the last few taken may fall on either side of the abort, so either answer is then
  // accepted (-1).
  function automatic int cut_length_error(int job, int taken);
    int first;
    int period;
    bit early;
    bit late;
    first = -1;
    for (int k = job_field(job, IN_FIRST); k < taken; k++) begin
      if (in_mem[k][65]) begin
        first = k;
      end
    end
    if (first < 0) begin
      return 0;
    end
    period = job_field(job, CONFIGURATION) == 2 ? 4 : 512;
    early = 1'b0;
    late = 1'b0;
    for (int k = first; k < taken; k++) begin
      if (in_mem[k][64] != ((k - first) % period == period - 1)) begin
        if (k < taken - 16) begin
          early = 1'b1;
        end else begin
          late = 1'b1;
        end
      end
    end
    return early ? 1 : (late ? -1 : 0);
  endfunction

  // The aborted trailer has no short flag and no dropped count. Check the unnamed bits too.
  function automatic void check_aborted_trailer(logic [64:0] got, int configuration, int number, int records,
                                                int length_error);
    if (!got[64] || got[63:60] != 4'hF || got[59:58] != configuration || !got[57] || got[56] ||
        (length_error >= 0 && got[55] != length_error[0]) || got[54:48] != 0 || got[47:40] != number ||
        got[39:20] != records || got[19:0] != 0) begin
      fail($sformatf("expected an aborted trailer of config %0d, sequence %0d, %0d records, length error %0d, no short flag and no dropped count, got %h (%s)",
                     configuration, number, records, length_error, got, describe(got)));
    end
  endfunction

  // Whole records of the expected stream, then a trailer with the aborted flag. Only the output stage's
  // three beats may still leave after the abort, with the rest of a descriptor record whose header is among
  // them, so at most 7 beats and 3 new records follow the acknowledge.
  task automatic consume_aborted(int job, output int records);
    int k;
    int last;
    int after;
    int started_after;
    int length_error;
    logic [64:0] got;
    k = job_field(job, OUT_FIRST);
    last = k + job_field(job, OUT_COUNT) - 1;
    records = 0;
    started_after = 0;
    forever begin
      wait_rx(rx_pos + 1);
      got = rx_mem[rx_pos];
      if (got[64]) begin
        break;
      end
      if (k >= last) begin
        fail($sformatf("job %0d: more records than the run has before its aborted trailer", job));
      end
      if (rx_pos >= abort_rx) begin
        started_after++;
      end
      for (int beat = 0; beat < record_size(out_mem[k]); beat++) begin
        wait_rx(rx_pos + 1);
        if (rx_mem[rx_pos] !== out_mem[k + beat][64:0]) begin
          mismatch(job, k + beat, rx_mem[rx_pos]);
        end
        rx_pos++;
      end
      k += record_size(out_mem[k]);
      records++;
    end

    after = rx_pos - abort_rx;
    if (after > 7 || started_after > 3) begin
      fail($sformatf("job %0d: %0d beats and %0d records left after the abort was acknowledged, against 7 and 3", job,
                     after, started_after));
    end
    length_error = cut_length_error(job, abort_beats);
    check_aborted_trailer(got, job_field(job, CONFIGURATION), job_field(job, SEQUENCE), records, length_error);
    rx_pos++;
    note($sformatf("job %0d: aborted after %0d input beats and %0d of %0d records, %0d beats after the abort, trailer %h",
                   job, abort_beats - job_field(job, IN_FIRST), records, job_field(job, RECORDS), after, got[63:0]));
  endtask

  // A core reset may cut the stream anywhere, so what came must be a prefix without the trailer.
  task automatic consume_cut(int job);
    int first;
    int count;
    first = job_field(job, OUT_FIRST);
    count = rx_count - rx_pos;
    if (count >= job_field(job, OUT_COUNT)) begin
      fail($sformatf("job %0d: %0d result beats arrived before the core reset, the trailer among them", job, count));
    end
    for (int k = 0; k < count; k++) begin
      if (rx_mem[rx_pos] !== out_mem[first + k][64:0]) begin
        mismatch(job, first + k, rx_mem[rx_pos]);
      end
      rx_pos++;
    end
    note($sformatf("job %0d: %0d result beats before the core reset match", job, count));
  endtask

  task automatic expect_quiet(int cycles);
    repeat (cycles) @(negedge clk);
    if (rx_count != rx_pos) begin
      fail($sformatf("unexpected result beat %h (%s)", rx_mem[rx_pos], describe(rx_mem[rx_pos])));
    end
  endtask

  // The run has ended once its last trailer has left
  task automatic finish_run(int job, logic [31:0] status = DONE, input bit clear = 1'b1);
    reg_expect(STATUS, status);
    input_idle = 1'b1;
    if (clear) begin
      reg_set(STATUS, status & (DONE | ERROR));
      reg_expect(STATUS, 32'h0);
    end
    expect_quiet(1);
  endtask

  task automatic open_input(int job);
    in_limit = job_field(job, IN_FIRST) + job_field(job, IN_COUNT);
  endtask

  task automatic run_job(int job);
    configure(job);
    start_run(job);
    consume_exact(job);
    finish_run(job);
  endtask

  function automatic real pixels_per_cycle(int first, int count);
    return 8.0 * count / real'(accept_cycle[first + count - 1] - accept_cycle[first] + 1);
  endfunction

  // tests

  task automatic test_corner_stream();
    real rate;
    run_job(0);
    rate = pixels_per_cycle(job_field(0, IN_FIRST), job_field(0, IN_COUNT));
    $display("FIGURE corner_pixels_per_cycle %0.4f", rate);
  endtask

  // Time one batch from its last input beat to its first match record
  task automatic match_batch(int job, output int unsigned cycles, output real from_ns, output real to_ns);
    int last;
    int first_rx;
    last = job_field(job, IN_FIRST) + job_field(job, IN_COUNT) - 1;
    first_rx = rx_pos;
    run_job(job);
    cycles = rx_cycle[first_rx] - accept_cycle[last];
    from_ns = accept_time[last];
    to_ns = rx_time[first_rx];
    note($sformatf("job %0d: %0d references, %0d cycles from the last reference beat to the first match", job,
                   job_extra(job, 0), cycles));
  endtask

  task automatic test_match_peak();
    int unsigned full_cycles;
    int unsigned part_cycles;
    real busy_start;
    real busy_end;
    real ignored_start;
    real ignored_end;
    real rate;
    match_batch(0, full_cycles, busy_start, busy_end);
    match_batch(1, part_cycles, ignored_start, ignored_end);

    // the difference of two batches removes the fixed latency
    rate = real'(job_extra(0, 0) - job_extra(1, 0)) / real'(full_cycles - part_cycles);
    $display("FIGURE match_references_per_cycle %0.4f", rate);
    $display("FIGURE match_busy_start_ns %0.3f", busy_start);
    $display("FIGURE match_busy_end_ns %0.3f", busy_end);

    // batches of two references whose distances fill whole 64-bit blocks
    for (int job = 2; job < job_count; job++) begin
      run_job(job);
    end
  endtask

  task automatic test_descriptor();
    configure(0);

    // a 129th entry in the full region is refused
    reg_set(LIST_ENTRY, job_extra(0, 0));
    reg_expect(STATUS, ERROR);
    reg_expect(LIST_COUNT, job_field(0, LISTED));
    reg_set(STATUS, ERROR);
    reg_expect(STATUS, 32'h0);

    start_run(0);
    consume_exact(0);
    finish_run(0);

    // the lists stay for the next run, and a corner run empties them
    run_job(1);
    run_job(2);
    reg_expect(LIST_COUNT, 0);

    // a short frame, then a whole one with the same lists
    run_job(3);

    // every column near the stripe edges, in a whole, a narrow and a cut frame
    renew_watchdog();
    stripe_edge_jobs(4);
  endtask

  task automatic test_dense_rows();
    real rate;
    run_job(0);
    rate = pixels_per_cycle(job_field(0, IN_FIRST), job_field(0, IN_COUNT));
    $display("FIGURE dense_pixels_per_cycle %0.4f", rate);
    if (rate < 8.0) begin
      fail($sformatf("the input ran at %0.4f pixels per cycle with 48 features in every region row", rate));
    end
    run_job(1);
    note($sformatf("frame with rows over the cap ran at %0.4f pixels per cycle",
                   pixels_per_cycle(job_field(1, IN_FIRST), job_field(1, IN_COUNT))));

    // a frame whose dropped count passes 8192
    run_job(2);
    note($sformatf("trailer of the crowded frame: %s", describe(rx_mem[rx_pos - 1])));
  endtask

  task automatic test_stripe_edges();
    run_job(0);
  endtask

  task automatic test_result_backpressure();
    ready_mode = READY_MIXED;
    run_job(0);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    run_job(1);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    run_job(2);

    // Hold the last three beats of a descriptor run, so that its trailer waits outside the output stage,
    // and start the next run. Its first record is then ready when the stream moves again.
    ready_mode = READY_HIGH;
    configure(3);
    stall_at = rx_pos + job_field(3, OUT_COUNT) - 4;
    start_run(3);
    wait_not_busy();
    configure(4);
    start_run(4);
    while (in_next < job_field(4, IN_FIRST) + job_extra(4, 0)) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    if (rx_count != stall_at) begin
      fail($sformatf("%0d result beats taken while the stream was held after %0d", rx_count, stall_at));
    end
    stall_at = -1;
    consume_exact(3);
    consume_exact(4);
    finish_run(4);
  endtask

  task automatic test_input_gaps();
    int first;
    int rx_first;
    int required;
    gap_max = 40;
    first = job_field(0, IN_FIRST);
    configure(0);
    start_run(0);

    // Hold the input after whole rows, and once after a row's first beat. Features whose neighbourhood has been
    // scored must leave without more beats.
    rx_first = rx_pos;
    for (int k = 0; k < job_field(0, EXTRA_COUNT) / 2; k++) begin
      in_limit = first + job_extra(0, 2 * k);
      required = job_extra(0, 2 * k + 1);
      while (in_next < in_limit) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);
      repeat (2000) begin
        if (rx_count - rx_first >= required) begin
          break;
        end
        @(negedge clk);
      end
      if (rx_count - rx_first < required) begin
        fail($sformatf("input held after %0d beats: %0d result beats of %0d that need no more input", in_limit - first,
                       rx_count - rx_first, required));
      end
      note($sformatf("input held after %0d beats: %0d of the %0d records that need no more input have left",
                     in_limit - first, rx_count - rx_first, required));
    end
    open_input(0);
    consume_exact(0);
    finish_run(0);
    run_job(1);
    run_job(2);
  endtask

  task automatic stripe_edge_jobs(int first);

    // serve every column within seven of an interior stripe edge, and flag the frame edges
    run_job(first);

    // run a narrow frame with input gaps and a slow result stream
    gap_max = 24;
    ready_mode = READY_RANDOM;
    ready_percent = 35;
    run_job(first + 1);

    // Offer the beat with tuser at once after the cut frame's last row, so that it waits at the port
    // through that row's 14 steps.
    gap_max = 0;
    ready_mode = READY_BURSTS;
    run_job(first + 2);
    ready_mode = READY_HIGH;
  endtask

  // Wait for the handshake of a beat of the job, then some cycles more
  task automatic wait_beat(int job, int beat, int cycles);
    while (in_next <= job_field(job, IN_FIRST) + beat) begin
      @(negedge clk);
    end
    repeat (cycles) @(negedge clk);
  endtask

  // Every one of the 14 steps after the row holds its tiles for eight comparison cycles, so the steps
  // last at least 112 cycles from the handshake of beat 511.
  localparam int EDGE_STEP_CYCLES = 14 * 8;

  // The cut must come within those cycles. The records that left before it must include every record due
  // before the row and lack one due in the steps after it.
  function automatic void check_cut_row(int job, int records, int unsigned at, string cause);
    int unsigned delay;
    delay = at - accept_cycle[job_field(job, IN_FIRST) + job_extra(job, 0)];
    if (delay >= EDGE_STEP_CYCLES) begin
      fail($sformatf("job %0d: the %s came %0d cycles after beat %0d, past the steps after it", job, cause, delay,
                     job_extra(job, 0)));
    end
    if (records < job_extra(job, 1) || records >= job_extra(job, 2)) begin
      fail($sformatf("job %0d: %0d records left before the %s, expected %0d to %0d for a cut after beat %0d",
                     job, records, cause, job_extra(job, 1), job_extra(job, 2) - 1, job_extra(job, 0)));
    end
    note($sformatf("job %0d: %s %0d cycles after beat %0d and %0d records (%0d due before the row, %0d up to its end)",
                   job, cause, delay, job_extra(job, 0), records, job_extra(job, 1), job_extra(job, 2)));
  endfunction

  task automatic edge_reset_jobs(int first);
    int records;
    int count;
    int out_first;
    int aborted;
    int reset;
    int unsigned acknowledged;
    int unsigned reset_cycle;

    // abort a few cycles after beat 511 of the row, while the steps after it compare edge entries
    aborted = first;
    configure(aborted);
    start_run(aborted);
    wait_beat(aborted, job_extra(aborted, 0), 3);
    abort_run();
    acknowledged = ack_cycle;
    note($sformatf("abort acknowledged with %0d beats of the frame taken", abort_beats - job_field(aborted, IN_FIRST)));

    // read STATUS in the first cycle that the handshake allows
    reg_expect(STATUS, 32'h0, ERROR, 1'b1);
    wait_not_busy();
    consume_aborted(aborted, records);
    check_cut_row(aborted, records, acknowledged, "abort");

    // serve the same lists in a new run, from its own first frame
    run_job(aborted + 1);

    // Reset the core once the first steps after the row have begun their comparisons
    reset = first + 2;
    configure(reset);
    start_run(reset);
    wait_beat(reset, job_extra(reset, 0), 20);
    reset_cycle = cycle;
    core_reset(6);
    input_idle = 1'b1;
    output_idle = 1'b1;
    out_first = job_field(reset, OUT_FIRST);
    count = rx_count - rx_pos;
    records = count > 0 ? record_number(out_first, out_first + count - 1) + 1 : 0;
    consume_cut(reset);
    check_cut_row(reset, records, reset_cycle + 4, "core reset");

    // configure a new run, whose first write (CONFIG) rises in the first reg_clk cycle after the reset
    output_idle = 1'b0;
    run_job(reset + 1);
  endtask

  task automatic test_empty_frames();
    for (int job = 0; job < job_count; job++) begin
      run_job(job);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] enables;
    int cut;

    // descriptor run: hold the result stream inside a record, then reset the core
    configure(0);
    stall_at = rx_pos + job_extra(0, 0);
    start_run(0);
    wait_rx(stall_at);
    repeat (20) @(negedge clk);
    if (!m_axis_tvalid) begin
      fail("no descriptor beat waiting when the core reset came");
    end
    note($sformatf("core reset with %0d beats of the descriptor stream taken", rx_count - rx_pos));
    @(negedge clk);
    rst_n <= 1'b0;

    // a request during the reset waits for its end
    repeat (2) @(negedge reg_clk);
    input_idle = 1'b1;
    output_idle = 1'b1;
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= FRAME_ROWS;
    reg_wdata <= job_mem[write_base + 1 + job_field(1, WRITE_FIRST)][31:0];
    repeat (10) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        fail("a request was acknowledged during the core reset");
      end
    end
    @(negedge clk);
    rst_n <= 1'b1;
    stall_at = -1;
    consume_cut(0);
    wait_ack(1'b1);
    reg_req <= 1'b0;
    wait_ack(1'b0);
    if (job_mem[write_base + 1 + job_field(1, WRITE_FIRST)][39:32] != FRAME_ROWS) begin
      fail("job 1 must begin with a FRAME_ROWS write");
    end

    // corner run, cut in mid-frame
    reg_expect(FRAME_ROWS, job_mem[write_base + 1 + job_field(1, WRITE_FIRST)][31:0]);
    reg_expect(STATUS, 32'h0);
    for (int k = 1; k < job_field(1, WRITE_COUNT); k++) begin
      value = job_mem[write_base + 1 + job_field(1, WRITE_FIRST) + k][31:0];
      reg_set(job_mem[write_base + 1 + job_field(1, WRITE_FIRST) + k][39:32], value);
    end
    start_run(1);
    cut = job_field(1, IN_FIRST) + job_extra(1, 0);
    while (in_next < cut) begin
      @(negedge clk);
    end
    core_reset(6);
    input_idle = 1'b1;
    output_idle = 1'b1;
    consume_cut(1);

    // Start in the first reg_clk cycle after the reset. The reset value of FRAME_ROWS makes the frame too
    // long for the bench, so abort the run while it discards the rest of the old frame.
    input_idle = 1'b0;
    output_idle = 1'b0;
    reg_set(COMMAND, START);
    reg_expect(STATUS, BUSY);
    abort_run();
    wait_not_busy();
    wait_rx(rx_pos + 1);
    check_aborted_trailer(rx_mem[rx_pos], 0, 0, 0, 0);
    rx_pos++;
    note("run started in the first cycle after the reset ended with an aborted trailer");

    // then a whole run
    configure(2);
    start_run(2);
    consume_exact(2);
    finish_run(2);

    // start acknowledged, then a short core reset before the request falls
    open_input(3);
    @(negedge reg_clk);
    input_idle = 1'b0;
    output_idle = 1'b0;
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= COMMAND;
    reg_wdata <= START;
    wait_ack(1'b1);
    #0.2;
    rst_n = 1'b0;
    #(5.0 * clk_period);
    rst_n = 1'b1;
    if (!reg_req) begin
      fail("the request fell before the core reset ended");
    end
    @(negedge reg_clk);
    reg_req <= 1'b0;
    wait_ack(1'b0);
    repeat (4) @(negedge clk);
    input_idle = 1'b1;
    output_idle = 1'b1;
    reg_expect(STATUS, 32'h0);
    reg_expect(CONFIG, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0);
    reg_expect(FRAME_COLS, 32'd4096);
    reg_expect(FRAME_ROWS, 32'd1080);
    reg_expect(CORNER_THRESHOLD, 32'd20);
    reg_expect(SCORE_THRESHOLD, 32'd1);
    reg_expect(MATCH_REFS, 32'd2048);
    reg_expect(LIST_COUNT, 32'd0);
    repeat (100) @(negedge clk);
    if (rx_count != rx_pos) begin
      fail("result beats after a start that a core reset cancelled");
    end
    output_idle = 1'b0;
    configure(3);
    reg_expect(FRAME_ROWS, job_mem[write_base + 1 + job_field(3, WRITE_FIRST)][31:0]);
    start_run(3);
    consume_exact(3);
    finish_run(3);

    // start acknowledged with the request held through a long core reset: the acknowledge falls
    // and the start is not executed again
    @(negedge reg_clk);
    input_idle = 1'b0;
    output_idle = 1'b0;
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= COMMAND;
    reg_wdata <= START;
    wait_ack(1'b1);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (12) @(negedge reg_clk);
    if (reg_ack) begin
      fail("reg_ack still high at the end of a long core reset");
    end
    @(negedge clk);
    rst_n <= 1'b1;
    input_idle = 1'b1;
    repeat (6) @(negedge reg_clk);
    reg_req <= 1'b0;
    wait_ack(1'b0);
    reg_expect(STATUS, 32'h0);
    reg_expect(FRAME_ROWS, 32'd1080);

    // Reset for the shortest time 1, 3 and 5 cycles after the last beat of a frame. Nothing may leave after
    // the reset, and nothing of the frame that it cut may be taken for a new one.
    for (int job = 4; job < 7; job++) begin
      configure(job);
      start_run(job);
      while (in_next < job_field(job, IN_FIRST) + job_field(job, IN_COUNT)) begin
        @(negedge clk);
      end
      repeat (2 * (job - 4)) @(negedge clk);
      core_reset(4);
      input_idle = 1'b1;
      output_idle = 1'b1;
      repeat (300) @(negedge clk);
      consume_cut(job);
      reg_expect(STATUS, 32'h0);
      output_idle = 1'b0;
    end

    // The acknowledge falls in a long core reset, so the host can end that handshake inside the reset and
    // raise its next request one cycle later. The new request waits for the reset and must execute with
    // its own fields, not with those of the acknowledged one. Two reset lengths one reg_clk cycle apart
    // hold the request for an odd and an even number of cycles.
    for (int longer = 0; longer < 2; longer++) begin
      @(negedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= IRQ_ENABLE;
      reg_wdata <= 32'h1;
      wait_ack(1'b1);
      @(negedge clk);
      rst_n <= 1'b0;
      wait_ack(1'b0, 12);
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= MATCH_REFS;
      reg_wdata <= 32'h0;
      @(negedge reg_clk);
      reg_req <= 1'b1;
      repeat (12 + longer) @(negedge reg_clk);
      if (reg_ack) begin
        fail("a request raised during a core reset was acknowledged before the reset ended");
      end

      // Release after a rising reg_clk edge, so that the held request is taken mid-cycle
      @(posedge reg_clk);
      @(negedge clk);
      rst_n <= 1'b1;
      wait_ack(1'b1);
      value = reg_rdata;
      reg_req <= 1'b0;
      wait_ack(1'b0);
      reg_get(IRQ_ENABLE, enables);
      if (value !== 32'd2048 || enables !== 32'h0) begin
        fail($sformatf("a read of MATCH_REFS raised in a core reset returned %0d and IRQ_ENABLE then read %0d, expected the reset values 2048 and 0",
                       value, enables));
      end
    end
    note("requests raised one cycle after the host ended its handshake in a core reset executed as raised");

    // A short core reset after the acknowledge takes reg_ack down. The host then lowers reg_req 0 to 5
    // reg_clk cycles after the reset ends, and reg_ack must not rise again for the ended access.
    for (int delay = 0; delay < 6; delay++) begin
      @(negedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= ID;
      reg_wdata <= 32'h0;
      wait_ack(1'b1);
      if (reg_rdata !== {16'h5646, units[7:0], 8'h00}) begin
        fail($sformatf("ID reads %h", reg_rdata));
      end
      @(negedge clk);
      rst_n <= 1'b0;
      repeat (8) @(negedge clk);
      rst_n <= 1'b1;
      repeat (delay) @(negedge reg_clk);
      reg_req <= 1'b0;
      wait_ack(1'b0);
      repeat (8) @(negedge reg_clk);
    end
    note("reg_ack rose once for each access that a short core reset met after its acknowledge");
    repeat (100) @(negedge clk);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    configure(0);
    reg_set(IRQ_ENABLE, 32'h2);
    start_run(0);
    reg_expect(STATUS, BUSY);

    // a refused write sets the error, which raises the interrupt
    reg_set(CONFIG, 32'h1);
    reg_expect(STATUS, BUSY | ERROR);
    reg_expect(CONFIG, 32'h0);
    wait_irq(1'b1);
    irq_after_reset = 1;

    // request raised, not yet acknowledged
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= IRQ_ENABLE;
    reg_wdata <= 32'h3;
    @(negedge reg_clk);
    reg_reset(5);
    reg_expect(STATUS, BUSY | ERROR, 32'hFFFF_FFFF, 1'b1);
    reg_get(IRQ_ENABLE, value);
    if (value != 32'h2 && value != 32'h3) begin
      fail($sformatf("IRQ_ENABLE reads %h after a write abandoned by a register port reset", value));
    end
    note($sformatf("reset before the acknowledge: IRQ_ENABLE reads %h", value));
    reg_set(IRQ_ENABLE, 32'h2);

    // acknowledged, request still high
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= IRQ_ENABLE;
    reg_wdata <= 32'h3;
    wait_ack(1'b1);
    reg_reset(5);
    reg_expect(ID, {16'h5646, units[7:0], 8'h00}, 32'hFFFF_FFFF, 1'b1);
    reg_expect(IRQ_ENABLE, 32'h3);

    // request fallen, acknowledge still high
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= IRQ_ENABLE;
    reg_wdata <= 32'h2;
    wait_ack(1'b1);
    reg_req <= 1'b0;
    @(negedge reg_clk);
    if (!reg_ack) begin
      note("reg_ack fell one cycle after the request");
    end
    reg_reset(5);
    reg_expect(STATUS, BUSY | ERROR, 32'hFFFF_FFFF, 1'b1);
    reg_expect(IRQ_ENABLE, 32'h2);

    // idle port
    repeat (3) @(negedge reg_clk);
    reg_reset(5);
    reg_expect(CONFIG, 32'h0, 32'hFFFF_FFFF, 1'b1);
    reg_expect(STATUS, BUSY | ERROR);
    irq_after_reset = -1;

    consume_exact(0);
    finish_run(0, DONE | ERROR);
    wait_irq(1'b0);
  endtask

  task automatic test_abort_restart();
    int records;

    // a short frame, then a whole one in the same run
    run_job(0);

    // abort in mid-frame, then an access and a new run at once
    configure(1);
    start_run(1);
    while (in_next < job_field(1, IN_FIRST) + job_extra(1, 0)) begin
      @(negedge clk);
    end
    abort_run();
    reg_expect(STATUS, 32'h0, ERROR);
    wait_not_busy();
    configure(2);
    start_run(2);
    consume_aborted(1, records);

    // stall the result stream until the input stops, then abort
    stall_at = rx_pos + job_extra(2, 0);
    while (in_stalled < 200) begin
      @(negedge clk);
      if (in_next >= job_field(2, IN_FIRST) + job_field(2, IN_COUNT)) begin
        fail("the whole frame was taken while the result stream was stalled");
      end
    end
    note($sformatf("input stopped after %0d beats of the frame with the result stream stalled",
                   in_next - job_field(2, IN_FIRST)));
    abort_run();
    wait_not_busy();

    // the next run queues behind the aborted trailer
    configure(3);
    start_run(3);
    repeat (50) @(negedge clk);
    stall_at = -1;
    consume_aborted(2, records);
    consume_exact(3);
    finish_run(3);

    // abort while a batch arrives, then a corner run after the rest of its beats
    configure(4);
    start_run(4);
    while (in_next < job_field(4, IN_FIRST) + job_extra(4, 0)) begin
      @(negedge clk);
    end
    abort_run();
    wait_not_busy();
    consume_aborted(4, records);
    run_job(5);

    // abort with no run
    output_idle = 1'b1;
    abort_run();
    repeat (200) @(negedge clk);
    reg_expect(STATUS, 32'h0);
    output_idle = 1'b0;

    // a batch cut short by the next one
    run_job(6);

    // abort with a descriptor record half sent: the record finishes
    configure(7);
    stall_at = rx_pos + job_extra(7, 0);
    start_run(7);
    wait_rx(stall_at);
    repeat (20) @(negedge clk);
    abort_run();
    wait_not_busy();
    stall_at = -1;
    consume_aborted(7, records);
    if (records != record_number(job_field(7, OUT_FIRST), job_field(7, OUT_FIRST) + job_extra(7, 0) - 1) + 1) begin
      fail("after the abort, the descriptor record that had started to leave did not finish alone");
    end

    // abort and core reset in the steps after a descriptor row
    renew_watchdog();
    edge_reset_jobs(8);
  endtask

  task automatic refused_while_busy(logic [7:0] address, logic [31:0] data);
    reg_set(address, data);
    reg_expect(STATUS, BUSY | ERROR);
    reg_set(STATUS, ERROR);
    reg_expect(STATUS, BUSY);
  endtask

  task automatic test_narrow_frame();

    // refusals while busy, and the error interrupt
    configure(0);
    reg_set(IRQ_ENABLE, 32'h2);
    start_run(0);
    reg_expect(STATUS, BUSY);
    reg_set(CONFIG, 32'h1);
    reg_expect(STATUS, BUSY | ERROR);
    wait_irq(1'b1);
    reg_expect(CONFIG, 32'h0);
    reg_set(STATUS, ERROR);
    reg_expect(STATUS, BUSY);
    wait_irq(1'b0);
    refused_while_busy(FRAME_ROWS, 32'd5);
    reg_expect(FRAME_ROWS, 32'd16);
    refused_while_busy(LIST_ENTRY, {4'h0, 12'd20, 4'h0, 12'd100});
    refused_while_busy(LIST_CLEAR, 32'h0);
    refused_while_busy(COMMAND, START);
    reg_expect(LIST_COUNT, 32'd0);
    reg_set(STATUS, DONE | BUSY);
    reg_expect(STATUS, BUSY);
    reg_set(IRQ_ENABLE, 32'h1);
    reg_expect(IRQ_ENABLE, 32'h1);
    consume_exact(0);

    // done raises the interrupt until it is cleared
    reg_expect(STATUS, DONE);
    wait_irq(1'b1);
    reg_set(IRQ_ENABLE, 32'h0);
    wait_irq(1'b0);
    reg_set(IRQ_ENABLE, 32'h3);
    wait_irq(1'b1);
    reg_set(STATUS, DONE);
    reg_expect(STATUS, 32'h0);
    wait_irq(1'b0);
    reg_set(IRQ_ENABLE, 32'h0);
    input_idle = 1'b1;

    // narrow descriptor run
    run_job(1);

    // ranges, ignored bits and unused addresses
    reg_expect(ID, {16'h5646, units[7:0], 8'h00});
    expect_write(FRAME_COLS, 32'd0, 1'b0, 32'd2000);
    expect_write(FRAME_COLS, 32'd4097, 1'b0, 32'd2000);
    expect_write(FRAME_COLS, 32'h2000, 1'b0, 32'd2000);
    expect_write(FRAME_COLS, 32'h3000, 1'b1, 32'd4096);
    expect_write(FRAME_COLS, 32'd1, 1'b1, 32'd1);
    expect_write(FRAME_ROWS, 32'd0, 1'b0, 32'd16);
    expect_write(FRAME_ROWS, 32'h1000, 1'b0, 32'd16);
    expect_write(FRAME_ROWS, 32'd4095, 1'b1, 32'd4095);
    expect_write(SCORE_THRESHOLD, 32'd0, 1'b0, 32'd1);
    expect_write(SCORE_THRESHOLD, 32'h1001, 1'b1, 32'd1);
    expect_write(SCORE_THRESHOLD, 32'd4095, 1'b1, 32'd4095);
    expect_write(MATCH_REFS, 32'd0, 1'b0, 32'd2048);
    expect_write(MATCH_REFS, 32'd2049, 1'b0, 32'd2048);
    expect_write(MATCH_REFS, 32'd1, 1'b1, 32'd1);
    expect_write(MATCH_REFS, 32'd2048, 1'b1, 32'd2048);
    expect_write(CORNER_THRESHOLD, 32'h1FF, 1'b1, 32'hFF);
    expect_write(CORNER_THRESHOLD, 32'h0, 1'b1, 32'h0);
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b1, 32'h3);
    expect_write(IRQ_ENABLE, 32'h0, 1'b1, 32'h0);
    expect_write(CONFIG, 32'h7, 1'b1, 32'h3);
    expect_write(8'h34, 32'hFFFF_FFFF, 1'b1, 32'h0);
    expect_write(8'hFC, 32'hFFFF_FFFF, 1'b1, 32'h0);

    // configuration 3 and other command values
    reg_set(COMMAND, START);
    reg_expect(STATUS, ERROR);
    reg_set(STATUS, ERROR);
    reg_set(COMMAND, 32'h3);
    reg_set(COMMAND, 32'h10);
    reg_set(COMMAND, 32'h0);
    reg_set(STATUS, BUSY);
    reg_expect(STATUS, 32'h0);

    // list entries must follow raster order in each region
    reg_set(LIST_CLEAR, 32'h0);
    reg_expect(LIST_COUNT, 32'd0);
    expect_write(LIST_ENTRY, {4'h0, 12'd10, 4'h0, 12'd100}, 1'b1, 32'h0);
    expect_write(LIST_ENTRY, {4'h0, 12'd10, 4'h0, 12'd100}, 1'b0, 32'h0);
    expect_write(LIST_ENTRY, {4'h0, 12'd9, 4'h0, 12'd200}, 1'b0, 32'h0);
    expect_write(LIST_ENTRY, {4'h0, 12'd10, 4'h0, 12'd99}, 1'b0, 32'h0);
    expect_write(LIST_ENTRY, {4'h0, 12'd10, 4'h0, 12'd101}, 1'b1, 32'h0);
    expect_write(LIST_ENTRY, {4'h0, 12'd5, 4'h0, 12'd600}, 1'b1, 32'h0);
    reg_expect(LIST_COUNT, 32'd3);
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "corner_stream";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      note($sformatf("seed %0d", seed));
    end
    random_state = 32'h9E37_79B9 ^ seed;
    void'($value$plusargs("cycle_limit=%d", cycle_budget));
    cycle_limit = cycle_budget;
    load_case();
    power_on();
    note("reset done");

    case (test_name)
      "corner_stream": test_corner_stream();
      "match_peak": test_match_peak();
      "descriptor": test_descriptor();
      "dense_rows": test_dense_rows();
      "stripe_edges": test_stripe_edges();
      "result_backpressure": test_result_backpressure();
      "input_gaps": test_input_gaps();
      "empty_frames": test_empty_frames();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "abort_restart": test_abort_restart();
      "narrow_frame": test_narrow_frame();
      default: fail({"unknown test ", test_name});
    endcase

    expect_quiet(200);
    note($sformatf("%0d input beats taken, %0d result beats checked, %0d cycles", in_next, rx_pos, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
