// Non-maximum suppression

module vfe_nms
  import vfe_pkg::*;
  import vfe_feature_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_corner,
  input  logic run_clear,
  input  logic [12:0] frame_cols,
  input  logic [SCORE_BITS-1:0] score_threshold,
  input  logic input_hold,

  // scores
  input  logic score_valid,
  input  logic [STRIPES*SCORE_BITS-1:0] scores,
  input  logic [ROW_BITS-1:0] score_row,
  input  logic [8:0] score_col,
  input  logic frame_end,
  input  logic [ROW_BITS-1:0] frame_rows_done,

  // queue writes
  output logic [STRIPES-1:0] queue_write,
  output logic [STRIPES*ENTRY_BITS-1:0] queue_entries
);

  // Arm the checks once reset has been seen
  // The initial value is for simulation only: it keeps the checks quiet from any
  // start state until reset acts, and synthesis drops the unread register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Beat row 7 carries centre row 3, the first row that is stored; beat row 8 decides it.
  localparam logic [ROW_BITS-1:0] STORE_ROW = ROW_BITS'(7);
  localparam logic [ROW_BITS-1:0] DECIDE_ROW = ROW_BITS'(8);
  localparam logic [8:0] LAST_COL = 9'(STRIPE_COLS - 1);
  localparam int COUNT_BITS = $clog2(ROW_FEATURE_CAP + 1);
  localparam int PENDING_BITS = 10;

  // frame ends and flush steps
  logic event_valid;
  logic [ROW_BITS-1:0] event_rows;
  logic flush_active;
  logic [ROW_BITS-1:0] flush_row;
  logic [8:0] flush_col;
  logic [PENDING_BITS-1:0] empty_frames;
  logic [ROW_BITS-1:0] last_row;
  logic [8:0] last_col;
  logic row_open;
  logic busy;
  logic stepping;
  logic take_flush;
  logic take_empty;
  logic [ROW_BITS-1:0] step_row;

  // decision step
  logic decide_valid;
  logic decide_macro;
  logic decide_centres;
  logic decide_top_zero;
  logic decide_marker;
  logic decide_last;
  logic [ROW_BITS-1:0] decide_row;
  logic [8:0] decide_col;
  logic next_load;

  // queue write steps
  logic result_marker;
  logic result_last;
  logic [ROW_BITS-1:0] result_row;
  logic [8:0] result_col;
  logic marker_valid;
  logic marker_last;
  logic [ROW_BITS-1:0] marker_row;

  // stripe columns shared across the stripe edges
  logic [SCORE_BITS-1:0] new_top [STRIPES];
  logic [SCORE_BITS-1:0] new_mid [STRIPES];
  logic [SCORE_BITS-1:0] new_bottom [STRIPES];
  logic [STRIPES-1:1] edge_partial_next;

  // Choose the step of this cycle
  // Flush steps finish the last row of a frame with zero scores. Beat rows below 7 carry no
  // stored or decided centre, so they are dropped here.
  assign busy = flush_active || empty_frames != '0;
  assign take_flush = flush_active && !input_hold;
  assign take_empty = !flush_active && empty_frames != '0 && !input_hold;
  assign stepping = mode_corner && score_valid && score_row >= STORE_ROW && !busy;
  assign step_row = take_flush ? flush_row : score_row;

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      decide_valid <= 1'b0;
      decide_macro <= 1'b0;
      decide_centres <= 1'b0;
      decide_marker <= 1'b0;
      decide_last <= 1'b0;
    end else begin
      decide_valid <= stepping || take_flush || take_empty;
      decide_macro <= stepping || take_flush;
      decide_centres <= take_flush || (stepping && score_row >= DECIDE_ROW);
      decide_marker <= take_empty || (take_flush && flush_col == LAST_COL) || (stepping && score_row >= DECIDE_ROW && score_col == LAST_COL);
      decide_last <= take_empty || (take_flush && flush_col == LAST_COL);
    end
  end

  always_ff @(posedge clk) begin
    decide_row <= step_row;
    decide_top_zero <= step_row == DECIDE_ROW;
    if (take_flush) begin
      decide_col <= flush_col;
    end else if (take_empty) begin
      decide_col <= LAST_COL;
    end else begin
      decide_col <= score_col;
    end
  end

  // Track the last step for a frame that ends inside a row
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      row_open <= 1'b0;
    end else if (stepping || take_flush) begin
      row_open <= (take_flush ? flush_col : score_col) != LAST_COL;
    end else if (take_empty) begin
      row_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stepping || take_flush) begin
      last_row <= step_row;
      last_col <= take_flush ? flush_col : score_col;
    end
  end

  // Register each frame end
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= mode_corner && frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      event_rows <= frame_rows_done;
    end
  end

  // Start the flush row of a frame with decided rows, count the others
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      flush_active <= 1'b0;
    end else if (event_valid && event_rows >= DECIDE_ROW && !busy) begin
      flush_active <= 1'b1;
    end else if (take_flush && flush_col == LAST_COL) begin
      flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_rows >= DECIDE_ROW && !busy) begin
      flush_row <= event_rows;
      if (row_open && last_row == event_rows) begin
        flush_col <= last_col + 1'b1;
      end else begin
        flush_col <= '0;
      end
    end else if (take_flush) begin
      flush_col <= flush_col + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      empty_frames <= '0;
    end else if (event_valid && event_rows < DECIDE_ROW && !take_empty) begin
      empty_frames <= empty_frames + 1'b1;
    end else if (take_empty && !(event_valid && event_rows < DECIDE_ROW)) begin
      empty_frames <= empty_frames - 1'b1;
    end
  end

  // Pass the step to the queue write stages
  always_ff @(posedge clk) begin
    if (!rst_n || run_clear) begin
      next_load <= 1'b0;
      result_marker <= 1'b0;
      marker_valid <= 1'b0;
    end else begin
      next_load <= decide_valid && decide_macro && !decide_col[0];
      result_marker <= decide_valid && decide_marker;
      marker_valid <= result_marker;
    end
  end

  always_ff @(posedge clk) begin
    result_last <= decide_last;
    result_row <= decide_row - ROW_BITS'(5);
    result_col <= decide_col;
    marker_last <= result_last;
    marker_row <= result_row;
  end

  // Decide each stripe
  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    logic keep;
    logic [SCORE_BITS-1:0] decide_score;

    logic macro_ce;
    logic macro_we;
    logic [7:0] macro_addr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;
    logic unused_padding;

    logic next_clk;
    logic held_clk;
    logic centre_clk;
    logic [SCORE_BITS-1:0] next_even_older;
    logic [SCORE_BITS-1:0] next_even_newer;
    logic [SCORE_BITS-1:0] next_odd_older;
    logic [SCORE_BITS-1:0] next_odd_newer;
    logic [SCORE_BITS-1:0] held_older;
    logic [SCORE_BITS-1:0] held_newer;

    logic [SCORE_BITS-1:0] centre_top;
    logic [SCORE_BITS-1:0] centre_mid;
    logic [SCORE_BITS-1:0] centre_bottom;
    logic [2:0] centre_own;
    logic [2:0] centre_left;
    logic [2:0] new_own;
    logic [2:0] new_left;
    logic [2:0] centre_right;
    logic centre_feature;

    logic [SCORE_BITS-1:0] edge_mid;
    logic [2:0] new_edge_right;
    logic left_edge_feature;
    logic right_edge_feature;

    logic result_feature;
    logic [SCORE_BITS-1:0] result_score;
    logic result_edge;
    logic result_edge_right;
    logic [SCORE_BITS-1:0] result_edge_score;
    logic marker_edge;
    logic marker_edge_right;
    logic [SCORE_BITS-1:0] marker_edge_score;

    logic [COUNT_BITS-1:0] kept;
    logic [DROPPED_BITS-1:0] dropped;
    logic room;
    logic write_feature;
    logic drop_feature;
    queue_entry_t entry;

    // Mask the scores outside the frame's columns
    // Stripe column t of tile s is frame column 512s + t - 3, which is kept from 3 to
    // FRAME_COLS - 4.
    if (s == 0) begin : g_left_edge
      assign keep = {4'd0, score_col} < frame_cols && score_col >= 9'd6;
    end else begin : g_inner
      assign keep = {1'b0, 3'(s), score_col} < frame_cols;
    end

    always_ff @(posedge clk) begin
      if (stepping && keep) begin
        decide_score <= scores[s*SCORE_BITS +: SCORE_BITS];
      end else begin
        decide_score <= '0;
      end
    end

    // Read the next word on an even column, write the finished word back on an odd one
    assign macro_ce = decide_valid && decide_macro;
    assign macro_we = decide_col[0];
    assign macro_addr = decide_col[0] ? decide_col[8:1] : decide_col[8:1] + 1'b1;
    assign macro_wdata = {4'b0, held_newer, 4'b0, decide_score, 4'b0, centre_mid, 4'b0, centre_bottom};

    vfe_sram_256x64 u_lines (
      .clk(clk),
      .test_mode(test_mode),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(macro_wdata),
      .rdata(macro_rdata)
    );

    assign unused_padding = ^{macro_rdata[63:60], macro_rdata[47:44], macro_rdata[31:28], macro_rdata[15:12]};

    vfe_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_load),
      .test_mode(test_mode),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_even_newer <= macro_rdata[11:0];
      next_even_older <= macro_rdata[27:16];
      next_odd_newer <= macro_rdata[43:32];
      next_odd_older <= macro_rdata[59:48];
    end

    vfe_clock_gate u_held_gate (
      .clk(clk),
      .enable(decide_valid && decide_macro && !decide_col[0]),
      .test_mode(test_mode),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_older <= next_odd_older;
      held_newer <= next_odd_newer;
    end

    // Assemble the new column
    // The row above centre row 3 is outside the frame, so its stored line is read as zero.
    always_comb begin
      if (decide_top_zero) begin
        new_top[s] = '0;
      end else if (decide_col[0]) begin
        new_top[s] = held_older;
      end else begin
        new_top[s] = next_even_older;
      end
      new_mid[s] = decide_col[0] ? held_newer : next_even_newer;
      new_bottom[s] = decide_score;
    end

    // Compare the centre with the new column and prepare the new column's own flags
    assign new_own[0] = new_mid[s] >= score_threshold;
    assign new_own[1] = new_mid[s] > new_top[s];
    assign new_own[2] = new_mid[s] >= new_bottom[s];
    assign centre_right[0] = centre_mid > new_top[s];
    assign centre_right[1] = centre_mid >= new_mid[s];
    assign centre_right[2] = centre_mid >= new_bottom[s];
    assign new_left[0] = new_mid[s] > centre_top;
    assign new_left[1] = !centre_right[1];
    assign new_left[2] = new_mid[s] >= centre_bottom;
    assign centre_feature = &centre_own && &centre_left && &centre_right;

    vfe_clock_gate u_centre_gate (
      .clk(clk),
      .enable(decide_valid && decide_macro),
      .test_mode(test_mode),
      .gated_clk(centre_clk)
    );

    always_ff @(posedge centre_clk) begin
      centre_top <= new_top[s];
      centre_mid <= new_mid[s];
      centre_bottom <= new_bottom[s];
      centre_own <= new_own;
      centre_left <= new_left;
    end

    // Keep the first column of the right neighbour for the edge decisions
    // Column -3 of stripe s + 1 is centre 509 of this stripe. Its own and right flags are
    // complete at step 1 of the neighbour, its left flags at step 511 here.
    if (s < STRIPES - 1) begin : g_edge
      logic [SCORE_BITS-1:0] edge_top;
      logic [SCORE_BITS-1:0] edge_bottom;
      logic edge_partial;
      logic new_ge_edge;
      logic edge_clk;

      vfe_clock_gate u_edge_gate (
        .clk(clk),
        .enable(decide_valid && decide_macro && decide_col == 9'd0),
        .test_mode(test_mode),
        .gated_clk(edge_clk)
      );

      always_ff @(posedge edge_clk) begin
        edge_top <= new_top[s+1];
        edge_mid <= new_mid[s+1];
        edge_bottom <= new_bottom[s+1];
      end

      always_ff @(posedge clk) begin
        if (decide_valid && decide_macro && decide_col == 9'd1) begin
          edge_partial <= edge_partial_next[s+1];
        end
      end

      // Decide centres 508 and 509 at the end of the row
      assign new_ge_edge = new_mid[s] >= edge_mid;
      assign new_edge_right[0] = new_mid[s] > edge_top;
      assign new_edge_right[1] = new_ge_edge;
      assign new_edge_right[2] = new_mid[s] >= edge_bottom;
      assign right_edge_feature = edge_partial && edge_mid > new_top[s] && !new_ge_edge && edge_mid >= new_bottom[s];
    end else begin : g_frame_edge
      // Decide centre 508 against the zero scores beyond the last stripe
      assign edge_mid = '0;
      assign new_edge_right[0] = new_mid[s] != '0;
      assign new_edge_right[1] = 1'b1;
      assign new_edge_right[2] = 1'b1;
      assign right_edge_feature = 1'b0;
    end

    if (s > 0) begin : g_partial
      assign edge_partial_next[s] = &centre_own && &centre_right;
    end

    assign left_edge_feature = &new_own && &new_left && &new_edge_right;

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear) begin
        result_feature <= 1'b0;
        result_edge <= 1'b0;
        marker_edge <= 1'b0;
      end else begin
        result_feature <= decide_valid && decide_centres && decide_col >= 9'd2 && centre_feature;
        result_edge <= decide_valid && decide_centres && decide_col == LAST_COL && (left_edge_feature || right_edge_feature);
        marker_edge <= result_edge;
      end
    end

    always_ff @(posedge clk) begin
      result_score <= centre_mid;
      result_edge_right <= right_edge_feature;
      result_edge_score <= right_edge_feature ? edge_mid : new_mid[s];
      marker_edge_right <= result_edge_right;
      marker_edge_score <= result_edge_score;
    end

    // Write features up to the row cap, then the row's marker
    assign room = kept < COUNT_BITS'(ROW_FEATURE_CAP);
    assign write_feature = result_feature && room;
    assign drop_feature = result_feature && !room;

    always_ff @(posedge clk) begin
      if (!rst_n || run_clear || marker_valid) begin
        kept <= '0;
        dropped <= '0;
      end else if (write_feature) begin
        kept <= kept + 1'b1;
      end else if (drop_feature) begin
        dropped <= dropped + 1'b1;
      end
    end

    always_comb begin
      entry = '0;
      if (marker_valid) begin
        entry.dropped = dropped + DROPPED_BITS'(marker_edge && !room);
        entry.frame_end = marker_last;
        entry.row_end = 1'b1;
        entry.feature = marker_edge && room;
        entry.row = marker_row;
        entry.column = {3'(s), 9'd0} + (marker_edge_right ? 12'd509 : 12'd508);
        entry.score = marker_edge_score;
      end else begin
        entry.feature = 1'b1;
        entry.row = result_row;
        entry.column = {3'(s), 9'd0} + {3'd0, result_col} - 12'd4;
        entry.score = result_score;
      end
    end

    assign queue_write[s] = write_feature || marker_valid;
    assign queue_entries[s*ENTRY_BITS +: ENTRY_BITS] = entry;

    // Check the 5-cycle bound on every feature
    // The step that completes the neighbourhood of a centre in stripe column v is v + 4, or
    // 511 for the edge centres, and it sits in the decision stage the cycle after it arrives.
    queue_entry_t written;
    logic unused_written;
    logic [11:0] stripe_offset;
    logic [ROW_BITS-1:0] completing_row;
    logic [8:0] completing_col;

    assign written = queue_entry_t'(queue_entries[s*ENTRY_BITS +: ENTRY_BITS]);
    assign unused_written = ^{written.dropped, written.frame_end, written.row_end, written.score};
    assign stripe_offset = written.column - {3'(s), 9'd0};
    assign completing_row = written.row + ROW_BITS'(5);
    assign completing_col = (stripe_offset == 12'd508 || stripe_offset == 12'd509) ? LAST_COL : 9'(stripe_offset + 12'd4);

    property feature_within_bound;
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
      queue_write[s] && written.feature |->
        ($past(decide_valid && decide_macro, 1) && $past(decide_row, 1) == completing_row && $past(decide_col, 1) == completing_col) ||
        ($past(decide_valid && decide_macro, 2) && $past(decide_row, 2) == completing_row && $past(decide_col, 2) == completing_col) ||
        ($past(decide_valid && decide_macro, 3) && $past(decide_row, 3) == completing_row && $past(decide_col, 3) == completing_col);
    endproperty

    feature_bound: assert property (feature_within_bound);

    property one_write_a_cycle;
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
      !(result_feature && marker_valid);
    endproperty

    write_port_free: assert property (one_write_a_cycle);
  end

  // Check the step order and the frame ends
  property steps_in_order;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
    stepping |->
      (score_row == STORE_ROW && score_col == 9'd0) ||
      (row_open && score_row == last_row && score_col == last_col + 1'b1) ||
      (!row_open && score_row == last_row + 1'b1 && score_col == 9'd0);
  endproperty

  step_order: assert property (steps_in_order);

  property no_step_while_flushing;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
    !(mode_corner && score_valid && score_row >= STORE_ROW && busy);
  endproperty

  flush_alone: assert property (no_step_while_flushing);

  property frame_end_accepted;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
    !(event_valid && event_rows >= DECIDE_ROW && busy) && !(event_valid && &empty_frames);
  endproperty

  frame_end_taken: assert property (frame_end_accepted);

  property open_row_is_last;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || run_clear !== 1'b0)
    event_valid && event_rows >= DECIDE_ROW && row_open |-> last_row == event_rows;
  endproperty

  short_frame_row: assert property (open_row_is_last);

endmodule
