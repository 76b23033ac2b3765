// Raster-order merger of the feature queues

module vfe_merger
  import vfe_pkg::*;
  import vfe_feature_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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

  logic [STRIPES-1:0] queue;
  logic waiting;
  logic counting;
  logic [DROPPED_BITS-1:0] row_dropped;
  logic [19:0] dropped_total;
  logic [20:0] dropped_sum;
  logic [ENTRY_BITS-1:0] selected;
  queue_entry_t head;
  logic take;
  logic push;
  logic skid_valid;
  logic [35:0] skid_data;
  logic data_clk;
  logic skid_clk;

  // Take the head of the current queue
  // The queue is held one-hot so that the head is a plain AND-OR of the eight. A feature needs a
  // free skid entry, so feat_ready never reaches the queues.
  always_comb begin
    selected = '0;
    for (int s = 0; s < STRIPES; s++) begin
      selected = selected | (head_entries[s*ENTRY_BITS +: ENTRY_BITS] & {ENTRY_BITS{queue[s]}});
    end
  end

  assign head = queue_entry_t'(selected);
  assign take = enable && !waiting && |(head_valid & queue) && (!head.feature || !skid_valid);
  assign push = take && head.feature;
  assign pop = queue & {STRIPES{take}};

  // Move to the next queue at each end-of-row marker
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue <= STRIPES'(1);
      waiting <= 1'b0;
    end else if (take && head.row_end) begin
      queue <= {queue[STRIPES-2:0], queue[STRIPES-1]};
      if (head.frame_end && queue[STRIPES-1]) begin
        waiting <= 1'b1;
      end
    end else if (waiting && !counting && !feat_valid && !skid_valid) begin
      waiting <= 1'b0;
    end
  end

  // Add each marker's dropped count a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counting <= 1'b0;
    end else begin
      counting <= take && head.row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take && head.row_end) begin
      row_dropped <= head.dropped;
    end
  end

  assign dropped_sum = {1'b0, dropped_total} + 21'(row_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dropped_total <= '0;
      frame_features_done <= 1'b0;
    end else begin
      frame_features_done <= 1'b0;
      if (counting) begin
        dropped_total <= dropped_sum[20] ? '1 : dropped_sum[19:0];
      end else if (waiting && !feat_valid && !skid_valid) begin
        dropped_total <= '0;
        frame_features_done <= 1'b1;
      end
    end
  end

  // Report the frame's dropped count once its last feature has left
  always_ff @(posedge clk) begin
    if (waiting && !counting && !feat_valid && !skid_valid) begin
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

  vfe_clock_gate u_data_gate (
    .clk(clk),
    .enable((skid_valid && feat_ready) || (push && (!feat_valid || feat_ready))),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    feat_data <= skid_valid ? skid_data : head[35:0];
  end

  vfe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(push && feat_valid && !feat_ready),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head[35:0];
  end

endmodule
