// Agena-VFE tile

module vfe_tile
  import vfe_pkg::*;
#(
  parameter int HAMMING_UNITS = TILE_HAMMING_UNITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic mode_corner,
  input  logic mode_descriptor,
  input  logic mode_matching,
  input  logic [PIXEL_BITS-1:0] corner_threshold,
  input  logic col_valid,
  input  logic col_row_start,
  input  logic [WINDOW*PIXEL_BITS-1:0] col_pixels,
  input  logic [7*PIXEL_BITS-1:0] apron_pixels,
  output logic score_valid,
  output logic [SCORE_BITS-1:0] score,
  input  logic desc_start,
  output logic desc_valid,
  output logic [DESC_BITS_PER_CYCLE-1:0] desc_bits,
  input  logic match_clear,
  input  logic query_load,
  input  logic [1:0] query_unit,
  input  logic ref_valid,
  input  logic [REF_INDEX_BITS-1:0] ref_index,
  input  logic [DESC_BITS-1:0] ref_data,
  input  logic [1:0] result_select,
  output logic [MATCH_RESULT_BITS-1:0] result_data
);

  localparam int CORNER_SPAN = 7;
  localparam int CORNER_FIRST_COL = WINDOW - CORNER_SPAN;
  localparam int CORNER_FIRST_ROW = 7;

  logic reset_n;
  logic corner_mode;
  logic descriptor_mode;
  logic matching_mode;
  logic [PIXEL_BITS-1:0] threshold;
  logic step;
  logic row_start;
  logic [WINDOW*PIXEL_BITS-1:0] column;
  logic [7*PIXEL_BITS-1:0] apron;
  logic window_stepped;
  logic descriptor_start;
  logic clear;
  logic query_strobe;
  logic [1:0] query_target;
  logic reference_valid;
  logic [REF_INDEX_BITS-1:0] reference_index;
  logic [DESC_BITS-1:0] reference_bits;
  logic [1:0] selected_unit;

  logic pixel_clk;
  logic match_clk;
  logic [WINDOW-1:0][WINDOW-1:0][PIXEL_BITS-1:0] pixels;
  logic [CORNER_SPAN-1:0][CORNER_SPAN-1:0][PIXEL_BITS-1:0] neighbourhood;
  logic [3:0] match_valid;
  logic [2:0] match_stage_clk;
  logic [3:1][REF_INDEX_BITS-1:0] match_index;
  logic [3:0][MATCH_RESULT_BITS-1:0] unit_result;

  // Scan chains are stitched after placement
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // Register the control inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    threshold <= corner_threshold;
    row_start <= col_row_start;
    query_target <= query_unit;
    selected_unit <= result_select;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corner_mode <= 1'b0;
      descriptor_mode <= 1'b0;
      matching_mode <= 1'b0;
      step <= 1'b0;
      window_stepped <= 1'b0;
      descriptor_start <= 1'b0;
      clear <= 1'b0;
      query_strobe <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      corner_mode <= mode_corner;
      descriptor_mode <= mode_descriptor;
      matching_mode <= mode_matching;
      step <= col_valid;
      window_stepped <= step;
      descriptor_start <= desc_start;
      clear <= match_clear;
      query_strobe <= query_load;
      reference_valid <= ref_valid;
    end
  end

  // Register the pixel buses in corner and descriptor runs
  vfe_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(corner_mode || descriptor_mode),
    .test_mode(test_mode),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    column <= col_pixels;
    apron <= apron_pixels;
  end

  // Register the reference bus in matching runs
  vfe_clock_gate u_match_gate (
    .clk(clk),
    .enable(matching_mode),
    .test_mode(test_mode),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    reference_index <= ref_index;
    reference_bits <= ref_data;
  end

  // Window
  vfe_window u_window (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .step(step),
    .row_start(row_start),
    .column(column),
    .apron(apron),
    .pixels(pixels)
  );

  // Corner score
  for (genvar x = 0; x < CORNER_SPAN; x++) begin : g_neighbourhood
    assign neighbourhood[x] = pixels[CORNER_FIRST_COL + x][CORNER_FIRST_ROW +: CORNER_SPAN];
  end

  vfe_corner u_corner (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .enable(corner_mode),
    .step(window_stepped),
    .threshold(threshold),
    .pixels(neighbourhood),
    .score_valid(score_valid),
    .score(score)
  );

  // Descriptor
  vfe_descriptor u_descriptor (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .start(descriptor_start && descriptor_mode),
    .pixels(pixels),
    .desc_valid(desc_valid),
    .desc_bits(desc_bits)
  );

  // Track references through the Hamming pipeline
  assign match_valid[0] = reference_valid && matching_mode;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid[3:1] <= '0;
    end else begin
      match_valid[3:1] <= match_valid[2:0];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_index_gate
    vfe_clock_gate u_gate (
      .clk(clk),
      .enable(match_valid[s]),
      .test_mode(test_mode),
      .gated_clk(match_stage_clk[s])
    );
  end

  always_ff @(posedge match_stage_clk[0]) begin
    match_index[1] <= reference_index;
  end

  always_ff @(posedge match_stage_clk[1]) begin
    match_index[2] <= match_index[1];
  end

  always_ff @(posedge match_stage_clk[2]) begin
    match_index[3] <= match_index[2];
  end

  // Hamming units
  for (genvar u = 0; u < 4; u++) begin : g_unit
    if (u < HAMMING_UNITS) begin : g_present
      vfe_hamming u_hamming (
        .clk(clk),
        .rst_n(reset_n),
        .test_mode(test_mode),
        .query_load(query_strobe && matching_mode && query_target == u),
        .clear(clear),
        .stage_valid(match_valid),
        .reference_bits(reference_bits),
        .reference_index(match_index[3]),
        .result(unit_result[u])
      );
    end else begin : g_absent
      assign unit_result[u] = '0;
    end
  end

  // Return the selected unit's best two
  always_ff @(posedge match_clk) begin
    result_data <= unit_result[selected_unit];
  end

endmodule
