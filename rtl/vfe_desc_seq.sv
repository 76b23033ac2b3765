// Descriptor sequencing

module vfe_desc_seq
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_descriptor,
  input  logic run_abort,
  input  logic [ROW_BITS-1:0] frame_rows,
  input  logic [12:0] frame_cols,
  input  logic [10:0] list_count,

  // stepping
  input  logic step_issue,
  input  logic [ROW_BITS-1:0] position_row,
  input  logic [8:0] position_col,
  input  logic position_extra,
  input  logic frame_start,
  input  logic frame_end,
  input  logic frame_short,
  output logic desc_hold,

  // feature lists
  input  logic [STRIPES-1:0] list_head_valid,
  input  logic [STRIPES*24-1:0] list_heads,
  input  logic [STRIPES-1:0] list_done,
  output logic [STRIPES-1:0] list_pop,
  output logic list_rewind,

  // tiles
  output logic [STRIPES-1:0] desc_start,
  input  logic [STRIPES-1:0] tile_desc_valid,
  input  logic [STRIPES*DESC_BITS_PER_CYCLE-1:0] tile_desc_bits,

  // records
  output logic rec_valid,
  output logic [63:0] rec_data,
  output logic rec_header,
  input  logic rec_ready,
  output logic record_open,
  output logic trailer_request,
  output logic [19:0] trailer_dropped,
  input  logic trailer_queued
);

  localparam int RADIUS = WINDOW / 2;
  localparam int STRIPE_BITS = $clog2(STRIPES);
  localparam int STEP_BITS = 10;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STRIPE_COLS + EDGE_STEPS - 1);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    SELECT,
    PICKED,
    START_TILE,
    COLLECT,
    HEADER,
    DATA,
    POP,
    LEFT_SELECT,
    LEFT_HEADER,
    LEFT_POP,
    TRAILER
  } state_t;

  state_t state;
  state_t state_next;
  logic serving;
  logic [ROW_BITS-1:0] last_row;
  logic [ROW_BITS:0] row_edge_limit;
  logic [12:0] col_edge_limit;
  logic [STRIPES-1:0][ROW_BITS-1:0] due_row;
  logic [STRIPES-1:0][STEP_BITS-1:0] due_step;
  logic [STRIPES-1:0] entry_edge;
  logic [STRIPES-1:0][1:0] guard;
  logic [STRIPES-1:0] usable;
  logic [STRIPES-1:0] settled;
  logic [STEP_BITS-1:0] position_step;
  logic row_wrapped;
  logic [STRIPES-1:0] finished;
  logic heads_ready;
  logic [STRIPES-1:0] due;
  logic [STRIPES-1:0] mask;
  logic [STRIPES-1:0] lowest;
  logic [STRIPE_BITS-1:0] lowest_index;
  logic [STRIPE_BITS-1:0] current;
  logic current_edge;
  logic [2:0] wait_count;
  logic [2:0] beat_count;
  logic [1:0] data_count;
  logic end_pending;
  logic end_short;
  logic [10:0] served;
  logic [STRIPES-1:0] pop_now;
  logic rewind_now;

  logic [STRIPES-1:0] beat_valid;
  logic [STRIPES-1:0][DESC_BITS_PER_CYCLE-1:0] beat_bits;
  logic [DESC_BITS-1:0] collected;
  logic collect_clk;
  logic beat_clk;
  logic head_clk;
  logic collect_beat;
  logic [23:0] current_entry;
  logic [4:0] collect_cycles;

  // Derive the frame limits once
  always_ff @(posedge clk) begin
    last_row <= frame_rows - 1'b1;
    row_edge_limit <= {1'b0, frame_rows} - 13'(RADIUS + 1);
    col_edge_limit <= frame_cols - 13'(RADIUS + 1);
  end

  // Number the steps of a row from 0 to 525
  // The extra steps after the row's beats carry their own count in the column.
  assign position_step = {position_extra, position_col};

  // Find each list head's step and edge flag
  vfe_clock_gate u_head_gate (
    .clk(clk),
    .enable(mode_descriptor),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  for (genvar s = 0; s < STRIPES; s++) begin : g_head
    logic [ROW_BITS-1:0] head_row;
    logic [COL_BITS-1:0] head_col;
    logic [ROW_BITS:0] row_after;
    logic [STEP_BITS-1:0] head_step;
    logic row_edge;
    logic col_edge;
    logic row_past;
    logic row_at;
    logic row_before;

    assign head_row = list_heads[24*s+12 +: 12];
    assign head_col = list_heads[24*s +: 12];
    assign row_after = {1'b0, head_row} + 13'(RADIUS);
    assign row_edge = head_row < ROW_BITS'(RADIUS) || $signed({1'b0, head_row}) > $signed(row_edge_limit);
    assign col_edge = head_col < COL_BITS'(RADIUS) || $signed({1'b0, head_col}) > $signed(col_edge_limit);

    // Step t of tile s centres the window on frame column 512s + t - 7
    assign head_step = STEP_BITS'(head_col + COL_BITS'(RADIUS) - COL_BITS'(STRIPE_COLS * s));

    always_ff @(posedge head_clk) begin
      due_row[s] <= row_after > {1'b0, last_row} ? last_row : row_after[ROW_BITS-1:0];
      due_step[s] <= head_step;
      entry_edge[s] <= row_edge || col_edge;
    end

    // Compare the row a cycle ahead
    // The flags lag the row by a cycle, so in the cycle after the end of a row they are read
    // as those of the next row.
    always_ff @(posedge head_clk) begin
      row_past <= position_row > due_row[s];
      row_at <= position_row == due_row[s];
      row_before <= position_row + 1'b1 == due_row[s];
    end

    // Ignore the head for a few cycles after a pop or rewind, until the list has fetched the next one
    // A head is settled one cycle after it is usable, once the row flags follow it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        guard[s] <= '0;
        usable[s] <= 1'b0;
        settled[s] <= 1'b0;
        finished[s] <= 1'b0;
      end else if (pop_now[s] || rewind_now) begin
        guard[s] <= 2'd3;
        usable[s] <= 1'b0;
        settled[s] <= 1'b0;
        finished[s] <= 1'b0;
      end else begin
        if (guard[s] != '0) begin
          guard[s] <= guard[s] - 1'b1;
        end
        usable[s] <= guard[s] == '0 && list_head_valid[s];
        settled[s] <= usable[s];
        finished[s] <= guard[s] == '0 && !list_head_valid[s] && list_done[s];
      end
    end

    assign due[s] = settled[s] && (row_wrapped ? row_past || row_at || (row_before && position_step >= due_step[s]) : row_past || (row_at && position_step >= due_step[s]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wrapped <= 1'b0;
    end else begin
      row_wrapped <= step_issue && position_step == LAST_STEP;
    end
  end

  assign heads_ready = &(settled | finished);
  assign desc_hold = serving || !heads_ready || end_pending;

  // Take the due regions in order
  assign lowest = mask & (~mask + 1'b1);

  always_comb begin
    lowest_index = '0;
    for (int s = STRIPES - 1; s >= 0; s--) begin
      if (mask[s]) begin
        lowest_index = STRIPE_BITS'(s);
      end
    end
  end

  assign pop_now = (state == POP && !run_abort) || state == LEFT_POP ? STRIPES'(1) << current : '0;
  assign rewind_now = frame_start && mode_descriptor;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (step_issue && due != '0) begin
          state_next = WAIT;
        end else if (end_pending && end_short) begin
          state_next = TRAILER;
        end else if (end_pending) begin
          state_next = LEFT_SELECT;
        end
      end
      WAIT: begin
        if (wait_count == 3'd3) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        state_next = mask == '0 ? IDLE : PICKED;
      end
      PICKED: begin
        state_next = current_edge ? HEADER : START_TILE;
      end
      START_TILE: begin
        state_next = COLLECT;
      end
      COLLECT: begin
        if (collect_beat && beat_count == 3'd7) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (rec_ready) begin
          state_next = current_edge ? POP : DATA;
        end
      end
      DATA: begin
        if (rec_ready && data_count == 2'd3) begin
          state_next = run_abort ? IDLE : POP;
        end
      end
      POP: begin
        state_next = SELECT;
      end
      LEFT_SELECT: begin
        if (finished[current] && current == STRIPE_BITS'(STRIPES - 1)) begin
          state_next = TRAILER;
        end else if (usable[current]) begin
          state_next = LEFT_HEADER;
        end
      end
      LEFT_HEADER: begin
        if (rec_ready) begin
          state_next = LEFT_POP;
        end
      end
      LEFT_POP: begin
        state_next = LEFT_SELECT;
      end
      TRAILER: begin
        if (trailer_queued) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (!mode_descriptor || (run_abort && state != DATA)) begin
      state_next = IDLE;
    end
  end

  // Register the state with its hold and trailer flags, which the input and the
  // formatter take straight from flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      serving <= 1'b0;
      trailer_request <= 1'b0;
    end else begin
      state <= state_next;
      serving <= state_next != IDLE;
      trailer_request <= state_next == TRAILER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_descriptor || run_abort) begin
      end_pending <= 1'b0;
    end else if (frame_end) begin
      end_pending <= 1'b1;
    end else if (state == IDLE && state_next != IDLE && state_next != WAIT) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      end_short <= frame_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_descriptor || run_abort) begin
      mask <= '0;
    end else if (state == IDLE && state_next == WAIT) begin
      mask <= due;
    end else if (state == POP) begin
      mask <= mask & ~(STRIPES'(1) << current);
    end
  end

  // Track the region being served
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      current <= lowest_index;
      current_edge <= (lowest & entry_edge) != '0;
    end else if (state == IDLE) begin
      current <= '0;
    end else if (state == LEFT_SELECT && finished[current]) begin
      current <= current + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      wait_count <= '0;
    end else if (state == WAIT) begin
      wait_count <= wait_count + 1'b1;
    end

    if (state == START_TILE) begin
      beat_count <= '0;
    end else if (collect_beat) begin
      beat_count <= beat_count + 1'b1;
    end

    if (state == HEADER) begin
      data_count <= '0;
    end else if (state == DATA && rec_ready) begin
      data_count <= data_count + 1'b1;
    end
  end

  // Count the entries served in the frame
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      served <= '0;
    end else if (pop_now != '0) begin
      served <= served + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      trailer_dropped <= end_short ? 20'(list_count - served) : '0;
    end
  end

  // Drive the lists and the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_pop <= '0;
      list_rewind <= 1'b0;
      desc_start <= '0;
    end else begin
      list_pop <= pop_now;
      list_rewind <= rewind_now;
      desc_start <= state == START_TILE ? STRIPES'(1) << current : '0;
    end
  end

  // Collect the descriptor beats of the serving tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= tile_desc_valid;
    end
  end

  vfe_clock_gate u_beat_gate (
    .clk(clk),
    .enable(mode_descriptor),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_bits <= tile_desc_bits;
  end

  assign collect_beat = state == COLLECT && beat_valid[current];

  vfe_clock_gate u_collect_gate (
    .clk(clk),
    .enable(collect_beat),
    .test_mode(test_mode),
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collected <= {beat_bits[current], collected[DESC_BITS-1:DESC_BITS_PER_CYCLE]};
  end

  // Form the header and data beats
  always_ff @(posedge head_clk) begin
    current_entry <= list_heads[24*current +: 24];
  end

  assign rec_valid = state == HEADER || state == DATA || state == LEFT_HEADER;
  assign rec_header = state == HEADER || state == LEFT_HEADER;
  assign rec_data = state == DATA ? collected[64*data_count +: 64] : {REC_DESC_HEADER, current_entry, 35'd0, current_edge || state == LEFT_HEADER};
  assign record_open = state == DATA;

  // Arm the checks once reset has been seen
  // The initial value is for simulation only: it keeps the checks quiet from any
  // start state until reset acts, and synthesis drops the unread register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that every tile answers within its descriptor latency
  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      collect_cycles <= collect_cycles + 1'b1;
    end else begin
      collect_cycles <= '0;
    end
  end

  property descriptor_in_time;
    @(posedge clk) disable iff (!checks_armed || !rst_n || run_abort)
    state == COLLECT |-> collect_cycles <= 5'(TILE_DESC_LATENCY_MAX + 2);
  endproperty

  assert property (descriptor_in_time);

  // Check that every entry without the edge flag is served at its due step
  // Only entries clamped to the last row can be late, and those are flagged.
  logic [ROW_BITS-1:0] served_row;
  logic [STEP_BITS-1:0] served_step;

  always_ff @(posedge clk) begin
    if (state == IDLE && state_next == WAIT) begin
      served_row <= position_row;
      served_step <= position_step;
    end
  end

  property served_when_due;
    @(posedge clk) disable iff (!checks_armed || !rst_n || run_abort)
    state == PICKED && !current_edge |-> due_row[current] == served_row && due_step[current] == served_step;
  endproperty

  assert property (served_when_due);

endmodule
