// Segment test and corner score

module vfe_corner
  import vfe_pkg::*;
#(
  localparam int SPAN = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  input  logic step,
  input  logic [PIXEL_BITS-1:0] threshold,
  input  logic [SPAN-1:0][SPAN-1:0][PIXEL_BITS-1:0] pixels,
  output logic score_valid,
  output logic [SCORE_BITS-1:0] score
);

  localparam int POINTS = 16;
  localparam int ARC = 9;
  localparam int CENTRE = SPAN / 2;
  localparam int STAGES = TILE_SCORE_LATENCY - 2;

  // circle offsets from the centre, in circular order
  localparam int CIRCLE_DX [POINTS] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE_DY [POINTS] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  logic [STAGES:0] valid;
  logic [STAGES-1:0] stage_clk;

  logic [PIXEL_BITS-1:0] centre;
  logic [PIXEL_BITS:0] upper;
  logic [PIXEL_BITS:0] lower;
  logic [POINTS-1:0] bright_next;
  logic [POINTS-1:0] dark_next;
  logic [POINTS-1:0][PIXEL_BITS-1:0] excess_next;

  logic [POINTS-1:0] bright;
  logic [POINTS-1:0] dark;
  logic [POINTS-1:0][PIXEL_BITS-1:0] excess;

  logic [POINTS-1:0][PIXEL_BITS-1:0] bright_excess;
  logic [POINTS-1:0][PIXEL_BITS-1:0] dark_excess;
  logic [POINTS/2-1:0][PIXEL_BITS:0] bright_pairs;
  logic [POINTS/2-1:0][PIXEL_BITS:0] dark_pairs;
  logic [POINTS/4-1:0][PIXEL_BITS+1:0] bright_quads_next;
  logic [POINTS/4-1:0][PIXEL_BITS+1:0] dark_quads_next;
  logic [POINTS-1:0] bright_arcs;
  logic [POINTS-1:0] dark_arcs;

  logic bright_pass;
  logic dark_pass;
  logic [POINTS/4-1:0][PIXEL_BITS+1:0] bright_quads;
  logic [POINTS/4-1:0][PIXEL_BITS+1:0] dark_quads;

  logic pass;
  logic [SCORE_BITS-1:0] bright_sum;
  logic [SCORE_BITS-1:0] dark_sum;

  logic [SCORE_BITS-1:0] best_sum;
  logic [SCORE_BITS-1:0] delayed_score;

  // Track each step through the pipeline
  assign valid[0] = step && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  assign score_valid = valid[STAGES];

  // Clock each stage only when a step enters it
  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    vfe_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s]),
      .test_mode(test_mode),
      .gated_clk(stage_clk[s])
    );
  end

  // Compare the circle with the centre
  assign centre = pixels[CENTRE][CENTRE];
  assign upper = {1'b0, centre} + {1'b0, threshold};
  assign lower = {1'b0, centre} - {1'b0, threshold};

  for (genvar i = 0; i < POINTS; i++) begin : g_point
    logic [PIXEL_BITS-1:0] point;
    assign point = pixels[CENTRE + CIRCLE_DX[i]][CENTRE + CIRCLE_DY[i]];
    assign bright_next[i] = {1'b0, point} > upper;
    assign dark_next[i] = {1'b0, point} < lower && !lower[PIXEL_BITS];
    assign excess_next[i] = bright_next[i] ? point - upper[PIXEL_BITS-1:0] : lower[PIXEL_BITS-1:0] - point;
  end

  always_ff @(posedge stage_clk[0]) begin
    bright <= bright_next;
    dark <= dark_next;
    excess <= excess_next;
  end

  // Look for nine contiguous points
  for (genvar i = 0; i < POINTS; i++) begin : g_arc
    logic [ARC-1:0] bright_run;
    logic [ARC-1:0] dark_run;
    for (genvar k = 0; k < ARC; k++) begin : g_member
      assign bright_run[k] = bright[(i + k) % POINTS];
      assign dark_run[k] = dark[(i + k) % POINTS];
    end
    assign bright_arcs[i] = &bright_run;
    assign dark_arcs[i] = &dark_run;
  end

  // Sum the excesses in pairs and quads
  for (genvar i = 0; i < POINTS; i++) begin : g_excess
    assign bright_excess[i] = bright[i] ? excess[i] : '0;
    assign dark_excess[i] = dark[i] ? excess[i] : '0;
  end

  for (genvar i = 0; i < POINTS / 2; i++) begin : g_pair
    assign bright_pairs[i] = {1'b0, bright_excess[2*i]} + {1'b0, bright_excess[2*i + 1]};
    assign dark_pairs[i] = {1'b0, dark_excess[2*i]} + {1'b0, dark_excess[2*i + 1]};
  end

  for (genvar i = 0; i < POINTS / 4; i++) begin : g_quad
    assign bright_quads_next[i] = {1'b0, bright_pairs[2*i]} + {1'b0, bright_pairs[2*i + 1]};
    assign dark_quads_next[i] = {1'b0, dark_pairs[2*i]} + {1'b0, dark_pairs[2*i + 1]};
  end

  always_ff @(posedge stage_clk[1]) begin
    bright_pass <= |bright_arcs;
    dark_pass <= |dark_arcs;
    bright_quads <= bright_quads_next;
    dark_quads <= dark_quads_next;
  end

  // Finish both sums
  always_ff @(posedge stage_clk[2]) begin
    pass <= bright_pass || dark_pass;
    bright_sum <= SCORE_BITS'(bright_quads[0]) + SCORE_BITS'(bright_quads[1]) + SCORE_BITS'(bright_quads[2]) + SCORE_BITS'(bright_quads[3]);
    dark_sum <= SCORE_BITS'(dark_quads[0]) + SCORE_BITS'(dark_quads[1]) + SCORE_BITS'(dark_quads[2]) + SCORE_BITS'(dark_quads[3]);
  end

  // Take the larger sum of a passing pixel
  always_ff @(posedge stage_clk[3]) begin
    if (!pass) begin
      best_sum <= '0;
    end else if (bright_sum > dark_sum) begin
      best_sum <= bright_sum;
    end else begin
      best_sum <= dark_sum;
    end
  end

  // Delay the score to the tile's fixed latency
  always_ff @(posedge stage_clk[4]) begin
    delayed_score <= best_sum;
  end

  always_ff @(posedge stage_clk[5]) begin
    score <= delayed_score;
  end

endmodule
