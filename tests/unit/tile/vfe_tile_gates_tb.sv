// Tile clock gate testbench

module vfe_tile_gates_tb;
  import vfe_pkg::*;

  localparam int ROUNDS = 6;
  localparam int REFS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mode_corner = 1'b0;
  logic mode_descriptor = 1'b0;
  logic mode_matching = 1'b0;
  logic [7:0] corner_threshold = 8'd20;
  logic col_valid = 1'b0;
  logic col_row_start = 1'b0;
  logic [119:0] col_pixels = '0;
  logic [55:0] apron_pixels = '0;
  logic score_valid;
  logic [11:0] score;
  logic desc_start = 1'b0;
  logic desc_valid;
  logic [31:0] desc_bits;
  logic match_clear = 1'b0;
  logic query_load = 1'b0;
  logic [1:0] query_unit = '0;
  logic ref_valid = 1'b0;
  logic [10:0] ref_index = '0;
  logic [255:0] ref_data = '0;
  logic [1:0] result_select = '0;
  logic [39:0] result_data;
  logic [2:0] scan_out;

  vfe_tile dut (
    .*,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000)
  );

  always #5 clk = ~clk;

  int seed = 1;
  int break_expectation = 0;
  int cycle = 0;
  int errors = 0;

  int dx [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  int dy [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  // Window as the tile must hold it, and as it would be with every bus value taken
  logic [119:0] window [15];
  logic [119:0] live_window [15];
  logic [119:0] taken;
  logic bus_open = 1'b0;
  logic reset_seen_n = 1'b0;

  int score_due [$];
  int score_want [$];
  int score_checked = 0;
  int score_nonzero = 0;
  int held_checked = 0;
  int held_steps = 0;

  logic [255:0] queries [4];
  logic [255:0] refs [REFS];
  int results_checked = 0;

  // Follow the pixel gate: the buses are taken in a cycle after one with a pixel mode
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (bus_open) taken <= col_pixels;
    bus_open <= reset_seen_n && (mode_corner || mode_descriptor);
    reset_seen_n <= rst_n;
  end

  // Score the centre of a window the plain way
  function automatic int window_score(input logic [119:0] columns [15], input int t);
    int c;
    int v;
    int bright_sum;
    int dark_sum;
    bit bright [16];
    bit dark [16];
    bit run_b;
    bit run_d;
    bit pass;
    c = int'(columns[11][8*10 +: 8]);
    bright_sum = 0;
    dark_sum = 0;
    for (int i = 0; i < 16; i++) begin
      v = int'(columns[11 + dx[i]][8*(10 + dy[i]) +: 8]);
      bright[i] = v > c + t;
      dark[i] = v < c - t;
      if (bright[i]) bright_sum += v - c - t;
      if (dark[i]) dark_sum += c - v - t;
    end
    pass = 0;
    for (int s = 0; s < 16; s++) begin
      run_b = 1;
      run_d = 1;
      for (int k = 0; k < 9; k++) begin
        run_b &= bright[(s + k) % 16];
        run_d &= dark[(s + k) % 16];
      end
      pass |= run_b | run_d;
    end
    if (!pass) return 0;
    return bright_sum > dark_sum ? bright_sum : dark_sum;
  endfunction

  function automatic bit neighbourhood_known(input logic [119:0] columns [15]);
    for (int x = 8; x < 15; x++) begin
      if ($isunknown(columns[x])) return 0;
    end
    return 1;
  endfunction

  // Draw flat ground with lone bright and dark pixels
  function automatic logic [119:0] random_column();
    logic [119:0] column;
    int v;
    for (int i = 0; i < 15; i++) begin
      v = 100 + $urandom_range(0, 3);
      if ($urandom_range(0, 7) == 0) v = $urandom_range(0, 1) ? v + $urandom_range(40, 120) : v - $urandom_range(40, 90);
      column[8*i +: 8] = 8'(v);
    end
    return column;
  endfunction

  // Step the window and note the score due for it
  // With no pixel mode in the cycle before col_valid, the tile shifts in the column it took last.
  task automatic drive_step(input logic [119:0] column);
    int want;
    int live;
    for (int x = 0; x < 14; x++) begin
      window[x] = window[x + 1];
      live_window[x] = live_window[x + 1];
    end
    window[14] = bus_open ? column : taken;
    live_window[14] = column;
    if (!bus_open) held_steps++;
    col_pixels = column;
    col_valid = 1'b1;
    if (mode_corner) begin
      if (neighbourhood_known(window)) begin
        want = window_score(window, int'(corner_threshold));
        live = window_score(live_window, int'(corner_threshold));
        if (want != live) held_checked++;
        score_due.push_back(cycle + 1 + TILE_SCORE_LATENCY);
        score_want.push_back(want);
      end else begin
        score_due.push_back(-(cycle + 1 + TILE_SCORE_LATENCY));
        score_want.push_back(0);
      end
    end
    @(negedge clk);
    col_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Check each score against its due cycle
  always @(posedge clk) begin
    if (cycle > 6 && $isunknown({score_valid, desc_valid})) begin
      $error("cycle %0d: unknown valid output", cycle);
      errors++;
    end
    if (rst_n && score_valid) begin
      if (score_due.size() == 0) begin
        $error("cycle %0d: score_valid with no step in flight", cycle);
        errors++;
      end else begin
        int due;
        int want;
        due = score_due.pop_front();
        want = score_want.pop_front();
        if ((due < 0 ? -due : due) != cycle) begin
          $error("cycle %0d: score due at cycle %0d", cycle, due < 0 ? -due : due);
          errors++;
        end else if (due > 0) begin
          if (int'(score) != want + break_expectation) begin
            $error("cycle %0d: score %0d, expected %0d", cycle, score, want + break_expectation);
            errors++;
          end
          score_checked++;
          if (want != 0) score_nonzero++;
        end
      end
    end
    if (rst_n && desc_valid) begin
      $error("cycle %0d: desc_valid with no descriptor started", cycle);
      errors++;
    end
  end

  // Step through corner runs, the gaps between them and a matching run
  task automatic run_steps();
    $display("steps: %0d rounds, threshold %0d", ROUNDS, corner_threshold);
    for (int round = 0; round < ROUNDS; round++) begin
      mode_corner = 1'b1;
      idle(2);
      for (int n = 0; n < 24; n++) begin
        drive_step(random_column());
        if ($urandom_range(0, 7) == 0) idle($urandom_range(1, 3));
      end
      idle(2);
      mode_corner = 1'b0;
      idle($urandom_range(1, 3));

      // Steps with no run and in a matching run
      for (int n = 0; n < 3; n++) begin
        drive_step(random_column());
        idle($urandom_range(0, 2));
      end
      mode_matching = 1'b1;
      idle(2);
      for (int n = 0; n < 2; n++) drive_step(random_column());
      mode_matching = 1'b0;
      idle(3);

      // The next run starts in the cycle of its first step
      mode_corner = 1'b1;
      drive_step(random_column());
      for (int n = 0; n < 8; n++) drive_step(random_column());
      idle(TILE_SCORE_LATENCY + 2);
      mode_corner = 1'b0;
      idle(2);
    end
    if (score_due.size() != 0) begin
      $error("%0d scores never arrived", score_due.size());
      errors++;
    end
    $display("steps: %0d scores checked, %0d nonzero, %0d steps outside a pixel mode, %0d scores on them that the bus values would change",
             score_checked, score_nonzero, held_steps, held_checked);
  endtask

  // Rank the references the plain way
  function automatic logic [39:0] reference_match(input int unit, input int count);
    int best;
    int best_index;
    int second;
    int second_index;
    int d;
    best = 511;
    best_index = 2047;
    second = 511;
    second_index = 2047;
    for (int i = 0; i < count; i++) begin
      d = $countones(queries[unit] ^ refs[i]);
      if (d < best) begin
        second = best;
        second_index = best_index;
        best = d;
        best_index = i;
      end else if (d < second) begin
        second = d;
        second_index = i;
      end
    end
    return {9'(best), 11'(best_index), 9'(second), 11'(second_index)};
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int i = 0; i < 8; i++) w[32*i +: 32] = $urandom();
    return w;
  endfunction

  task automatic load_queries();
    for (int u = 0; u < 4; u++) begin
      queries[u] = random_word();
      query_load = 1'b1;
      query_unit = 2'(u);
      ref_data = queries[u];
      @(negedge clk);
    end
    query_load = 1'b0;
    ref_data = {256{1'bx}};
    idle(2);
  endtask

  // Send references that lie near the queries, each with a number of random bits flipped
  task automatic send_references(input int count, input int flips);
    logic [255:0] mask;
    for (int i = 0; i < count; i++) begin
      mask = '0;
      for (int b = 0; b < flips; b++) mask[$urandom_range(0, 255)] = 1'b1;
      refs[i] = queries[$urandom_range(0, 3)] ^ mask;
      ref_valid = 1'b1;
      ref_index = 11'(i);
      ref_data = refs[i];
      @(negedge clk);
    end
    ref_valid = 1'b0;
    ref_data = {256{1'bx}};
    idle(TILE_MATCH_LATENCY);
  endtask

  task automatic check_result(input int unit, input logic [39:0] want, input string when);
    result_select = 2'(unit);
    idle(TILE_RESULT_LATENCY);
    if (break_expectation != 0) want[0] = ~want[0];
    if (result_data !== want) begin
      $error("cycle %0d: unit %0d result %h %s, expected %h", cycle, unit, result_data, when, want);
      errors++;
    end
    results_checked++;
  endtask

  // Reset the tile between batches, with no reference in flight
  task automatic run_reset_between_batches();
    logic [39:0] held;
    $display("results: a batch of %0d references, then a reset between batches", REFS);
    mode_matching = 1'b1;
    idle(2);
    match_clear = 1'b1;
    @(negedge clk);
    match_clear = 1'b0;
    load_queries();
    send_references(REFS, 40);
    for (int u = 0; u < 4; u++) check_result(u, reference_match(u, REFS), "after the batch");

    // result_data keeps its value through the reset until the next matching run
    idle(4);
    mode_matching = 1'b0;
    idle(2);
    held = result_data;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    if (result_data !== held) begin
      $error("cycle %0d: result_data %h after the reset, expected the held %h", cycle, result_data, held);
      errors++;
    end

    // Every unit's best two are empty, and a batch without a clear ranks from there
    // Its references lie farther from the queries than the first batch's, so that none
    // would displace a best two left over from before the reset.
    mode_matching = 1'b1;
    idle(2);
    for (int u = 0; u < 4; u++) check_result(u, {40{1'b1}}, "after the reset");
    load_queries();
    send_references(REFS / 4, 90);
    for (int u = 0; u < 4; u++) check_result(u, reference_match(u, REFS / 4), "in a batch after the reset");
    mode_matching = 1'b0;
    $display("results: %0d checked", results_checked);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    if ($test$plusargs("break")) break_expectation = 1;
    corner_threshold = 8'($urandom_range(12, 30));

    idle(4);
    rst_n = 1'b1;
    idle(4);

    run_steps();
    run_reset_between_batches();

    if (errors == 0 && held_checked > 0 && score_nonzero > 0 && results_checked == 12) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
