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
  input  logic step_extra,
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

  // columns across the stripe edge
  input  logic [WINDOW*PIXEL_BITS-1:0] right_column,
  output logic [WINDOW*PIXEL_BITS-1:0] edge_column,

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
  logic stepped_extra;
  logic stepped_row_start;
  logic stepped_head;
  logic [PIXEL_BITS-1:0] pixel;
  logic [PIXEL_BITS-1:0] even_pixel;
  logic [2*HALF_BITS-1:0] line_word;
  logic [HALF_BITS-1:0] column_lines;
  logic [HALF_BITS-1:0] edge_line;

  logic read_clk;
  logic even_clk;
  logic column_clk;
  logic edge_clk;

  // Issue the macro command of each step
  // An even column reads the next word ahead, an odd column writes its own word back.
  // The extra steps after a descriptor row only read, and the read at extra column 12
  // fetches word 0 again for the next row's first pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_ce <= 1'b0;
      step_we <= 1'b0;
      stepped <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      step_ce <= step_valid && !(step_extra && step_col[0]);
      step_we <= step_valid && step_col[0] && !step_extra;
      stepped <= step_valid;
      read_pending <= ref_read;
    end
  end

  always_ff @(posedge clk) begin
    if (step_col[0]) begin
      step_address <= step_col[8:1];
    end else if (step_extra && step_col == 9'(EDGE_STEPS - 2)) begin
      step_address <= '0;
    end else begin
      step_address <= step_col[8:1] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= step_pixel;
    stepped_odd <= step_col[0];
    stepped_extra <= step_extra;
    stepped_row_start <= step_col == '0 && !step_extra;
    stepped_head <= step_col < 9'(EDGE_STEPS);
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
    .enable(stepped && !stepped_odd && !stepped_extra),
    .test_mode(test_mode),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pixel;
  end

  // Pick the column's lines
  assign column_lines = stepped_odd ? read_word[2*HALF_BITS-1:HALF_BITS] : read_word[HALF_BITS-1:0];

  // Keep the oldest line of the first 14 columns
  // The write-back drops line y - 14 of these columns before the extra steps of the row
  // need it. The register shifts at columns 0 to 13 and again at each extra step, so that
  // byte 0 holds the column that the left neighbour takes next.
  vfe_clock_gate u_edge_gate (
    .clk(clk),
    .enable(stepped && stepped_head),
    .test_mode(test_mode),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_line <= {column_lines[PIXEL_BITS-1:0], edge_line[HALF_BITS-1:PIXEL_BITS]};
  end

  // Offer the column to the left neighbour
  assign edge_column = {column_lines, edge_line[PIXEL_BITS-1:0]};

  // Send the column to the tile
  // At an extra step the tile takes its right neighbour's column instead of its own.
  vfe_clock_gate u_column_gate (
    .clk(clk),
    .enable(stepped),
    .test_mode(test_mode),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (stepped_extra) begin
      col_pixels <= right_column;
    end else begin
      col_pixels <= {pixel, column_lines};
    end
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

  // Arm the checks once reset has been seen
  // The initial value is for simulation only: it keeps the checks quiet from any
  // start state until reset acts, and synthesis drops the unread register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that an extra step never writes the macro
  property extra_step_reads;
    @(posedge clk) disable iff (!checks_armed || !rst_n)
    stepped && stepped_extra |-> !macro_we;
  endproperty

  extra_step_read_only: assert property (extra_step_reads);

endmodule
