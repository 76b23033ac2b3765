// Score registers and step tag

module vfe_score_tag
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_corner,
  input  logic clear,

  // step bus
  input  logic step_valid,
  input  logic step_first,
  input  logic frame_end_in,
  input  logic [ROW_BITS-1:0] frame_rows_in,

  // tile outputs
  input  logic [STRIPES-1:0] tile_score_valid,
  input  logic [STRIPES*SCORE_BITS-1:0] tile_score,

  // to the feature path
  output logic score_valid,
  output logic [STRIPES*SCORE_BITS-1:0] scores,
  output logic [ROW_BITS-1:0] score_row,
  output logic [8:0] score_col,
  output logic frame_end,
  output logic [ROW_BITS-1:0] frame_rows_done
);

  // step bus, macro command, column bus, tile, score register
  localparam int DELAY = 2 + TILE_SCORE_LATENCY + 1;

  logic [DELAY-1:0] tag_valid;
  logic [DELAY-1:0] tag_first;
  logic [DELAY-1:0] tag_end;
  logic [STRIPES-1:0] tile_valid;
  logic score_clk;

  // Delay the tag to meet the scores
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_end <= '0;
    end else begin
      tag_valid <= {tag_valid[DELAY-2:0], step_valid && mode_corner};
      tag_first <= {tag_first[DELAY-2:0], step_valid && step_first};
      tag_end <= {tag_end[DELAY-2:0], frame_end_in && mode_corner};
    end
  end

  assign score_valid = tag_valid[DELAY-1];
  assign frame_end = tag_end[DELAY-1];

  // Register the tile scores
  vfe_clock_gate u_score_gate (
    .clk(clk),
    .enable(mode_corner),
    .test_mode(test_mode),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    scores <= tile_score;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= tile_score_valid;
    end
  end

  // Count the position of each score
  always_ff @(posedge clk) begin
    if (tag_valid[DELAY-2] && tag_first[DELAY-2]) begin
      score_row <= '0;
      score_col <= '0;
    end else if (tag_valid[DELAY-2] && score_col == 9'(STRIPE_COLS - 1)) begin
      score_row <= score_row + 1'b1;
      score_col <= '0;
    end else if (tag_valid[DELAY-2]) begin
      score_col <= score_col + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_end[DELAY-2]) begin
      frame_rows_done <= frame_rows_in;
    end
  end

  // Arm the checks once reset has been seen
  // The initial value is for simulation only: it keeps the checks quiet from any
  // start state until reset acts, and synthesis drops the unread register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the tiles keep their score latency
  property tiles_in_step;
    @(posedge clk) disable iff (!checks_armed || !rst_n || clear)
    score_valid |-> tile_valid == '1;
  endproperty

  assert property (tiles_in_step);

endmodule
