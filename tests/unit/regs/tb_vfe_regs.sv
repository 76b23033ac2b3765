// Register block unit testbench

`timescale 1ps / 1ps

module tb_vfe_regs;
  import vfe_pkg::*;

  localparam time CLK_HALF = 444;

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

  localparam logic [31:0] ID_VALUE = 32'h5646_0000 | (32'(TILE_HAMMING_UNITS) << 8);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic access_valid = 1'b0;
  logic access_write = 1'b0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata;
  logic [1:0] cfg_config;
  logic [12:0] cfg_frame_cols;
  logic [11:0] cfg_frame_rows;
  logic [7:0] cfg_corner_threshold;
  logic [11:0] cfg_score_threshold;
  logic [11:0] cfg_match_refs;
  logic cmd_start;
  logic cmd_abort;
  logic busy = 1'b0;
  logic run_done = 1'b0;
  logic irq;
  logic list_write;
  logic [23:0] list_entry;
  logic list_clear;
  logic [10:0] list_count;

  int errors = 0;
  int checks = 0;
  int start_pulses = 0;
  int abort_pulses = 0;
  int clear_pulses = 0;
  int write_pulses = 0;
  logic [23:0] last_written;

  vfe_regs dut (
    .clk(clk),
    .rst_n(rst_n),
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

  always #(CLK_HALF) clk = !clk;

  // Count the output pulses
  always @(posedge clk) begin
    if (rst_n && cmd_start) start_pulses++;
    if (rst_n && cmd_abort) abort_pulses++;
    if (rst_n && list_clear) clear_pulses++;
    if (rst_n && list_write) begin
      write_pulses++;
      last_written = list_entry;
    end
  end

  task automatic check(input logic condition, input string name);
    checks++;
    if (!condition) begin
      errors++;
      $error("FAIL %s", name);
    end
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected, input string name);
    checks++;
    if (got !== expected) begin
      errors++;
      $error("FAIL %s: got 0x%08h, expected 0x%08h", name, got, expected);
    end
  endtask

  // Drive one access for a cycle and return its read data in the next
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = write;
    access_addr = addr;
    access_wdata = data;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
    access_addr = 8'hEE;
    access_wdata = 32'hDEAD_BEEF;
    rdata = access_rdata;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
    check_value(rdata, 32'h0, $sformatf("write to 0x%02h returns 0", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, rdata);
    check_value(rdata, expected, name);
  endtask

  task automatic expect_error(input logic expected, input string name);
    logic [31:0] rdata;
    access(1'b0, STATUS, 32'h0, rdata);
    check(rdata[2] == expected, $sformatf("%s: STATUS.error is %0d", name, expected));
    if (rdata[2]) begin
      write_reg(STATUS, 32'h4);
    end
  endtask

  task automatic refuse_write(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] kept, input string name);
    write_reg(addr, data);
    expect_reg(addr, kept, {name, " keeps its value"});
    expect_error(1'b1, name);
  endtask

  task automatic accept_write(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] readback, input string name);
    write_reg(addr, data);
    expect_reg(addr, readback, {name, " reads back"});
    expect_error(1'b0, name);
  endtask

  task automatic list_write_entry(input int row, input int col, input logic accepted_expected, input string name);
    int earlier_pulses;
    earlier_pulses = write_pulses;
    write_reg(LIST_ENTRY, 32'hF000_F000 | (32'(row) << 16) | 32'(col));
    @(negedge clk);
    check((write_pulses == earlier_pulses + 1) == accepted_expected, $sformatf("%s: entry (%0d, %0d) accepted is %0d", name, row, col, accepted_expected));
    if (accepted_expected) begin
      check_value(32'(last_written), 32'((row << 12) | col), {name, ": list_entry"});
    end
    expect_error(!accepted_expected, name);
  endtask

  task automatic pulse_run_done;
    @(negedge clk);
    run_done = 1'b1;
    @(negedge clk);
    run_done = 1'b0;
  endtask

  task automatic apply_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_reset_values(input string name);
    check_value(32'(cfg_config), 32'd0, {name, ": cfg_config"});
    check_value(32'(cfg_frame_cols), 32'd4096, {name, ": cfg_frame_cols"});
    check_value(32'(cfg_frame_rows), 32'd1080, {name, ": cfg_frame_rows"});
    check_value(32'(cfg_corner_threshold), 32'd20, {name, ": cfg_corner_threshold"});
    check_value(32'(cfg_score_threshold), 32'd1, {name, ": cfg_score_threshold"});
    check_value(32'(cfg_match_refs), 32'd2048, {name, ": cfg_match_refs"});
    check_value(32'(list_count), 32'd0, {name, ": list_count"});
    check({cmd_start, cmd_abort, list_write, list_clear, irq} == 5'b0, {name, ": pulses and irq low"});
    expect_reg(ID, ID_VALUE, {name, ": ID"});
    expect_reg(COMMAND, 32'h0, {name, ": COMMAND"});
    expect_reg(CONFIG, 32'h0, {name, ": CONFIG"});
    expect_reg(STATUS, 32'h0, {name, ": STATUS"});
    expect_reg(IRQ_ENABLE, 32'h0, {name, ": IRQ_ENABLE"});
    expect_reg(FRAME_COLS, 32'd4096, {name, ": FRAME_COLS"});
    expect_reg(FRAME_ROWS, 32'd1080, {name, ": FRAME_ROWS"});
    expect_reg(CORNER_THRESHOLD, 32'd20, {name, ": CORNER_THRESHOLD"});
    expect_reg(SCORE_THRESHOLD, 32'd1, {name, ": SCORE_THRESHOLD"});
    expect_reg(MATCH_REFS, 32'd2048, {name, ": MATCH_REFS"});
    expect_reg(LIST_ENTRY, 32'h0, {name, ": LIST_ENTRY"});
    expect_reg(LIST_CLEAR, 32'h0, {name, ": LIST_CLEAR"});
    expect_reg(LIST_COUNT, 32'h0, {name, ": LIST_COUNT"});
  endtask

  initial begin
    logic [31:0] rdata;
    int starts;
    int aborts;
    int clears;
    int edge_offset [3] = '{0, 6, 3};

    // Reset values
    $display("regs: reset values");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check_reset_values("reset");
    for (int addr = 8'h34; addr < 256; addr += 4) begin
      expect_reg(8'(addr), 32'h0, $sformatf("unused 0x%02h reads 0", addr));
    end
    expect_reg(8'h01, 32'h0, "unaligned 0x01 reads 0");
    expect_reg(8'h0E, 32'h0, "unaligned 0x0E reads 0");

    // Read and write every register
    $display("regs: register access");
    accept_write(CONFIG, 32'hFFFF_FFF2, 32'h2, "CONFIG");
    check_value(32'(cfg_config), 32'd2, "cfg_config after write");
    accept_write(CONFIG, 32'h3, 32'h3, "CONFIG 3");
    accept_write(CONFIG, 32'h0, 32'h0, "CONFIG 0");
    accept_write(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE");
    accept_write(IRQ_ENABLE, 32'h0, 32'h0, "IRQ_ENABLE 0");
    accept_write(FRAME_COLS, 32'hABCD_0064, 32'd100, "FRAME_COLS");
    check_value(32'(cfg_frame_cols), 32'd100, "cfg_frame_cols after write");
    accept_write(FRAME_ROWS, 32'hFFFF_F123, 32'h123, "FRAME_ROWS");
    check_value(32'(cfg_frame_rows), 32'h123, "cfg_frame_rows after write");
    accept_write(CORNER_THRESHOLD, 32'h1234_56FF, 32'hFF, "CORNER_THRESHOLD");
    check_value(32'(cfg_corner_threshold), 32'hFF, "cfg_corner_threshold after write");
    accept_write(SCORE_THRESHOLD, 32'h0000_F777, 32'h777, "SCORE_THRESHOLD");
    check_value(32'(cfg_score_threshold), 32'h777, "cfg_score_threshold after write");
    accept_write(MATCH_REFS, 32'hFFFF_0005, 32'd5, "MATCH_REFS");
    check_value(32'(cfg_match_refs), 32'd5, "cfg_match_refs after write");
    write_reg(ID, 32'hFFFF_FFFF);
    expect_reg(ID, ID_VALUE, "ID is read-only");
    write_reg(LIST_COUNT, 32'hFFFF_FFFF);
    expect_reg(LIST_COUNT, 32'h0, "LIST_COUNT is read-only");
    write_reg(8'h40, 32'hFFFF_FFFF);
    expect_reg(8'h40, 32'h0, "unused write has no effect");
    expect_error(1'b0, "read-only and unused writes");

    // Range limits
    $display("regs: range refusals");
    accept_write(FRAME_COLS, 32'd1, 32'd1, "FRAME_COLS 1");
    accept_write(FRAME_COLS, 32'd4096, 32'd4096, "FRAME_COLS 4096");
    refuse_write(FRAME_COLS, 32'd0, 32'd4096, "FRAME_COLS 0");
    refuse_write(FRAME_COLS, 32'd4097, 32'd4096, "FRAME_COLS 4097");
    refuse_write(FRAME_COLS, 32'h1FFF, 32'd4096, "FRAME_COLS 8191");
    refuse_write(FRAME_COLS, 32'h0001_0000, 32'd4096, "FRAME_COLS 0 with high bits");
    accept_write(FRAME_ROWS, 32'd1, 32'd1, "FRAME_ROWS 1");
    accept_write(FRAME_ROWS, 32'd4095, 32'd4095, "FRAME_ROWS 4095");
    refuse_write(FRAME_ROWS, 32'd0, 32'd4095, "FRAME_ROWS 0");
    refuse_write(FRAME_ROWS, 32'h1000, 32'd4095, "FRAME_ROWS 4096");
    accept_write(SCORE_THRESHOLD, 32'd4095, 32'd4095, "SCORE_THRESHOLD 4095");
    accept_write(SCORE_THRESHOLD, 32'd1, 32'd1, "SCORE_THRESHOLD 1");
    refuse_write(SCORE_THRESHOLD, 32'd0, 32'd1, "SCORE_THRESHOLD 0");
    accept_write(MATCH_REFS, 32'd1, 32'd1, "MATCH_REFS 1");
    accept_write(MATCH_REFS, 32'd2048, 32'd2048, "MATCH_REFS 2048");
    refuse_write(MATCH_REFS, 32'd0, 32'd2048, "MATCH_REFS 0");
    refuse_write(MATCH_REFS, 32'd2049, 32'd2048, "MATCH_REFS 2049");
    refuse_write(MATCH_REFS, 32'd4095, 32'd2048, "MATCH_REFS 4095");
    accept_write(CORNER_THRESHOLD, 32'd0, 32'd0, "CORNER_THRESHOLD 0");

    // Done and error are write-one-to-clear
    $display("regs: status W1C");
    pulse_run_done();
    expect_reg(STATUS, 32'h2, "run_done sets STATUS.done");
    write_reg(STATUS, 32'h5);
    expect_reg(STATUS, 32'h2, "writing error and busy bits leaves done");
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h0, "W1C clears done");
    write_reg(FRAME_ROWS, 32'h0);
    expect_reg(STATUS, 32'h4, "refusal sets STATUS.error");
    pulse_run_done();
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h4, "W1C of done leaves error");
    write_reg(STATUS, 32'h4);
    expect_reg(STATUS, 32'h0, "W1C clears error");

    // Set wins over a clear in the same cycle
    $display("regs: set wins over clear");
    pulse_run_done();
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = STATUS;
    access_wdata = 32'h2;
    run_done = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    run_done = 1'b0;
    expect_reg(STATUS, 32'h2, "done stays set when run_done meets its clear");
    write_reg(STATUS, 32'h2);
    expect_reg(STATUS, 32'h0, "done clears afterwards");

    // Interrupt
    $display("regs: irq");
    pulse_run_done();
    repeat (2) @(negedge clk);
    check(irq == 1'b0, "irq low with done and no enable");
    write_reg(IRQ_ENABLE, 32'h1);
    @(negedge clk);
    check(irq == 1'b1, "irq high with done and enable[0]");
    write_reg(IRQ_ENABLE, 32'h2);
    @(negedge clk);
    check(irq == 1'b0, "irq low with done and enable[1] only");
    write_reg(MATCH_REFS, 32'h0);
    @(negedge clk);
    check(irq == 1'b1, "irq high with error and enable[1]");
    write_reg(STATUS, 32'h4);
    @(negedge clk);
    check(irq == 1'b0, "irq low after error clears");
    write_reg(IRQ_ENABLE, 32'h3);
    @(negedge clk);
    check(irq == 1'b1, "irq high with done and both enables");
    write_reg(STATUS, 32'h2);
    @(negedge clk);
    check(irq == 1'b0, "irq low after done clears");
    write_reg(IRQ_ENABLE, 32'h0);

    // Commands
    $display("regs: commands");
    accept_write(CONFIG, 32'h1, 32'h1, "CONFIG descriptor");
    starts = start_pulses;
    clears = clear_pulses;
    write_reg(COMMAND, 32'h1);
    @(negedge clk);
    check(start_pulses == starts + 1, "start accepted gives one cmd_start cycle");
    check(clear_pulses == clears, "descriptor start keeps the lists");
    expect_error(1'b0, "descriptor start");
    accept_write(CONFIG, 32'h0, 32'h0, "CONFIG corner");
    starts = start_pulses;
    clears = clear_pulses;
    write_reg(COMMAND, 32'h1);
    @(negedge clk);
    check(start_pulses == starts + 1, "corner start gives one cmd_start cycle");
    check(clear_pulses == clears + 1, "corner start pulses list_clear");
    accept_write(CONFIG, 32'h3, 32'h3, "CONFIG 3");
    starts = start_pulses;
    write_reg(COMMAND, 32'h1);
    @(negedge clk);
    check(start_pulses == starts, "start with CONFIG 3 gives no cmd_start");
    expect_error(1'b1, "start with CONFIG 3");
    accept_write(CONFIG, 32'h2, 32'h2, "CONFIG matching");
    starts = start_pulses;
    aborts = abort_pulses;
    clears = clear_pulses;
    write_reg(COMMAND, 32'h0);
    write_reg(COMMAND, 32'h3);
    write_reg(COMMAND, 32'h101);
    write_reg(COMMAND, 32'h8000_0001);
    @(negedge clk);
    check(start_pulses == starts && abort_pulses == aborts && clear_pulses == clears, "other COMMAND values are ignored");
    expect_error(1'b0, "other COMMAND values");
    write_reg(COMMAND, 32'h2);
    @(negedge clk);
    check(abort_pulses == aborts + 1, "abort with no run gives one cmd_abort cycle");
    expect_error(1'b0, "abort with no run");

    // Busy refusals
    $display("regs: busy refusals");
    busy = 1'b1;
    starts = start_pulses;
    aborts = abort_pulses;
    write_reg(COMMAND, 32'h1);
    @(negedge clk);
    check(start_pulses == starts, "start while busy gives no cmd_start");
    expect_error(1'b1, "start while busy");
    expect_reg(STATUS, 32'h1, "STATUS.busy reads the control");
    write_reg(COMMAND, 32'h2);
    @(negedge clk);
    check(abort_pulses == aborts + 1, "abort while busy gives one cmd_abort cycle");
    expect_error(1'b0, "abort while busy");
    refuse_write(CONFIG, 32'h1, 32'h2, "CONFIG while busy");
    refuse_write(FRAME_COLS, 32'd640, 32'd4096, "FRAME_COLS while busy");
    refuse_write(FRAME_ROWS, 32'd480, 32'd4095, "FRAME_ROWS while busy");
    refuse_write(CORNER_THRESHOLD, 32'd9, 32'd0, "CORNER_THRESHOLD while busy");
    refuse_write(SCORE_THRESHOLD, 32'd9, 32'd1, "SCORE_THRESHOLD while busy");
    refuse_write(MATCH_REFS, 32'd9, 32'd2048, "MATCH_REFS while busy");
    clears = clear_pulses;
    list_write_entry(1, 1, 1'b0, "LIST_ENTRY while busy");
    write_reg(LIST_CLEAR, 32'h1);
    @(negedge clk);
    check(clear_pulses == clears, "LIST_CLEAR while busy gives no list_clear");
    expect_error(1'b1, "LIST_CLEAR while busy");
    accept_write(IRQ_ENABLE, 32'h2, 32'h2, "IRQ_ENABLE while busy");
    write_reg(IRQ_ENABLE, 32'h0);

    // A run that ends in the write's cycle lets the write through
    $display("regs: run end meets a write");
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = FRAME_ROWS;
    access_wdata = 32'd720;
    run_done = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    run_done = 1'b0;
    busy = 1'b0;
    expect_reg(FRAME_ROWS, 32'd720, "write in the run_done cycle is accepted");
    expect_reg(STATUS, 32'h2, "write in the run_done cycle sets no error");
    write_reg(STATUS, 32'h2);
    busy = 1'b1;
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = STATUS;
    run_done = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    run_done = 1'b0;
    busy = 1'b0;
    check_value(access_rdata, 32'h2, "STATUS read in the run_done cycle shows done and not busy");
    write_reg(STATUS, 32'h2);
    busy = 1'b1;
    starts = start_pulses;
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = COMMAND;
    access_wdata = 32'h1;
    run_done = 1'b1;
    @(negedge clk);
    access_valid = 1'b0;
    run_done = 1'b0;
    check(cmd_start == 1'b1, "start in the run_done cycle is accepted");
    @(negedge clk);
    check(start_pulses == starts + 1, "start in the run_done cycle gives one cmd_start cycle");
    busy = 1'b0;
    expect_reg(STATUS, 32'h2, "start in the run_done cycle sets no error");
    write_reg(STATUS, 32'h2);

    // Feature lists
    $display("regs: lists");
    accept_write(CONFIG, 32'h1, 32'h1, "CONFIG descriptor for lists");
    clears = clear_pulses;
    write_reg(LIST_CLEAR, 32'h0);
    @(negedge clk);
    check(clear_pulses == clears + 1, "LIST_CLEAR pulses list_clear");
    expect_error(1'b0, "LIST_CLEAR");
    list_write_entry(10, 20, 1'b1, "first entry of region 0");
    list_write_entry(10, 20, 1'b0, "equal entry");
    list_write_entry(9, 500, 1'b0, "earlier row");
    list_write_entry(10, 19, 1'b0, "same row, earlier column");
    list_write_entry(10, 21, 1'b1, "same row, later column");
    list_write_entry(11, 0, 1'b1, "later row, column 0");
    list_write_entry(0, 512, 1'b0, "column 512 behind the last entry of region 0");
    list_write_entry(0, 519, 1'b1, "region 1 is independent");
    list_write_entry(4095, 4095, 1'b1, "last pixel in region 7");
    list_write_entry(4095, 4095, 1'b0, "region 7 after its last pixel");
    list_write_entry(3, 1535, 1'b1, "region 2 at column 1535");
    list_write_entry(3, 1536, 1'b1, "region 2 at column 1536");
    list_write_entry(3, 1542, 1'b1, "last column of region 2");
    list_write_entry(2, 1543, 1'b1, "first column of region 3");
    expect_reg(LIST_COUNT, 32'd9, "LIST_COUNT counts all regions");
    check_value(32'(list_count), 32'd9, "list_count output");
    for (int k = 1; k < LIST_DEPTH; k++) begin
      write_reg(LIST_ENTRY, (32'(k + 2) << 16) | 32'(1543 + k));
    end
    expect_error(1'b0, "filling region 3");
    expect_reg(LIST_COUNT, 32'd136, "LIST_COUNT with a full region");
    list_write_entry(4000, 2054, 1'b0, "129th entry of region 3");
    list_write_entry(4000, 2055, 1'b1, "region 4 with region 3 full");
    expect_reg(LIST_COUNT, 32'd137, "LIST_COUNT after a refusal");
    write_reg(LIST_CLEAR, 32'hFFFF_FFFF);
    expect_reg(LIST_COUNT, 32'd0, "LIST_CLEAR empties the lists");

    // Region edges
    // Each region starts with one entry at row 100, so a row 50 entry that lands in the same
    // region is refused and one that lands in an empty neighbour is accepted.
    $display("regs: region edges");
    for (int s = 0; s < STRIPES; s++) begin
      write_reg(LIST_CLEAR, 32'h0);
      list_write_entry(100, STRIPE_COLS * s + 200, 1'b1, $sformatf("region %0d at row 100", s));
      list_write_entry(50, STRIPE_COLS * s + 6, s > 0, $sformatf("column %0d", STRIPE_COLS * s + 6));
      if (s > 0) begin
        list_write_entry(40, STRIPE_COLS * (s - 1) + 300, 1'b0, $sformatf("region %0d holds column %0d", s - 1, STRIPE_COLS * s + 6));
      end
      list_write_entry(50, STRIPE_COLS * s + 7, 1'b0, $sformatf("column %0d", STRIPE_COLS * s + 7));
      if (s < STRIPES - 1) begin
        list_write_entry(50, STRIPE_COLS * s + 518, 1'b0, $sformatf("column %0d", STRIPE_COLS * s + 518));
        list_write_entry(50, STRIPE_COLS * s + 519, 1'b1, $sformatf("column %0d", STRIPE_COLS * s + 519));
        list_write_entry(40, STRIPE_COLS * (s + 1) + 300, 1'b0, $sformatf("region %0d holds column %0d", s + 1, STRIPE_COLS * s + 519));
      end
      expect_reg(LIST_COUNT, 32'(1 + (s > 0) + (s < STRIPES - 1)), $sformatf("LIST_COUNT at the edges of region %0d", s));
    end

    // Stripe by stripe
    // Columns 512s + 512 to 512s + 518 belong to region s, which already holds row 30 when the
    // next stripe starts, so those entries are refused until row 30.
    $display("regs: lists written stripe by stripe");
    write_reg(LIST_CLEAR, 32'h0);
    for (int q = 0; q < STRIPES; q++) begin
      for (int k = 0; k < 3; k++) begin
        list_write_entry(10 * k + 10, STRIPE_COLS * q + edge_offset[k], q == 0 || k == 2, $sformatf("stripe %0d, row %0d, column %0d", q, 10 * k + 10, STRIPE_COLS * q + edge_offset[k]));
        list_write_entry(10 * k + 10, STRIPE_COLS * q + 100, 1'b1, $sformatf("stripe %0d, row %0d, column %0d", q, 10 * k + 10, STRIPE_COLS * q + 100));
        list_write_entry(10 * k + 10, STRIPE_COLS * q + 509, 1'b1, $sformatf("stripe %0d, row %0d, column %0d", q, 10 * k + 10, STRIPE_COLS * q + 509));
      end
    end
    expect_reg(LIST_COUNT, 32'd58, "LIST_COUNT after the stripe by stripe writer");

    // Write the same entries region by region
    $display("regs: lists written region by region");
    write_reg(LIST_CLEAR, 32'h0);
    for (int s = 0; s < STRIPES; s++) begin
      for (int k = 0; k < 3; k++) begin
        if (s == 0) begin
          list_write_entry(10 * k + 10, edge_offset[k], 1'b1, $sformatf("region 0, row %0d, column %0d", 10 * k + 10, edge_offset[k]));
        end
        list_write_entry(10 * k + 10, STRIPE_COLS * s + 100, 1'b1, $sformatf("region %0d, row %0d, column %0d", s, 10 * k + 10, STRIPE_COLS * s + 100));
        list_write_entry(10 * k + 10, STRIPE_COLS * s + 509, 1'b1, $sformatf("region %0d, row %0d, column %0d", s, 10 * k + 10, STRIPE_COLS * s + 509));
        if (s < STRIPES - 1) begin
          list_write_entry(10 * k + 10, STRIPE_COLS * (s + 1) + edge_offset[k], 1'b1, $sformatf("region %0d, row %0d, column %0d", s, 10 * k + 10, STRIPE_COLS * (s + 1) + edge_offset[k]));
        end
      end
    end
    expect_reg(LIST_COUNT, 32'd72, "LIST_COUNT after the region by region writer");
    write_reg(LIST_CLEAR, 32'h0);
    expect_reg(LIST_COUNT, 32'd0, "LIST_CLEAR after the region tests");

    list_write_entry(0, 0, 1'b1, "entry after LIST_CLEAR");
    list_write_entry(0, 1536, 1'b1, "region 2 after LIST_CLEAR");
    accept_write(CONFIG, 32'h0, 32'h0, "CONFIG corner for lists");
    write_reg(COMMAND, 32'h1);
    expect_reg(LIST_COUNT, 32'd0, "corner start empties the lists");
    list_write_entry(0, 0, 1'b1, "entry after corner start");
    accept_write(CONFIG, 32'h1, 32'h1, "CONFIG descriptor again");
    write_reg(COMMAND, 32'h1);
    expect_reg(LIST_COUNT, 32'd1, "descriptor start keeps the lists");

    // Inputs during reset are ignored
    $display("regs: reset");
    write_reg(IRQ_ENABLE, 32'h3);
    write_reg(FRAME_ROWS, 32'd99);
    pulse_run_done();
    @(negedge clk);
    rst_n = 1'b0;
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = FRAME_COLS;
    access_wdata = 32'd77;
    @(negedge clk);
    access_valid = 1'b0;
    @(negedge clk);
    check({cmd_start, cmd_abort, list_write, list_clear, irq} == 5'b0, "outputs low in reset");
    rst_n = 1'b1;

    // Access in the first cycle after the reset
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = FRAME_COLS;
    access_wdata = 32'd640;
    @(negedge clk);
    access_valid = 1'b0;
    check_value(32'(cfg_frame_cols), 32'd640, "write in the first cycle after reset");
    write_reg(FRAME_COLS, 32'd4096);
    check_reset_values("after reset");

    // Finish
    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("regs: PASS, %0d checks", checks);
    end else begin
      $display("regs: FAIL, %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
