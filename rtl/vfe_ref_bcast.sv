// Reference broadcast

module vfe_ref_bcast
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // line buffer macro outputs
  input  logic [STRIPES*DESC_BITS-1:0] read_words,

  // from the matching sequencer
  input  logic bcast_valid,
  input  logic [REF_INDEX_BITS-1:0] bcast_index,
  input  logic query_valid,
  input  logic [STRIPES-1:0] query_tile,
  input  logic [1:0] query_unit_in,
  input  logic [DESC_BITS-1:0] query_word,
  input  logic clear,

  // to the tiles
  output logic ref_valid,
  output logic [REF_INDEX_BITS-1:0] ref_index,
  output logic [DESC_BITS-1:0] ref_data,
  output logic [STRIPES-1:0] query_load,
  output logic [1:0] query_unit,
  output logic match_clear
);

  // macro, macro output register
  localparam int READ_DELAY = 2;

  logic [READ_DELAY-1:0] read_valid;
  logic [READ_DELAY-1:0][REF_INDEX_BITS-1:0] read_index;
  logic [STRIPES-1:0] macro_select;
  logic [DESC_BITS-1:0] selected;
  logic out_clk;

  // Follow each read to the macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_DELAY-2:0], bcast_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_index <= {read_index[READ_DELAY-2:0], bcast_index};
  end

  // Select the macro that holds the reference
  assign macro_select = STRIPES'(1) << read_index[READ_DELAY-1][2:0];

  always_comb begin
    selected = '0;
    for (int m = 0; m < STRIPES; m++) begin
      selected = selected | ({DESC_BITS{macro_select[m]}} & read_words[DESC_BITS*m +: DESC_BITS]);
    end
  end

  // Register the reference or query before the tiles
  vfe_clock_gate u_out_gate (
    .clk(clk),
    .enable(read_valid[READ_DELAY-1] || query_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (query_valid) begin
      ref_data <= query_word;
    end else begin
      ref_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    ref_index <= read_index[READ_DELAY-1];
    query_unit <= query_unit_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      query_load <= '0;
      match_clear <= 1'b0;
    end else begin
      ref_valid <= read_valid[READ_DELAY-1];
      query_load <= query_valid ? query_tile : '0;
      match_clear <= clear;
    end
  end

endmodule
