// Score-line write check

module nms_lines
  import vfe_pkg::*;
#(
  parameter int STRIPE = 4,
  parameter bit FRESH_ROWS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_corner,
  input  logic run_clear,
  input  logic [12:0] frame_cols,
  input  logic [SCORE_BITS-1:0] score_threshold,
  input  logic input_hold,
  input  logic score_valid,
  input  logic [STRIPES*SCORE_BITS-1:0] scores,
  input  logic [ROW_BITS-1:0] score_row,
  input  logic [8:0] score_col,
  input  logic frame_end,
  input  logic [ROW_BITS-1:0] frame_rows_done
);

  localparam logic [ROW_BITS-1:0] STORE_ROW = ROW_BITS'(7);

  logic [STRIPES-1:0] queue_write;
  logic [STRIPES*vfe_feature_pkg::ENTRY_BITS-1:0] queue_entries;

  vfe_nms u_design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .mode_corner(mode_corner),
    .run_clear(run_clear),
    .frame_cols(frame_cols),
    .score_threshold(score_threshold),
    .input_hold(input_hold),
    .score_valid(score_valid),
    .scores(scores),
    .score_row(score_row),
    .score_col(score_col),
    .frame_end(frame_end),
    .frame_rows_done(frame_rows_done),
    .queue_write(queue_write),
    .queue_entries(queue_entries)
  );

  // Count the cycles of the reset
  logic [3:0] since_start = '0;
  logic [3:0] reset_low = '0;

  always_ff @(posedge clk) begin
    if (since_start != 4'hf) begin
      since_start <= since_start + 1'b1;
    end
    if (rst_n) begin
      reset_low <= '0;
    end else if (reset_low != 4'hf) begin
      reset_low <= reset_low + 1'b1;
    end
  end

  // Note each break in the score order
  // A frame end, a core reset, or a run start or abort ends the frame, and the scores that follow
  // restart at the first pixel of a frame.
  logic broken;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear || u_design.event_valid) begin
      broken <= 1'b1;
    end else if (u_design.stepping) begin
      broken <= 1'b0;
    end
  end

  // Hold the rules of the score stream
  // Scores arrive in raster order from row 7, column 0 of a frame. A frame end follows the frame's
  // last step through the same delay line, and a frame of eight rows or more has stepped row 7.
  always_comb begin
    assume (!test_mode);
    if (since_start < 4'd4 || (reset_low != '0 && reset_low < 4'd4)) begin
      assume (!rst_n);
    end
    if (u_design.stepping) begin
      assume ((score_row == STORE_ROW && score_col == '0) ||
              (u_design.row_open && score_row == u_design.last_row && score_col == u_design.last_col + 1'b1) ||
              (!u_design.row_open && score_row == u_design.last_row + 1'b1 && score_col == '0));
      if (FRESH_ROWS && broken) begin
        assume (score_row == STORE_ROW && score_col == '0);
      end
    end
    if (u_design.event_valid) begin
      assume (!u_design.stepping);
      if (u_design.event_rows >= ROW_BITS'(8)) begin
        assume (!broken);
        if (u_design.row_open) begin
          assume (u_design.last_row == u_design.event_rows);
        end
      end
    end
  end

  // Follow one word of the macro
  // An even column's access, a read in the design, writes the word in the mutant. Only the
  // odd column's write-back restores it.
  logic [7:0] word;
  logic access;
  logic even;
  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    word <= word;
  end

  assign access = u_design.g_stripe[STRIPE].macro_ce && u_design.g_stripe[STRIPE].macro_addr == word;
  assign even = !u_design.g_stripe[STRIPE].macro_we;

  always_ff @(posedge clk) begin
    if (access) begin
      stale <= even;
    end
  end

  // Check that a stale word is read only in the stored row of a new frame
  logic armed;

  assign armed = since_start > 4'd3;

  always_comb begin
    if (armed && access && even && stale) begin
      assert (u_design.decide_row == STORE_ROW);
    end
  end

  // Note a core reset or a run start or abort until the next step of the macro
  logic restart;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      restart <= 1'b1;
    end else if (u_design.stepping || u_design.take_flush) begin
      restart <= 1'b0;
    end
  end

  // Bound where the steps can be while the word is stale
  // The word was read at column 2 x word - 2 and is written back at the third step after it,
  // unless the steps started again at row 7 before reaching that column.
  logic [8:0] read_col;
  logic macro_step;

  assign read_col = {word, 1'b0} - 9'd2;
  assign macro_step = u_design.decide_valid && u_design.decide_macro;

  always_comb begin
    if (armed && macro_step) begin
      assert (u_design.last_col == u_design.decide_col && u_design.last_row == u_design.decide_row);
    end
    if (armed && restart) begin
      assert (broken && !u_design.flush_active);
    end
    if (armed && u_design.empty_frames != '0) begin
      assert (broken);
    end
    if (armed && !broken && !u_design.row_open) begin
      assert (u_design.last_col == 9'd511);
    end
    if (armed && u_design.flush_active) begin
      assert ((u_design.row_open && u_design.flush_row == u_design.last_row && u_design.flush_col == u_design.last_col + 1'b1) ||
              (!u_design.row_open && u_design.flush_col == '0 && u_design.last_col == 9'd511));
    end
    if (armed && stale && !restart) begin
      assert ((u_design.last_row == STORE_ROW && u_design.last_col < read_col) ||
              u_design.last_col == read_col ||
              u_design.last_col == read_col + 9'd1 ||
              u_design.last_col == read_col + 9'd2 ||
              (u_design.last_col == read_col + 9'd3 && macro_step));
    end
  end

endmodule
