// Tile pixel window

module vfe_window
  import vfe_pkg::*;
#(
  localparam int SIDE_ROWS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic step,
  input  logic row_start,
  input  logic [WINDOW*PIXEL_BITS-1:0] column,
  input  logic [SIDE_ROWS*PIXEL_BITS-1:0] apron,
  output logic [WINDOW-1:0][WINDOW-1:0][PIXEL_BITS-1:0] pixels
);

  localparam int SIDE_COLS = 6;
  localparam int SIDE_FIRST_ROW = 7;
  localparam int SIDE_FIRST_COL = WINDOW - 1 - SIDE_COLS;
  localparam int COUNT_BITS = $clog2(STRIPE_COLS);
  localparam logic [COUNT_BITS-1:0] SIDE_PHASE_COL = COUNT_BITS'(STRIPE_COLS - SIDE_COLS - 1);

  logic [COUNT_BITS-1:0] column_count;
  logic [COUNT_BITS-1:0] next_count;
  logic side_phase;
  logic side_load;
  logic window_clk;
  logic side_clk;
  logic [SIDE_COLS-1:0][SIDE_ROWS-1:0][PIXEL_BITS-1:0] side;
  logic [WINDOW-1:0][WINDOW-1:0][PIXEL_BITS-1:0] next_pixels;

  // Count stripe columns of the row
  assign next_count = column_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
      side_phase <= 1'b0;
    end else if (step) begin
      if (row_start) begin
        column_count <= '0;
        side_phase <= 1'b0;
      end else begin
        column_count <= next_count;
        side_phase <= next_count >= SIDE_PHASE_COL;
      end
    end
  end

  assign side_load = step && !row_start && side_phase;

  // Gate the window on steps and the side window on its last six columns
  vfe_clock_gate u_window_gate (
    .clk(clk),
    .enable(step),
    .test_mode(test_mode),
    .gated_clk(window_clk)
  );

  vfe_clock_gate u_side_gate (
    .clk(clk),
    .enable(side_load),
    .test_mode(test_mode),
    .gated_clk(side_clk)
  );

  // Shift the neighbour's columns into the side window
  always_ff @(posedge side_clk) begin
    for (int x = 0; x < SIDE_COLS - 1; x++) begin
      side[x] <= side[x + 1];
    end
    side[SIDE_COLS - 1] <= apron;
  end

  // Pick each column's next contents
  // At a row start the side window replaces the corner rows of the six
  // columns left of the new one, so the segment test sees stripe columns -6 to -1.
  for (genvar x = 0; x < WINDOW - 1; x++) begin : g_column
    for (genvar y = 0; y < WINDOW; y++) begin : g_row
      if (x >= SIDE_FIRST_COL && y >= SIDE_FIRST_ROW && y < SIDE_FIRST_ROW + SIDE_ROWS) begin : g_side
        assign next_pixels[x][y] = row_start ? side[x - SIDE_FIRST_COL][y - SIDE_FIRST_ROW] : pixels[x + 1][y];
      end else begin : g_shift
        assign next_pixels[x][y] = pixels[x + 1][y];
      end
    end
  end

  assign next_pixels[WINDOW - 1] = column;

  // Step the window
  always_ff @(posedge window_clk) begin
    pixels <= next_pixels;
  end

endmodule
