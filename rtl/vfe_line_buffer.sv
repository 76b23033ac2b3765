// Stripe line buffer

module vfe_line_buffer
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_matching,

  // step bus
  input  logic step_valid,
  input  logic [8:0] step_col,
  input  logic [PIXEL_BITS-1:0] step_pixel,

  // reference store and read
  input  logic ref_write,
  input  logic ref_read,
  input  logic [7:0] ref_address,
  input  logic [DESC_BITS-1:0] ref_word,

  // column bus to the tile
  output logic col_valid,
  output logic col_row_start,
  output logic [WINDOW*PIXEL_BITS-1:0] col_pixels,

  // registered macro output
  output logic [DESC_BITS-1:0] read_word
);

  localparam int LINES = WINDOW - 1;
  localparam int HALF_BITS = LINES * PIXEL_BITS;

  logic step_ce;
  logic step_we;
  logic [7:0] step_address;
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_address;
  logic [DESC_BITS-1:0] macro_wdata;
  logic [DESC_BITS-1:0] macro_rdata;
  logic read_pending;
  logic read_load;

  logic stepped;
  logic stepped_odd;
  logic stepped_row_start;
  logic [PIXEL_BITS-1:0] pixel;
  logic [PIXEL_BITS-1:0] even_pixel;
  logic [2*HALF_BITS-1:0] line_word;
  logic [HALF_BITS-1:0] column_lines;

  logic read_clk;
  logic even_clk;
  logic column_clk;

  // Issue the macro command of each step
  // An even column reads the next word ahead, an odd column writes its own word back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_ce <= 1'b0;
      step_we <= 1'b0;
      stepped <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      step_ce <= step_valid;
      step_we <= step_valid && step_col[0];
      stepped <= step_valid;
      read_pending <= ref_read;
    end
  end

  always_ff @(posedge clk) begin
    if (step_col[0]) begin
      step_address <= step_col[8:1];
    end else begin
      step_address <= step_col[8:1] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= step_pixel;
    stepped_odd <= step_col[0];
    stepped_row_start <= step_col == '0;
  end

  // Form the write-back word from registers
  // Each column drops its oldest line and takes the live pixel as line 13.
  assign line_word = {pixel, read_word[2*HALF_BITS-1:HALF_BITS+PIXEL_BITS], even_pixel, read_word[HALF_BITS-1:PIXEL_BITS]};

  // Reference commands come straight from the matching sequencer's registers
  assign macro_ce = step_ce || ref_write || ref_read;
  assign macro_we = step_we || ref_write;
  assign macro_address = mode_matching ? ref_address : step_address;
  assign macro_wdata = mode_matching ? ref_word : {{(DESC_BITS - 2 * HALF_BITS){1'b0}}, line_word};

  vfe_sram_256x256 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_address),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // Register the macro output
  // The word read ahead is taken at the odd step, in the cycle before its write-back
  // replaces the macro output, so the pair's word stays in this register for both steps.
  // The first pair of a frame works on whatever the register holds, which only reaches
  // lines above the frame.
  assign read_load = read_pending || (stepped && stepped_odd);

  vfe_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= macro_rdata;
  end

  // Keep the even pixel for the write-back
  vfe_clock_gate u_even_gate (
    .clk(clk),
    .enable(stepped && !stepped_odd),
    .test_mode(test_mode),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pixel;
  end

  // Send the column to the tile
  assign column_lines = stepped_odd ? read_word[2*HALF_BITS-1:HALF_BITS] : read_word[HALF_BITS-1:0];

  vfe_clock_gate u_column_gate (
    .clk(clk),
    .enable(stepped),
    .test_mode(test_mode),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_pixels <= {pixel, column_lines};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_row_start <= 1'b0;
    end else begin
      col_valid <= stepped;
      col_row_start <= stepped && stepped_row_start;
    end
  end

endmodule
