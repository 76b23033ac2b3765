// Pixel stream input and frame stepping

module vfe_input
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // pixel stream
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  // run
  input  logic busy,
  input  logic run_start,
  input  logic run_abort,
  input  logic mode_corner,
  input  logic mode_descriptor,
  input  logic mode_matching,
  input  logic [ROW_BITS-1:0] frame_rows,
  input  logic [11:0] match_refs,

  // holds
  input  logic input_hold,
  input  logic desc_hold,

  // step bus
  output logic step_valid,
  output logic step_first,
  output logic step_extra,
  output logic [8:0] step_col,
  output logic [63:0] step_data,
  output logic beat_valid,

  // position of the next step
  output logic step_issue,
  output logic [ROW_BITS-1:0] position_row,
  output logic [8:0] position_col,
  output logic position_extra,

  // frame
  output logic frame_start,
  output logic frame_end,
  output logic frame_short,
  output logic frame_length_error,
  output logic frame_final,
  input  logic trailer_queued
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 66;

  typedef enum logic [2:0] {
    IDLE,
    SEEK,
    START,
    FRAME,
    CLOSE
  } state_t;

  logic [63:0] pin_data;
  logic pin_valid;
  logic pin_last;
  logic pin_user;
  logic ready_taken;
  logic beat_in;

  logic [ROW_BITS-1:0] last_row;
  logic [8:0] last_col;
  logic [8:0] prelast_col;

  logic pin_armed;
  logic pin_done;
  logic [ROW_BITS-1:0] pin_row;
  logic [8:0] pin_col;
  logic pin_at_last;
  logic pin_at_prelast;
  logic done_after;
  logic last_after;
  logic [2:0] fifo_room_needed;
  logic ready_next;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
  logic [DEPTH-1:0] entry_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fifo_count;
  logic [ENTRY_BITS-1:0] head;
  logic head_valid;
  logic head_user;
  logic head_last;
  logic pop;

  state_t state;
  logic [ROW_BITS-1:0] row;
  logic [8:0] col;
  logic extra;
  logic first;
  logic ended;
  logic [2:0] start_count;
  logic corner_hold;
  logic hold;
  logic at_last;
  logic row_end;
  logic take;
  logic extra_step;
  logic extra_end;
  logic frame_done;
  logic discard;
  logic short_end;
  logic enter_start;

  // Register the pins
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
    pin_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_taken <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      ready_taken <= s_axis_tready;
    end
  end

  assign beat_in = pin_valid && ready_taken;

  // Latch the run's frame or batch size
  always_ff @(posedge clk) begin
    if (run_start) begin
      if (mode_matching) begin
        last_row <= ROW_BITS'(QUERIES) + match_refs - 1'b1;
        last_col <= 9'd3;
        prelast_col <= 9'd2;
      end else begin
        last_row <= frame_rows - 1'b1;
        last_col <= 9'(STRIPE_COLS - 1);
        prelast_col <= 9'(STRIPE_COLS - 2);
      end
    end
  end

  // Count the accepted beats of the frame at the pins
  // The stream is stopped one beat ahead of the frame's end, because a beat can be
  // taken in the same cycle in which the last expected one is seen.
  assign pin_at_last = pin_armed && pin_row == last_row && pin_col == last_col;
  assign pin_at_prelast = pin_armed && pin_row == last_row && pin_col == prelast_col;

  always_comb begin
    done_after = pin_done;
    last_after = pin_at_last;
    if (beat_in && pin_user) begin
      done_after = 1'b0;
      last_after = 1'b0;
    end else if (beat_in && pin_armed) begin
      done_after = pin_at_last;
      last_after = pin_at_prelast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_armed <= 1'b0;
      pin_done <= 1'b0;
    end else if (run_start) begin
      pin_armed <= 1'b0;
      pin_done <= 1'b0;
    end else if (beat_in && pin_user) begin
      pin_armed <= 1'b1;
      pin_done <= 1'b0;
    end else if (beat_in && pin_armed) begin
      pin_done <= pin_at_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in && pin_user) begin
      pin_row <= '0;
      pin_col <= 9'd1;
    end else if (beat_in && pin_col == last_col) begin
      pin_row <= pin_row + 1'b1;
      pin_col <= '0;
    end else if (beat_in) begin
      pin_col <= pin_col + 1'b1;
    end
  end

  // Keep room for every beat already granted
  assign fifo_room_needed = fifo_count + {2'b00, beat_in} + {2'b00, s_axis_tready};

  // Take no beat while a frame is prepared, so the stream then flows without a gap
  assign ready_next = busy && !run_abort && (state == SEEK || state == FRAME || state == CLOSE) && !done_after && !(last_after && s_axis_tready) && fifo_room_needed <= 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Queue the accepted beats
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vfe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_in && write_pointer == 2'(i)),
      .test_mode(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {pin_user, pin_last, pin_data};
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_in) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {2'b00, beat_in} - {2'b00, pop};
    end
  end

  assign head = fifo_entry[read_pointer];
  assign head_valid = fifo_count != '0;
  assign head_user = head[65];
  assign head_last = head[64];

  // Decide the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_hold <= 1'b0;
    end else begin
      corner_hold <= input_hold;
    end
  end

  assign hold = run_abort || (mode_corner && corner_hold) || (mode_descriptor && desc_hold);
  assign row_end = col == last_col;
  assign at_last = row_end && row == last_row;
  assign take = head_valid && !hold && !extra && (state == FRAME || (state == SEEK && head_user)) && !(head_user && !first);
  assign short_end = state == FRAME && !extra && head_valid && !hold && head_user && !first;

  // Step on past each row of a descriptor run without a beat
  // These steps come before any further beat, so a frame cut by the next beat's tuser
  // still gets them for its last complete row.
  assign extra_step = state == FRAME && extra && !hold;
  assign extra_end = extra_step && col == 9'(EDGE_STEPS - 1);
  assign frame_done = (take && at_last && !mode_descriptor) || (extra_end && row == last_row);
  assign discard = head_valid && (state == IDLE || (state == SEEK && !head_user));
  assign pop = take || discard;
  assign enter_start = (state == IDLE && run_start) || (state == CLOSE && trailer_queued && !frame_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!busy || run_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (enter_start) begin
            state <= START;
          end
        end
        START: begin
          if (start_count == 3'd4 && !(mode_descriptor && desc_hold)) begin
            state <= SEEK;
          end
        end
        SEEK: begin
          if (frame_done) begin
            state <= CLOSE;
          end else if (take) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          if (short_end || frame_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (trailer_queued) begin
            state <= frame_final ? IDLE : START;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Track the frame position
  // A descriptor row moves on to the next row only after its extra steps.
  always_ff @(posedge clk) begin
    if (enter_start) begin
      row <= '0;
      col <= '0;
    end else if (extra_end || (take && row_end && !mode_descriptor)) begin
      row <= row + 1'b1;
      col <= '0;
    end else if (take && row_end) begin
      col <= '0;
    end else if (take || extra_step) begin
      col <= col + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra <= 1'b0;
    end else if (enter_start || run_abort || !busy || extra_end) begin
      extra <= 1'b0;
    end else if (take && row_end && mode_descriptor) begin
      extra <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      ended <= 1'b0;
      start_count <= '0;
      frame_short <= 1'b0;
      frame_length_error <= 1'b0;
      frame_final <= 1'b0;
    end else begin
      if (enter_start) begin
        first <= 1'b1;
      end else if (take) begin
        first <= 1'b0;
      end

      if (enter_start) begin
        ended <= 1'b0;
      end else if (state == CLOSE) begin
        ended <= 1'b1;
      end

      if (enter_start) begin
        start_count <= '0;
      end else if (state == START && start_count != 3'd4) begin
        start_count <= start_count + 1'b1;
      end

      if (run_start || enter_start) begin
        frame_short <= 1'b0;
        frame_length_error <= 1'b0;
        frame_final <= 1'b0;
      end else begin
        if (short_end) begin
          frame_short <= 1'b1;
        end
        if (frame_done) begin
          frame_final <= 1'b1;
        end
        if (take && head_last != row_end) begin
          frame_length_error <= 1'b1;
        end
      end
    end
  end

  // Drive the step bus
  always_ff @(posedge clk) begin
    step_data <= head[63:0];
    step_col <= col;
    step_first <= first;
    step_extra <= extra;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      beat_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      step_valid <= (take && !mode_matching) || extra_step;
      beat_valid <= take && mode_matching;
      frame_start <= enter_start;
      frame_end <= state == CLOSE && !ended;
    end
  end

  assign step_issue = take || extra_step;
  assign position_row = row;
  assign position_col = col;
  assign position_extra = extra;

endmodule
