// Tile second-index mutant check

module tile_second_index
  import vfe_pkg::*;
#(
  parameter bit FUNCTIONAL = 1'b1,
  parameter bit CHECK_REGISTER = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  input  logic mode_corner,
  input  logic mode_descriptor,
  input  logic mode_matching,
  input  logic [PIXEL_BITS-1:0] corner_threshold,
  input  logic col_valid,
  input  logic col_row_start,
  input  logic [WINDOW*PIXEL_BITS-1:0] col_pixels,
  input  logic [7*PIXEL_BITS-1:0] apron_pixels,
  input  logic desc_start,
  input  logic match_clear,
  input  logic query_load,
  input  logic [1:0] query_unit,
  input  logic ref_valid,
  input  logic [REF_INDEX_BITS-1:0] ref_index,
  input  logic [DESC_BITS-1:0] ref_data,
  input  logic [1:0] result_select
);

  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic score_valid;
  logic [SCORE_BITS-1:0] score;
  logic desc_valid;
  logic [DESC_BITS_PER_CYCLE-1:0] desc_bits;
  logic [MATCH_RESULT_BITS-1:0] result_data;
  logic [MATCH_RESULT_BITS-1:0] result_data_mutant;

  // One tile holds the design and the mutant
  // Unit 2's second index feeds nothing but its result, so the two tiles differ only in that
  // register and in result_data. The copy keeps one of every other register and a second
  // second index and result_data beside the design's.
  vfe_tile u_tile (.*);

  // Start both versions equal
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_tile.g_unit[2].g_present.u_hamming.second_index_mutant
              == u_tile.g_unit[2].g_present.u_hamming.second_index);
      assume (result_data_mutant == result_data);
    end
    if (FUNCTIONAL) begin
      assume (!test_mode);
    end
  end

  // Compare the results in every cycle, selected or not
  // The register's own comparison is the induction's invariant. Runs that must fail leave it
  // out, so that they fail at the port.
  always_comb begin
    if (CHECK_REGISTER) begin
      assert (u_tile.g_unit[2].g_present.u_hamming.second_index_mutant
              == u_tile.g_unit[2].g_present.u_hamming.second_index);
    end
    assert (result_data_mutant == result_data);
  end

endmodule
