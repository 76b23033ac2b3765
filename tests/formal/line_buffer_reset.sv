// Line buffer reset check

module line_buffer_reset
  import vfe_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_matching,
  input  logic take,
  input  logic read_next,
  input  logic write_next,
  input  logic step_extra,
  input  logic [8:0] step_col,
  input  logic [PIXEL_BITS-1:0] step_pixel,
  input  logic [WINDOW*PIXEL_BITS-1:0] right_column,
  input  logic [7:0] ref_address,
  input  logic [DESC_BITS-1:0] ref_word
);

  logic core_rst_n;
  logic step_valid;
  logic ref_read;
  logic ref_write;
  logic design_col_valid;
  logic design_col_row_start;
  logic mutant_col_valid;
  logic mutant_col_row_start;
  logic [WINDOW*PIXEL_BITS-1:0] design_col_pixels;
  logic [WINDOW*PIXEL_BITS-1:0] mutant_col_pixels;
  logic [DESC_BITS-1:0] design_read_word;
  logic [DESC_BITS-1:0] mutant_read_word;
  logic [WINDOW*PIXEL_BITS-1:0] design_edge_column;
  logic [WINDOW*PIXEL_BITS-1:0] mutant_edge_column;

  // Synchronize the pin as the top does
  vfe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // Drive the step and reference commands from reset registers
  // The input control and the matching sequencer clear these three in the same cycle as the
  // line buffer, so their next values are left free.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step_valid <= 1'b0;
      ref_read <= 1'b0;
      ref_write <= 1'b0;
    end else begin
      step_valid <= take;
      ref_read <= read_next;
      ref_write <= write_next;
    end
  end

  vfe_line_buffer u_design (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_matching(mode_matching),
    .step_valid(step_valid),
    .step_extra(step_extra),
    .step_col(step_col),
    .step_pixel(step_pixel),
    .ref_write(ref_write),
    .ref_read(ref_read),
    .ref_address(ref_address),
    .ref_word(ref_word),
    .col_valid(design_col_valid),
    .col_row_start(design_col_row_start),
    .col_pixels(design_col_pixels),
    .right_column(right_column),
    .edge_column(design_edge_column),
    .read_word(design_read_word)
  );

  vfe_line_buffer_mutant u_mutant (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_matching(mode_matching),
    .step_valid(step_valid),
    .step_extra(step_extra),
    .step_col(step_col),
    .step_pixel(step_pixel),
    .ref_write(ref_write),
    .ref_read(ref_read),
    .ref_address(ref_address),
    .ref_word(ref_word),
    .col_valid(mutant_col_valid),
    .col_row_start(mutant_col_row_start),
    .col_pixels(mutant_col_pixels),
    .right_column(right_column),
    .edge_column(mutant_edge_column),
    .read_word(mutant_read_word)
  );

  // Count the cycles of the reset pin
  logic [3:0] pin_low = '0;
  logic [3:0] since_start = '0;

  always_ff @(posedge clk) begin
    if (since_start != 4'hf) begin
      since_start <= since_start + 1'b1;
    end
    if (rst_n) begin
      pin_low <= '0;
    end else if (pin_low != 4'hf) begin
      pin_low <= pin_low + 1'b1;
    end
  end

  // Hold the interface's rules
  // Functional operation keeps test_mode low, and the pin is low at power-up and for at
  // least RESET_CYCLES cycles whenever it falls.
  always_comb begin
    assume (!test_mode);
    if (since_start < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
    if (pin_low != '0 && pin_low < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // Mark the cycle after the first edge of each core reset
  logic core_low;
  logic core_low_before;

  always_ff @(posedge clk) begin
    core_low <= !core_rst_n;
    core_low_before <= core_low;
  end

  logic first_reset_cycle;
  logic armed;

  assign first_reset_cycle = core_low && !core_low_before;
  assign armed = since_start > 4'd3;

  // Compare the macro commands, the register loads and the column controls
  always_comb begin
    if (armed) begin
      assert (design_col_valid == mutant_col_valid);
      assert (design_col_row_start == mutant_col_row_start);
      if (!first_reset_cycle) begin
        assert (u_design.step_ce == u_mutant.step_ce);
        assert (u_design.step_we == u_mutant.step_we);
        assert (u_design.stepped == u_mutant.stepped);
        assert (u_design.read_pending == u_mutant.read_pending);
        assert (u_design.macro_ce == u_mutant.macro_ce);
        assert (u_design.macro_we == u_mutant.macro_we);
        assert (u_design.macro_address == u_mutant.macro_address);
        assert (u_design.read_load == u_mutant.read_load);
      end

      // The design leaves its data untouched through every reset cycle after the edge
      if (core_low) begin
        assert (!u_design.macro_ce);
        assert (!u_design.read_load);
        assert (!u_design.stepped);
      end
    end
  end

endmodule
