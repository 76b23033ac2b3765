// Pipelined 256-bit Hamming distance

module vfe_popcount
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic [2:0] stage_valid,
  input  logic [DESC_BITS-1:0] query,
  input  logic [DESC_BITS-1:0] reference_bits,
  output logic [DIST_BITS-1:0] partial_sum,
  output logic [DIST_BITS-1:0] partial_carry
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = DESC_BITS / GROUP_BITS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BITS) + 1;
  localparam int BLOCKS = GROUPS / 4;
  localparam int BLOCK_COUNT_BITS = GROUP_COUNT_BITS + 2;

  logic [2:0] stage_clk;
  logic [DESC_BITS-1:0] difference;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count_next;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count;
  logic [BLOCKS-1:0][BLOCK_COUNT_BITS-1:0] block_count_next;
  logic [BLOCKS-1:0][BLOCK_COUNT_BITS-1:0] block_count;
  logic [BLOCKS-1:0][DIST_BITS-1:0] block_wide;
  logic [DIST_BITS-1:0] first_sum;
  logic [DIST_BITS-1:0] first_carry;
  logic [DIST_BITS-1:0] second_sum;
  logic [DIST_BITS-1:0] second_carry;

  // Clock each stage only when a reference enters it
  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    vfe_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[s]),
      .test_mode(test_mode),
      .gated_clk(stage_clk[s])
    );
  end

  // Count differing bits in groups of sixteen
  assign difference = query ^ reference_bits;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_count_next[g] = '0;
      for (int b = 0; b < GROUP_BITS; b++) begin
        group_count_next[g] = group_count_next[g] + GROUP_COUNT_BITS'(difference[GROUP_BITS*g + b]);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    group_count <= group_count_next;
  end

  // Add the group counts in blocks of four
  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    assign block_count_next[k] = BLOCK_COUNT_BITS'(group_count[4*k]) + BLOCK_COUNT_BITS'(group_count[4*k + 1]) + BLOCK_COUNT_BITS'(group_count[4*k + 2]) + BLOCK_COUNT_BITS'(group_count[4*k + 3]);
  end

  always_ff @(posedge stage_clk[1]) begin
    block_count <= block_count_next;
  end

  // Compress the four block counts to a sum and a carry word
  for (genvar k = 0; k < BLOCKS; k++) begin : g_widen
    assign block_wide[k] = DIST_BITS'(block_count[k]);
  end

  assign first_sum = block_wide[0] ^ block_wide[1] ^ block_wide[2];
  assign first_carry = ((block_wide[0] & block_wide[1]) | (block_wide[0] & block_wide[2]) | (block_wide[1] & block_wide[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ block_wide[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & block_wide[3]) | (first_carry & block_wide[3])) << 1;

  always_ff @(posedge stage_clk[2]) begin
    partial_sum <= second_sum;
    partial_carry <= second_carry;
  end

endmodule
