// Hamming unit testbench

module vfe_hamming_tb;
  import vfe_pkg::*;

  localparam int REFS = 3000;
  localparam int UNIT_LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic query_load = 1'b0;
  logic clear = 1'b0;
  logic valid_in = 1'b0;
  logic [3:0] stage_valid;
  logic [2:0] valid_delay = '0;
  logic [255:0] reference_bits = '0;
  logic [10:0] index_in = '0;
  logic [2:0][10:0] index_delay;
  logic [39:0] result;

  vfe_hamming dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .query_load(query_load),
    .clear(clear),
    .stage_valid(stage_valid),
    .reference_bits(reference_bits),
    .reference_index(index_delay[2]),
    .result(result)
  );

  always #5 clk = ~clk;

  // Carry the valid bit and index beside the unit's stages
  assign stage_valid = {valid_delay, valid_in};

  always @(posedge clk) begin
    valid_delay <= rst_n ? {valid_delay[1:0], valid_in} : '0;
    index_delay <= {index_delay[1:0], index_in};
  end

  int seed = 1;
  int break_expectation = 0;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int due_cycle [$];
  logic [39:0] due_result [$];
  logic [255:0] query;
  int best;
  int best_index;
  int second;
  int second_index;

  function automatic int distance(input logic [255:0] a, input logic [255:0] b);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (a[i] != b[i]) count++;
    end
    return count;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int i = 0; i < 8; i++) w[32*i +: 32] = $urandom();
    return w;
  endfunction

  task automatic rank(input int d, input int index);
    if (d < best) begin
      second = best;
      second_index = best_index;
      best = d;
      best_index = index;
    end else if (d < second) begin
      second = d;
      second_index = index;
    end
  endtask

  function automatic logic [39:0] model_result();
    logic [39:0] want;
    want = {9'(best), 11'(best_index), 9'(second), 11'(second_index)};
    want[0] = want[0] ^ (break_expectation != 0);
    return want;
  endfunction

  // Check the best two after every reference at the unit's latency
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
      logic [39:0] want;
      void'(due_cycle.pop_front());
      want = due_result.pop_front();
      if (result !== want) begin
        $error("cycle %0d: result %h, expected %h", cycle, result, want);
        errors++;
      end
      checked++;
    end
  end

  task automatic expect_result(input string where);
    logic [39:0] want;
    want = model_result();
    if (result !== want) begin
      $error("%s: result %h, expected %h", where, result, want);
      errors++;
    end
    checked++;
  endtask

  task automatic start_batch();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    best = 511;
    best_index = 2047;
    second = 511;
    second_index = 2047;
  endtask

  task automatic load_query(input logic [255:0] w);
    query = w;
    query_load = 1'b1;
    reference_bits = w;
    @(negedge clk);
    query_load = 1'b0;
    reference_bits = {256{1'bx}};
  endtask

  task automatic send(input logic [255:0] w, input int index);
    valid_in = 1'b1;
    reference_bits = w;
    index_in = 11'(index);
    rank(distance(query, w), index);
    due_cycle.push_back(cycle + 1 + UNIT_LATENCY);
    due_result.push_back(model_result());
    @(negedge clk);
    valid_in = 1'b0;
    reference_bits = {256{1'bx}};
    index_in = 'x;
  endtask

  task automatic settle();
    repeat (6) @(negedge clk);
  endtask

  initial begin
    logic [255:0] w;
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    if ($test$plusargs("break")) break_expectation = 1;

    // Reset leaves the empty best two
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    best = 511;
    best_index = 2047;
    second = 511;
    second_index = 2047;
    expect_result("after reset");

    // Check the extreme distances
    load_query('0);
    start_batch();
    send('1, 5);
    settle();
    expect_result("distance 256");
    send('0, 6);
    settle();
    expect_result("distance 0");
    send('0, 7);
    settle();
    expect_result("equal distance 0");
    $display("extremes checked");

    // Run random batches with ties and gaps
    for (int batch = 0; batch < 6; batch++) begin
      load_query(random_word());
      start_batch();
      for (int i = 0; i < REFS / 6; i++) begin
        case ($urandom_range(0, 3))
          0: w = random_word();
          1: w = query ^ (256'(1) << $urandom_range(0, 255)) ^ (256'(1) << $urandom_range(0, 255));
          2: w = query ^ {8{32'($urandom_range(1, 3))}};
          default: w = query ^ random_word() & random_word() & random_word();
        endcase
        send(w, i);
        if ($urandom_range(0, 5) == 0) repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      settle();
      expect_result("end of batch");
      $display("batch %0d: best %0d at %0d, second %0d at %0d", batch, best, best_index, second, second_index);
    end

    // Clear a full batch, then reset in the middle of one
    start_batch();
    send(random_word(), 1);
    send(random_word(), 2);
    settle();
    expect_result("before clear");
    start_batch();
    settle();
    expect_result("clear");
    send(random_word(), 3);
    due_cycle.delete();
    due_result.delete();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    best = 511;
    best_index = 2047;
    second = 511;
    second_index = 2047;
    settle();
    expect_result("reset in a batch");

    $display("%0d results checked", checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
