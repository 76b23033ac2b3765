// Tile outputs after reset in four states

`timescale 1ps/1ps

module tb_four_state;
  import vfe_pkg::*;

  localparam int CLK_HALF = 444;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mode_corner = 1'b0;
  logic mode_descriptor = 1'b0;
  logic mode_matching = 1'b0;
  logic [PIXEL_BITS-1:0] corner_threshold = 8'd20;
  logic col_valid = 1'b0;
  logic col_row_start = 1'b0;
  logic [WINDOW*PIXEL_BITS-1:0] col_pixels = '0;
  logic [7*PIXEL_BITS-1:0] apron_pixels = '0;
  logic desc_start = 1'b0;
  logic match_clear = 1'b0;
  logic query_load = 1'b0;
  logic [1:0] query_unit = '0;
  logic ref_valid = 1'b0;
  logic [REF_INDEX_BITS-1:0] ref_index = '0;
  logic [DESC_BITS-1:0] ref_data = '0;
  logic [1:0] result_select = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic score_valid;
  logic [SCORE_BITS-1:0] score;
  logic desc_valid;
  logic [DESC_BITS_PER_CYCLE-1:0] desc_bits;
  logic [MATCH_RESULT_BITS-1:0] result_data;

  logic checking = 1'b0;
  int violations = 0;
  int scores = 0;
  int descriptor_beats = 0;

  always #CLK_HALF clk = ~clk;

  vfe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid),
    .col_row_start(col_row_start),
    .col_pixels(col_pixels),
    .apron_pixels(apron_pixels),
    .score_valid(score_valid),
    .score(score),
    .desc_start(desc_start),
    .desc_valid(desc_valid),
    .desc_bits(desc_bits),
    .match_clear(match_clear),
    .query_load(query_load),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(result_data)
  );

  task automatic flag(string what);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("four-state tile: %0t ps: %s", $time, what);
    end
  endtask

  // Check on the falling edge, after the rising edge has settled
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(score_valid)) flag("score_valid is unknown");
      if ($isunknown(desc_valid)) flag("desc_valid is unknown");
      if (score_valid === 1'b1 && $isunknown(score)) flag("score is unknown while score_valid is high");
      if (desc_valid === 1'b1 && $isunknown(desc_bits)) flag("desc_bits is unknown while desc_valid is high");
      if (score_valid === 1'b1) scores++;
      if (desc_valid === 1'b1) descriptor_beats++;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Step one column of known pixels into the window
  task automatic step_column(int column, bit first);
    col_valid = 1'b1;
    col_row_start = first;
    for (int y = 0; y < WINDOW; y++) begin
      col_pixels[y*PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'((column * 37 + y * 11) % 251);
    end
    for (int y = 0; y < 7; y++) begin
      apron_pixels[y*PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'((column * 13 + y * 29) % 241);
    end
    @(negedge clk);
    col_valid = 1'b0;
    col_row_start = 1'b0;
  endtask

  initial begin
    // See that the run starts from unknown registers
    #1;
    if (!$isunknown({score_valid, desc_valid})) begin
      flag("the control outputs are known before the first clock edge");
    end
    $display("four-state tile: at start score_valid %b desc_valid %b", score_valid, desc_valid);

    // Hold the reset with the clock running
    $display("four-state tile: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Idle
    $display("four-state tile: idle for %0d cycles", IDLE_CYCLES);
    cycles(IDLE_CYCLES);

    // Fill the window and the side window with a stripe row in descriptor mode
    $display("four-state tile: one stripe row in descriptor mode with a descriptor");
    mode_descriptor = 1'b1;
    cycles(4);
    for (int column = 0; column < STRIPE_COLS; column++) begin
      step_column(column, column == 0);
      if (column == 40) begin
        desc_start = 1'b1;
        cycles(1);
        desc_start = 1'b0;
        cycles(TILE_DESC_LATENCY_MAX + 4);
      end
    end
    cycles(8);
    mode_descriptor = 1'b0;

    // Score a few columns of the next row
    $display("four-state tile: 40 columns in corner mode");
    mode_corner = 1'b1;
    cycles(4);
    for (int column = 0; column < 40; column++) begin
      step_column(column + 3, column == 0);
    end
    cycles(TILE_SCORE_LATENCY + 8);
    mode_corner = 1'b0;

    // Load queries and run references
    $display("four-state tile: queries and 20 references in matching mode");
    mode_matching = 1'b1;
    cycles(4);
    match_clear = 1'b1;
    cycles(1);
    match_clear = 1'b0;
    for (int unit = 0; unit < TILE_HAMMING_UNITS; unit++) begin
      query_load = 1'b1;
      query_unit = 2'(unit);
      ref_data = {8{32'h9e3779b9 * (unit + 1)}};
      cycles(1);
    end
    query_load = 1'b0;
    for (int reference = 0; reference < 20; reference++) begin
      ref_valid = 1'b1;
      ref_index = REF_INDEX_BITS'(reference);
      ref_data = {8{32'h7f4a7c15 ^ (reference * 32'h01000193)}};
      result_select = 2'(reference);
      cycles(1);
    end
    ref_valid = 1'b0;
    cycles(TILE_MATCH_LATENCY + 4);
    mode_matching = 1'b0;

    // Idle again
    cycles(100);

    if (scores == 0 || descriptor_beats == 0) begin
      flag($sformatf("the run gave %0d scores and %0d descriptor beats", scores, descriptor_beats));
    end
    if (violations > 0) begin
      $error("four-state tile: FAIL, %0d unknown outputs", violations);
    end else begin
      $display("four-state tile: %0d scores and %0d descriptor beats, all known", scores, descriptor_beats);
      $display("PASS four-state tile");
    end
    $finish;
  end

endmodule
