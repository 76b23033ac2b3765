// Raster-order merger of the feature queues

module vfe_merger
  import vfe_pkg::*;
  import vfe_feature_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic clear,

  // queue heads
  input  logic [STRIPES-1:0] head_valid,
  input  logic [STRIPES*ENTRY_BITS-1:0] head_entries,
  output logic [STRIPES-1:0] pop,

  // features
  output logic feat_valid,
  input  logic feat_ready,
  output logic [35:0] feat_data,
  output logic frame_features_done,
  output logic [19:0] frame_dropped
);

  localparam logic [2:0] LAST_QUEUE = 3'(STRIPES - 1);

  logic [2:0] queue;
  logic waiting;
  logic [19:0] dropped_total;
  logic [20:0] dropped_sum;
  queue_entry_t head;
  logic take;
  logic push;
  logic skid_valid;
  logic [35:0] skid_data;

  // Take the head of the current queue
  // A feature needs a free skid entry, so feat_ready never reaches the queues.
  assign head = queue_entry_t'(head_entries[queue*ENTRY_BITS +: ENTRY_BITS]);
  assign take = enable && !waiting && head_valid[queue] && (!head.feature || !skid_valid);
  assign push = take && head.feature;
  assign dropped_sum = {1'b0, dropped_total} + 21'(head.dropped);

  for (genvar s = 0; s < STRIPES; s++) begin : g_pop
    assign pop[s] = take && queue == 3'(s);
  end

  // Move to the next queue at each end-of-row marker
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue <= '0;
      waiting <= 1'b0;
      dropped_total <= '0;
      frame_features_done <= 1'b0;
    end else begin
      frame_features_done <= 1'b0;
      if (take && head.row_end) begin
        queue <= queue + 1'b1;
        dropped_total <= dropped_sum[20] ? '1 : dropped_sum[19:0];
        if (head.frame_end && queue == LAST_QUEUE) begin
          waiting <= 1'b1;
        end
      end else if (waiting && !feat_valid && !skid_valid) begin
        waiting <= 1'b0;
        dropped_total <= '0;
        frame_features_done <= 1'b1;
      end
    end
  end

  // Report the frame's dropped count once its last feature has left
  always_ff @(posedge clk) begin
    if (waiting && !feat_valid && !skid_valid) begin
      frame_dropped <= dropped_total;
    end
  end

  // Output register and skid entry
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      feat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (feat_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (push) begin
      feat_valid <= 1'b1;
      skid_valid <= feat_valid && !feat_ready;
    end else if (feat_ready) begin
      feat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && feat_ready) begin
      feat_data <= skid_data;
    end else if (push && (!feat_valid || feat_ready)) begin
      feat_data <= head[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (push && feat_valid && !feat_ready) begin
      skid_data <= head[35:0];
    end
  end

endmodule
