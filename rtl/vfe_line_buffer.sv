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
  input  logic step_prime,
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

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_address;
  logic [DESC_BITS-1:0] macro_wdata;
  logic [DESC_BITS-1:0] macro_rdata;
  logic read_pending;

  logic stepped;
  logic stepped_odd;
  logic stepped_row_start;
  logic [PIXEL_BITS-1:0] pixel;
  logic [PIXEL_BITS-1:0] even_pixel;
  logic [2*HALF_BITS-1:PIXEL_BITS] current_word;
  logic [2*HALF_BITS-1:0] line_word;
  logic [HALF_BITS-1:0] column_lines;

  logic read_clk;
  logic word_clk;
  logic column_clk;

  // Issue the macro command of each step
  // An even column reads the next word ahead, an odd column writes its own word back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      stepped <= 1'b0;
    end else if (mode_matching) begin
      macro_ce <= ref_write || ref_read;
      macro_we <= ref_write;
      stepped <= 1'b0;
    end else begin
      macro_ce <= step_valid || step_prime;
      macro_we <= step_valid && step_col[0];
      stepped <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_matching) begin
      macro_address <= ref_address;
    end else if (step_prime) begin
      macro_address <= '0;
    end else if (step_col[0]) begin
      macro_address <= step_col[8:1];
    end else begin
      macro_address <= step_col[8:1] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= step_pixel;
    stepped_odd <= step_col[0];
    stepped_row_start <= step_col == '0;
  end

  // Form the write-back word from registers
  // Each column drops its oldest line and takes the live pixel as line 13.
  assign line_word = {pixel, current_word[2*HALF_BITS-1:HALF_BITS+PIXEL_BITS], even_pixel, current_word[HALF_BITS-1:PIXEL_BITS]};
  assign macro_wdata = mode_matching ? ref_word : {{(DESC_BITS - 2 * HALF_BITS){1'b0}}, line_word};

  vfe_sram_256x256 u_sram (
    .clk(clk),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_address),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // Register the macro output after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ce && !macro_we;
    end
  end

  vfe_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= macro_rdata;
  end

  // Hold the word of the column pair
  vfe_clock_gate u_word_gate (
    .clk(clk),
    .enable(stepped && !stepped_odd),
    .test_mode(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    current_word <= read_word[2*HALF_BITS-1:PIXEL_BITS];
    even_pixel <= pixel;
  end

  // Send the column to the tile
  assign column_lines = stepped_odd ? current_word[2*HALF_BITS-1:HALF_BITS] : read_word[HALF_BITS-1:0];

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
