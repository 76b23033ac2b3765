// Matching sequencing

module vfe_match_seq
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_matching,
  input  logic run_abort,
  input  logic [11:0] match_refs,

  // batch beats
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [1:0] beat_number,
  input  logic [63:0] beat_data,
  input  logic frame_end,
  input  logic frame_short,

  // reference store and read
  output logic [STRIPES-1:0] ref_write,
  output logic [STRIPES-1:0] ref_read,
  output logic [7:0] ref_address,
  output logic [DESC_BITS-1:0] ref_word,

  // broadcast and query load
  output logic bcast_valid,
  output logic [REF_INDEX_BITS-1:0] bcast_index,
  output logic query_valid,
  output logic [STRIPES-1:0] query_tile,
  output logic [1:0] query_unit,
  output logic clear,

  // results
  output logic [1:0] result_select,
  input  logic [STRIPES*MATCH_RESULT_BITS-1:0] tile_result,

  // records
  output logic rec_valid,
  output logic [63:0] rec_data,
  input  logic rec_ready,
  output logic trailer_request,
  input  logic trailer_queued
);

  localparam int UNITS = TILE_HAMMING_UNITS;
  // macro, its output register and the reference register, then the tile, with a cycle spare
  localparam int DRAIN_CYCLES = 3 + TILE_MATCH_LATENCY + 1;
  localparam int STRIPE_BITS = $clog2(STRIPES);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    BCAST,
    DRAIN,
    SELECT,
    RESULT,
    PUSH,
    TRAILER
  } state_t;

  state_t state;
  logic gather_clk;
  logic result_clk;
  logic word_done;
  logic loading_queries;
  logic [STRIPE_BITS-1:0] tile_count;
  logic [1:0] unit_count;
  logic [5:0] query_count;
  logic [REF_INDEX_BITS-1:0] ref_count;
  logic [REF_INDEX_BITS-1:0] last_ref;
  logic last_unit;
  logic [4:0] wait_count;
  logic [STRIPES-1:0][MATCH_RESULT_BITS-1:0] result;

  assign last_ref = REF_INDEX_BITS'(match_refs - 1'b1);
  assign word_done = beat_valid && beat_number == 2'd3;
  assign last_unit = unit_count == 2'(UNITS - 1);

  // Gather four beats into a descriptor
  // The word is complete for one cycle after its fourth beat, which is when the macro
  // write or the query load takes it, so the next beat may already shift in behind it.
  vfe_clock_gate u_gather_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_mode(test_mode),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    ref_word <= {beat_data, ref_word[DESC_BITS-1:64]};
  end

  // Step through the batch
  always_ff @(posedge clk) begin
    if (!rst_n || run_abort || !mode_matching) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid && beat_first) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (frame_end && frame_short) begin
            state <= TRAILER;
          end else if (word_done && !loading_queries && ref_count == last_ref) begin
            state <= BCAST;
          end
        end
        BCAST: begin
          if (ref_count == last_ref) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= RESULT;
        end
        RESULT: begin
          if (wait_count == 5'(TILE_RESULT_LATENCY + 1)) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (rec_ready) begin
            state <= query_count == 6'(QUERIES - 1) ? TRAILER : SELECT;
          end
        end
        TRAILER: begin
          if (trailer_queued) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count queries, references and waits
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      loading_queries <= 1'b1;
      tile_count <= '0;
      unit_count <= '0;
      ref_count <= '0;
    end else if (state == LOAD && word_done && loading_queries) begin
      unit_count <= last_unit ? '0 : unit_count + 1'b1;
      if (last_unit) begin
        tile_count <= tile_count + 1'b1;
      end
      if (last_unit && tile_count == STRIPE_BITS'(STRIPES - 1)) begin
        loading_queries <= 1'b0;
      end
    end else if (state == LOAD && word_done) begin
      ref_count <= ref_count == last_ref ? '0 : ref_count + 1'b1;
    end else if (state == BCAST) begin
      ref_count <= ref_count + 1'b1;
    end else if (state == DRAIN) begin
      tile_count <= '0;
      unit_count <= '0;
    end else if (state == PUSH && rec_ready) begin
      unit_count <= last_unit ? '0 : unit_count + 1'b1;
      if (last_unit) begin
        tile_count <= tile_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN || state == RESULT) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end

    if (state == DRAIN) begin
      query_count <= '0;
    end else if (state == PUSH && rec_ready) begin
      query_count <= query_count + 1'b1;
    end
  end

  // Drive the line buffers and the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n || run_abort) begin
      ref_write <= '0;
      ref_read <= '0;
      bcast_valid <= 1'b0;
      query_valid <= 1'b0;
      clear <= 1'b0;
    end else begin
      ref_write <= state == LOAD && word_done && !loading_queries ? STRIPES'(1) << ref_count[STRIPE_BITS-1:0] : '0;
      ref_read <= state == BCAST ? STRIPES'(1) << ref_count[STRIPE_BITS-1:0] : '0;
      bcast_valid <= state == BCAST;
      query_valid <= state == LOAD && word_done && loading_queries;
      clear <= beat_valid && beat_first;
    end
  end

  always_ff @(posedge clk) begin
    ref_address <= ref_count[REF_INDEX_BITS-1:STRIPE_BITS];
    bcast_index <= ref_count;
    query_tile <= STRIPES'(1) << tile_count;
    query_unit <= unit_count;
  end

  // Read the results in query order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_select <= '0;
    end else if (state == SELECT) begin
      result_select <= unit_count;
    end
  end

  vfe_clock_gate u_result_gate (
    .clk(clk),
    .enable(mode_matching),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= tile_result;
  end

  assign rec_valid = state == PUSH;
  assign rec_data = {REC_MATCH, query_count, result[tile_count], 14'd0};
  assign trailer_request = state == TRAILER;

endmodule
