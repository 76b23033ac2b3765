// Result stream formatter

module vfe_output
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] run_config,
  input  logic mode_corner,
  input  logic mode_descriptor,
  input  logic mode_matching,
  input  logic busy,
  input  logic run_abort,

  // corner features
  input  logic feat_valid,
  output logic feat_ready,
  input  logic [35:0] feat_data,
  input  logic frame_features_done,
  input  logic [19:0] frame_dropped,

  // descriptor records
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  input  logic desc_header,
  input  logic desc_record_open,
  input  logic desc_trailer_request,
  input  logic [19:0] desc_dropped,

  // match records
  input  logic match_valid,
  output logic match_ready,
  input  logic [63:0] match_data,
  input  logic match_trailer_request,

  // frame flags
  input  logic frame_short,
  input  logic frame_length_error,
  input  logic frame_final,
  output logic trailer_queued,
  output logic trailer_final,

  // result stream
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready
);

  localparam int COUNT_MAX = (1 << 20) - 1;

  logic space;
  logic corner_trailer;
  logic [19:0] corner_dropped;
  logic aborting;
  logic abort_sent;
  logic send_abort;
  logic send_trailer;
  logic [19:0] dropped;
  logic [63:0] trailer_beat;
  logic [7:0] sequence_number;
  logic [19:0] record_count;
  logic trailer_load;
  logic trailer_last;
  logic closed;
  logic slot_valid;
  logic [63:0] corner_beat;
  logic [63:0] record_data;
  logic [63:0] slot;

  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic beat_record;
  logic push;

  logic [1:0][64:0] skid;
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_pop;
  logic skid_push;
  logic load;
  logic output_clk;

  // Hold a corner frame's trailer until its features are out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_trailer <= 1'b0;
    end else if (run_abort || !busy || trailer_load) begin
      corner_trailer <= 1'b0;
    end else if (frame_features_done && mode_corner) begin
      corner_trailer <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_features_done) begin
      corner_dropped <= frame_dropped;
    end
  end

  // Abort once any started descriptor record is complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_sent <= 1'b0;
    end else if (!run_abort) begin
      abort_sent <= 1'b0;
    end else if (trailer_load) begin
      abort_sent <= 1'b1;
    end
  end

  // Send nothing more once the run's last trailer is queued
  always_ff @(posedge clk) begin
    if (!rst_n || !busy) begin
      closed <= 1'b0;
    end else if (trailer_load && trailer_last) begin
      closed <= 1'b1;
    end
  end

  assign aborting = run_abort && !abort_sent;
  assign send_abort = aborting && !(mode_descriptor && desc_record_open);
  assign send_trailer = !closed && (send_abort || (!run_abort && ((mode_corner && corner_trailer) || (mode_descriptor && desc_trailer_request) || (mode_matching && match_trailer_request))));

  // Form the trailer
  always_comb begin
    dropped = '0;
    if (run_abort) begin
      dropped = '0;
    end else if (mode_corner) begin
      dropped = corner_dropped;
    end else if (mode_descriptor) begin
      dropped = desc_dropped;
    end
  end

  assign trailer_beat = {REC_TRAILER, run_config, run_abort, frame_short && !run_abort, frame_length_error, 7'd0, sequence_number, record_count, dropped};

  // Queue each trailer in a slot of its own
  // A run ends when its trailer is queued, even while the result stream is stalled, and the
  // next run's records wait behind the slot.
  // The queued pulse leaves a cycle after the load, which keeps the load off the run's
  // end and the input's frame start; the slot refuses a second load in that cycle.
  assign trailer_load = send_trailer && !slot_valid;
  assign trailer_last = run_abort || frame_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_queued <= 1'b0;
      trailer_final <= 1'b0;
    end else begin
      trailer_queued <= trailer_load;
      trailer_final <= trailer_load && trailer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (trailer_load) begin
      slot_valid <= 1'b1;
    end else if (space) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_load) begin
      slot <= trailer_beat;
    end
  end

  // Choose the next beat
  // The configuration selects the record source, so the data mux needs only static selects
  // and the trailer slot.
  assign corner_beat = {REC_CORNER, feat_data[35:12], 24'd0, feat_data[11:0]};
  assign record_data = ({64{mode_descriptor}} & desc_data) | ({64{mode_corner}} & corner_beat) | ({64{mode_matching}} & match_data);
  assign beat_data = slot_valid ? slot : record_data;

  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_record = 1'b0;
    if (slot_valid) begin
      beat_valid = 1'b1;
      beat_last = 1'b1;
    end else if (mode_descriptor && (!run_abort || desc_record_open)) begin
      beat_valid = desc_valid;
      beat_record = desc_header;
    end else if (mode_corner && !run_abort && !corner_trailer) begin
      beat_valid = feat_valid && busy;
      beat_record = 1'b1;
    end else if (mode_matching && !run_abort) begin
      beat_valid = match_valid;
      beat_record = 1'b1;
    end
  end

  assign push = beat_valid && space;
  assign feat_ready = space && busy && mode_corner && !run_abort && !corner_trailer && !slot_valid;
  assign desc_ready = space && mode_descriptor && (!run_abort || desc_record_open) && !slot_valid;
  assign match_ready = space && mode_matching && !run_abort && !slot_valid;

  // Count records and trailers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      record_count <= '0;
    end else if (trailer_load) begin
      sequence_number <= sequence_number + 1'b1;
      record_count <= '0;
    end else if (push && beat_record && record_count != 20'(COUNT_MAX)) begin
      record_count <= record_count + 1'b1;
    end
  end

  // Output register and two-entry skid buffer
  // m_axis_tready reaches only the load enables, so a beat offered while it toggles
  // is neither lost nor repeated.
  assign load = !m_axis_tvalid || m_axis_tready;
  assign skid_pop = load && skid_count != '0;
  assign skid_push = push && !(load && skid_count == '0);

  // A clock gate takes the load enable, so the ready pin drives one gate instead of every
  // bit's select.
  vfe_clock_gate u_output_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (skid_count != '0) begin
      m_axis_tvalid <= 1'b1;
      {m_axis_tlast, m_axis_tdata} <= skid[skid_read];
    end else begin
      m_axis_tvalid <= push;
      {m_axis_tlast, m_axis_tdata} <= {beat_last, beat_data};
    end
  end

  // Write every pushed beat behind the buffered ones, so the write needs no ready.
  // A beat that goes straight to the output register is written but not counted.
  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_read ^ skid_count[0]] <= {beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // Accept a beat only while the skid buffer has room for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= {1'b0, skid_count} + {2'b00, push} <= 3'd1;
    end
  end

endmodule
