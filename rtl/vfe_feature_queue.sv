// Feature queue of one stripe

module vfe_feature_queue
  import vfe_pkg::*;
  import vfe_feature_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clear,
  input  logic rewind,

  // write side
  input  logic write,
  input  logic [ENTRY_BITS-1:0] write_entry,

  // prefetched head
  output logic head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic pop,

  // fill state
  output logic [7:0] stored,
  output logic served
);

  localparam logic [7:0] DEPTH = 8'(QUEUE_DEPTH);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [ENTRY_BITS-1:0] head_slot;
  logic [ENTRY_BITS-1:0] next_slot;
  logic [1:0] slots_full;
  logic arriving;
  logic taken;
  logic [1:0] slots_left;
  logic [1:0] remaining;
  logic fetch;
  logic [63:0] read_word;
  logic unused_padding;
  logic head_clk;
  logic next_clk;

  assign stored = write_pointer - read_pointer;
  assign head_valid = slots_full != 2'd0;
  assign head_entry = head_slot;
  assign served = stored == 8'd0 && slots_full == 2'd0 && !arriving;

  // Fetch ahead into two head slots
  // A word read in one cycle lands in the slots at the end of the next, so the fetch counts the
  // word still arriving and the head taken in this cycle.
  assign taken = pop && head_valid;
  assign slots_left = slots_full - 2'(taken);
  assign remaining = slots_left + 2'(arriving);
  assign fetch = write_pointer != read_pointer && (taken ? slots_full + 2'(arriving) <= 2'd2 : slots_full + 2'(arriving) <= 2'd1) && !clear && !rewind;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || rewind) begin
      read_pointer <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || rewind) begin
      slots_full <= '0;
      arriving <= 1'b0;
    end else begin
      slots_full <= remaining;
      arriving <= fetch;
    end
  end

  vfe_clock_gate u_head_gate (
    .clk(clk),
    .enable(taken || (arriving && slots_left == 2'd0)),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (arriving && slots_left == 2'd0) begin
      head_slot <= read_word[ENTRY_BITS-1:0];
    end else begin
      head_slot <= next_slot;
    end
  end

  vfe_clock_gate u_next_gate (
    .clk(clk),
    .enable(arriving && slots_left == 2'd1),
    .test_mode(test_mode),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot <= read_word[ENTRY_BITS-1:0];
  end

  vfe_sram_128x64 u_entries (
    .clk(clk),
    .test_mode(test_mode),
    .re(fetch),
    .raddr(read_pointer[6:0]),
    .rdata(read_word),
    .we(write),
    .waddr(write_pointer[6:0]),
    .wdata({(64 - ENTRY_BITS)'(0), write_entry})
  );

  assign unused_padding = ^read_word[63:ENTRY_BITS];

  // Arm the checks once reset has been seen
  // The initial value is for simulation only: it keeps the checks quiet from any
  // start state until reset acts, and synthesis drops the unread register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the queue limits
  property no_overflow;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || clear !== 1'b0)
    write |-> stored != DEPTH;
  endproperty

  queue_overflow: assert property (no_overflow);

  property pop_with_head;
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || clear !== 1'b0 || rewind !== 1'b0)
    pop |-> head_valid;
  endproperty

  queue_underflow: assert property (pop_with_head);

endmodule
