// Binary descriptor comparisons

module vfe_descriptor
  import vfe_pkg::*;
  import vfe_pairs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  input  logic [WINDOW-1:0][WINDOW-1:0][PIXEL_BITS-1:0] pixels,
  output logic desc_valid,
  output logic [DESC_BITS_PER_CYCLE-1:0] desc_bits
);

  localparam int GROUPS = DESC_BITS / DESC_BITS_PER_CYCLE;
  localparam int LANES = DESC_BITS_PER_CYCLE;

  logic busy;
  logic [GROUPS-1:0] group;
  logic compare_valid;
  logic operand_clk;
  logic bits_clk;
  logic [LANES-1:0][PIXEL_BITS-1:0] operand_a_next;
  logic [LANES-1:0][PIXEL_BITS-1:0] operand_b_next;
  logic [LANES-1:0][PIXEL_BITS-1:0] operand_a;
  logic [LANES-1:0][PIXEL_BITS-1:0] operand_b;
  logic [LANES-1:0] less;

  // Step through the eight groups of pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      group <= '0;
      compare_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        group <= GROUPS'(1);
      end else begin
        busy <= busy && !group[GROUPS-1];
        group <= group << 1;
      end
      compare_valid <= busy;
      desc_valid <= compare_valid;
    end
  end

  vfe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(busy),
    .test_mode(test_mode),
    .gated_clk(operand_clk)
  );

  vfe_clock_gate u_bits_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_mode(test_mode),
    .gated_clk(bits_clk)
  );

  // Select the pair of each lane for the current group
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [GROUPS-1:0][PIXEL_BITS-1:0] choices_a;
    logic [GROUPS-1:0][PIXEL_BITS-1:0] choices_b;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int PAIR = LANES * g + j;
      localparam int AX = int'(PAIR_AX[4*PAIR +: 4]);
      localparam int AY = int'(PAIR_AY[4*PAIR +: 4]);
      localparam int BX = int'(PAIR_BX[4*PAIR +: 4]);
      localparam int BY = int'(PAIR_BY[4*PAIR +: 4]);
      assign choices_a[g] = group[g] ? pixels[AX][AY] : '0;
      assign choices_b[g] = group[g] ? pixels[BX][BY] : '0;
    end

    always_comb begin
      operand_a_next[j] = '0;
      operand_b_next[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        operand_a_next[j] = operand_a_next[j] | choices_a[g];
        operand_b_next[j] = operand_b_next[j] | choices_b[g];
      end
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Compare the registered operands
  for (genvar j = 0; j < LANES; j++) begin : g_compare
    assign less[j] = operand_a[j] < operand_b[j];
  end

  always_ff @(posedge bits_clk) begin
    desc_bits <= less;
  end

endmodule
