// Feature path: suppression, queues and merger

module vfe_feature_path
  import vfe_pkg::*;
  import vfe_feature_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_corner,
  input  logic mode_descriptor,
  input  logic run_clear,
  input  logic [12:0] frame_cols,
  input  logic [11:0] score_threshold,

  // scores
  input  logic score_valid,
  input  logic [STRIPES*SCORE_BITS-1:0] scores,
  input  logic [ROW_BITS-1:0] score_row,
  input  logic [8:0] score_col,
  input  logic frame_end,
  input  logic [ROW_BITS-1:0] frame_rows_done,

  // features
  output logic feat_valid,
  input  logic feat_ready,
  output logic [35:0] feat_data,
  output logic frame_features_done,
  output logic [19:0] frame_dropped,
  output logic input_hold,

  // descriptor lists
  input  logic list_write,
  input  logic [23:0] list_entry,
  input  logic list_clear,
  input  logic list_rewind,
  output logic [STRIPES-1:0] list_head_valid,
  output logic [STRIPES*24-1:0] list_heads,
  output logic [STRIPES-1:0] list_done,
  input  logic [STRIPES-1:0] list_pop
);

  localparam logic [7:0] STOP_LEVEL = 8'(QUEUE_DEPTH - QUEUE_STOP_FREE);
  localparam int REGION_START = WINDOW / 2;
  localparam int STRIPE_COL_BITS = $clog2(STRIPE_COLS);

  logic [STRIPES-1:0] nms_write;
  logic [STRIPES*ENTRY_BITS-1:0] nms_entries;
  logic [STRIPES-1:0] head_valid;
  logic [STRIPES*ENTRY_BITS-1:0] head_entries;
  logic [STRIPES-1:0] merger_pop;
  logic [STRIPES-1:0] queue_full;
  logic queue_clear;
  logic queue_rewind;
  logic corner_run_was;
  logic listing;
  logic [23:0] listed_entry;
  logic [2:0] listed_stripe;
  logic listed_left;
  logic [2:0] listed_region;
  queue_entry_t listed;
  vfe_nms u_nms (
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
    .queue_write(nms_write),
    .queue_entries(nms_entries)
  );

  // Empty the queues when a corner run starts and again when it ends, restart the lists for any other run
  // A corner run writes its features and end-of-row markers into the queues that hold the lists,
  // and its pops move only the read pointers. Every corner run ends, normally or after an abort,
  // with mode_corner falling, so the cycle after that empties the queues before any list entry
  // written after the run can reach them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_run_was <= 1'b0;
    end else begin
      corner_run_was <= mode_corner;
    end
  end

  assign queue_clear = list_clear || (run_clear && mode_corner) || (corner_run_was && !mode_corner);
  assign queue_rewind = list_rewind || (run_clear && !mode_corner);

  // Register the listed entries, which arrive from the register block with no hurry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listing <= 1'b0;
    end else begin
      listing <= list_write;
    end
  end

  always_ff @(posedge clk) begin
    if (list_write) begin
      listed_entry <= list_entry;
    end
  end

  // Find the entry's list
  // The first seven columns of every stripe but the first belong to the region on the left.
  assign listed_stripe = listed_entry[11:STRIPE_COL_BITS];
  assign listed_left = listed_entry[STRIPE_COL_BITS-1:0] < STRIPE_COL_BITS'(REGION_START) && listed_stripe != '0;
  assign listed_region = listed_left ? listed_stripe - 1'b1 : listed_stripe;

  always_comb begin
    listed = '0;
    listed.feature = 1'b1;
    listed.row = listed_entry[23:12];
    listed.column = listed_entry[11:0];
  end

  for (genvar s = 0; s < STRIPES; s++) begin : g_queue
    logic write;
    logic [ENTRY_BITS-1:0] write_entry;
    logic pop;
    logic [7:0] stored;

    // Take a listed entry in its region's queue
    assign write = listing ? listed_region == 3'(s) : nms_write[s];
    assign write_entry = listing ? ENTRY_BITS'(listed) : nms_entries[s*ENTRY_BITS +: ENTRY_BITS];
    assign pop = mode_descriptor ? list_pop[s] : merger_pop[s];

    vfe_feature_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .clear(queue_clear),
      .rewind(queue_rewind),
      .write(write),
      .write_entry(write_entry),
      .head_valid(head_valid[s]),
      .head_entry(head_entries[s*ENTRY_BITS +: ENTRY_BITS]),
      .pop(pop),
      .stored(stored),
      .served(list_done[s])
    );

    assign queue_full[s] = stored > STOP_LEVEL;
    assign list_heads[s*24 +: 24] = head_entries[s*ENTRY_BITS + 12 +: 24];
  end

  assign list_head_valid = head_valid;

  // Stop the input while a queue is close to full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_hold <= 1'b0;
    end else begin
      input_hold <= mode_corner && |queue_full;
    end
  end

  vfe_merger u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(mode_corner),
    .clear(run_clear),
    .head_valid(head_valid),
    .head_entries(head_entries),
    .pop(merger_pop),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .frame_features_done(frame_features_done),
    .frame_dropped(frame_dropped)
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

  // Check that the lists and the suppression never share a write
  property list_write_alone;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    listing |-> nms_write == '0;
  endproperty

  list_write_free: assert property (list_write_alone);

endmodule
