// Hamming unit with best-two tracking

module vfe_hamming
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic query_load,
  input  logic clear,
  input  logic [3:0] stage_valid,
  input  logic [DESC_BITS-1:0] reference_bits,
  input  logic [REF_INDEX_BITS-1:0] reference_index,
  output logic [MATCH_RESULT_BITS-1:0] result
);

  localparam logic [DIST_BITS-1:0] EMPTY_DISTANCE = '1;
  localparam logic [REF_INDEX_BITS-1:0] EMPTY_INDEX = '1;

  logic query_clk;
  logic best_clk;
  logic best_enable;
  logic [DESC_BITS-1:0] query;
  logic [DIST_BITS-1:0] partial_sum;
  logic [DIST_BITS-1:0] partial_carry;
  logic [DIST_BITS-1:0] distance;
  logic beats_best;
  logic beats_second;
  logic [DIST_BITS-1:0] best_distance;
  logic [REF_INDEX_BITS-1:0] best_index;
  logic [DIST_BITS-1:0] second_distance;
  logic [REF_INDEX_BITS-1:0] second_index;

  // Hold the query
  vfe_clock_gate u_query_gate (
    .clk(clk),
    .enable(query_load),
    .test_mode(test_mode),
    .gated_clk(query_clk)
  );

  always_ff @(posedge query_clk) begin
    query <= reference_bits;
  end

  vfe_popcount u_popcount (
    .clk(clk),
    .test_mode(test_mode),
    .stage_valid(stage_valid[2:0]),
    .query(query),
    .reference_bits(reference_bits),
    .partial_sum(partial_sum),
    .partial_carry(partial_carry)
  );

  // Finish the distance and rank it against the best two
  assign distance = partial_sum + partial_carry;
  assign beats_best = distance < best_distance;
  assign beats_second = distance < second_distance;

  // The gate must also open for a reset, which acts synchronously
  assign best_enable = stage_valid[3] || clear || !rst_n;

  vfe_clock_gate u_best_gate (
    .clk(clk),
    .enable(best_enable),
    .test_mode(test_mode),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n || clear) begin
      best_distance <= EMPTY_DISTANCE;
      best_index <= EMPTY_INDEX;
      second_distance <= EMPTY_DISTANCE;
      second_index <= EMPTY_INDEX;
    end else if (stage_valid[3] && beats_best) begin
      best_distance <= distance;
      best_index <= reference_index;
      second_distance <= best_distance;
      second_index <= best_index;
    end else if (stage_valid[3] && beats_second) begin
      second_distance <= distance;
      second_index <= reference_index;
    end
  end

  assign result = {best_distance, best_index, second_distance, second_index};

endmodule
