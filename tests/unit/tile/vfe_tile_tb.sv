// Tile testbench

module vfe_tile_tb;
  import vfe_pkg::*;
  import vfe_pairs_pkg::*;

  parameter int UNITS = TILE_HAMMING_UNITS;

  localparam int ROWS = 18;
  localparam int COLS = 512;
  localparam int LEFT = 512;
  localparam int REFS = 600;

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

  // Leave the parameter alone at its default so that a netlist can stand in
  if (UNITS == TILE_HAMMING_UNITS) begin : g_default
    vfe_tile dut (
      .*,
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(3'b000)
    );
  end else begin : g_sized
    vfe_tile #(.HAMMING_UNITS(UNITS)) dut (
      .*,
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(3'b000)
    );
  end

  always #5 clk = ~clk;

  int seed = 1;
  int break_expectation = 0;
  int cycle = 0;
  int errors = 0;

  // frame columns -512 to -1 belong to the left neighbour's stripe
  logic [7:0] frame [ROWS][LEFT + COLS];

  int score_due [$];
  int score_want [$];
  int score_checked = 0;
  int score_nonzero = 0;
  int edge_nonzero = 0;

  int desc_due_first = -1;
  logic [255:0] desc_want;
  int desc_beats = 0;

  int result_due [$];
  int result_unit [$];
  int result_first [$];
  int results_checked = 0;

  logic [255:0] queries [4];
  logic [255:0] refs [REFS];
  int ref_cycle [REFS];
  int ref_count = 0;

  int dx [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  int dy [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  function automatic int pix(input int r, input int c);
    if (r < 0 || r >= ROWS) return 0;
    return int'(frame[r][c + LEFT]);
  endfunction

  // Score a pixel the plain way
  function automatic int reference_score(input int row, input int col, input int t);
    int c;
    int v;
    int bright_sum;
    int dark_sum;
    bit bright [16];
    bit dark [16];
    bit run_b;
    bit run_d;
    bit pass;
    c = pix(row, col);
    bright_sum = 0;
    dark_sum = 0;
    for (int i = 0; i < 16; i++) begin
      v = pix(row + dy[i], col + dx[i]);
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

  // Compare pairs on the window of the step at row y, column t
  function automatic logic [255:0] reference_descriptor(input int y, input int t);
    logic [255:0] bits;
    int ax;
    int ay;
    int bx;
    int by;
    for (int k = 0; k < 256; k++) begin
      ax = int'(PAIR_AX[4*k +: 4]);
      ay = int'(PAIR_AY[4*k +: 4]);
      bx = int'(PAIR_BX[4*k +: 4]);
      by = int'(PAIR_BY[4*k +: 4]);
      bits[k] = pix(y - 14 + ay, t - 14 + ax) < pix(y - 14 + by, t - 14 + bx);
    end
    return bits;
  endfunction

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

  // Fill the frame with flat ground and bright and dark squares
  task automatic draw_frame();
    int r0;
    int c0;
    int size;
    int delta;
    int v;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < LEFT + COLS; c++) begin
        frame[r][c] = 8'(90 + (c % 37) / 4 + $urandom_range(0, 4));
      end
    end
    // Crowd a quarter of the squares around the stripe edge
    for (int n = 0; n < 900; n++) begin
      r0 = $urandom_range(0, ROWS - 1);
      c0 = n % 4 == 0 ? LEFT + $urandom_range(0, 15) - 10 : $urandom_range(0, LEFT + COLS - 1);
      size = $urandom_range(1, 4);
      delta = $urandom_range(25, 150);
      if ($urandom_range(0, 1)) delta = -delta;
      for (int r = r0; r < r0 + size && r < ROWS; r++) begin
        for (int c = c0; c < c0 + size && c < LEFT + COLS; c++) begin
          v = int'(frame[r][c]) + delta;
          frame[r][c] = 8'(v < 0 ? 0 : v > 255 ? 255 : v);
        end
      end
    end
  endtask

  // Step the window by the column of row y, stripe column t
  task automatic drive_step(input int y, input int t, input bit check);
    for (int i = 0; i < 15; i++) begin
      col_pixels[8*i +: 8] = 8'(pix(y - 14 + i, t));
    end
    for (int i = 0; i < 7; i++) begin
      apron_pixels[8*i +: 8] = 8'(pix(y - 6 + i, t - LEFT));
    end
    col_valid = 1'b1;
    col_row_start = t == 0;
    if (mode_corner) begin
      if (check && t < 6 && reference_score(y - 4, t - 3, int'(corner_threshold)) != 0) edge_nonzero++;
      score_due.push_back(check ? cycle + 1 + TILE_SCORE_LATENCY : -(cycle + 1 + TILE_SCORE_LATENCY));
      score_want.push_back(reference_score(y - 4, t - 3, int'(corner_threshold)));
    end
    @(negedge clk);
    col_valid = 1'b0;
    col_row_start = 1'b0;
    col_pixels = {15{8'hxx}};
    apron_pixels = {7{8'hxx}};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Check every output against its due cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 6 && $isunknown({score_valid, desc_valid})) begin
      $error("cycle %0d: unknown valid output", cycle);
      errors++;
    end
    if (rst_n) begin
      if (score_valid) begin
        if (score_due.size() == 0) begin
          $error("cycle %0d: score_valid with no step in flight", cycle);
          errors++;
        end else begin
          int due;
          int want;
          due = score_due.pop_front();
          want = score_want.pop_front();
          if (due < 0) begin
            if (-due != cycle) begin
              $error("cycle %0d: score due at cycle %0d", cycle, -due);
              errors++;
            end
          end else begin
            if (due != cycle) begin
              $error("cycle %0d: score due at cycle %0d", cycle, due);
              errors++;
            end
            if (int'(score) != want + break_expectation) begin
              $error("cycle %0d: score %0d, expected %0d", cycle, score, want + break_expectation);
              errors++;
            end
            score_checked++;
            if (want != 0) score_nonzero++;
          end
        end
      end
      if (desc_valid) begin
        if (desc_due_first < 0 || desc_beats >= 8) begin
          $error("cycle %0d: desc_valid with no descriptor due", cycle);
          errors++;
        end else begin
          if (desc_bits !== desc_want[32*desc_beats +: 32]) begin
            $error("cycle %0d: descriptor beat %0d is %h, expected %h", cycle, desc_beats, desc_bits, desc_want[32*desc_beats +: 32]);
            errors++;
          end
          if (cycle - desc_due_first > TILE_DESC_LATENCY_MAX) begin
            $error("cycle %0d: descriptor beat %0d later than %0d cycles", cycle, desc_beats, TILE_DESC_LATENCY_MAX);
            errors++;
          end
          desc_beats++;
        end
      end
      if (result_due.size() != 0 && result_due[0] == cycle) begin
        logic [39:0] allowed;
        bit found;
        int unit;
        int first;
        void'(result_due.pop_front());
        unit = result_unit.pop_front();
        first = result_first.pop_front();
        found = 0;
        for (int n = first; n <= ref_count; n++) begin
          if (n == 0 || ref_cycle[n - 1] < cycle - TILE_RESULT_LATENCY) begin
            allowed = reference_match(unit, n);
            if (break_expectation != 0) allowed[0] = ~allowed[0];
            if (result_data === allowed) found = 1;
          end
        end
        if (!found) begin
          $error("cycle %0d: unit %0d result %h, expected %h", cycle, unit, result_data, reference_match(unit, first));
          errors++;
        end
        results_checked++;
      end
    end
  end

  // Select a unit's result and note what it must include
  task automatic select_result(input int unit);
    int first;
    result_select = 2'(unit);
    first = 0;
    while (first < ref_count && ref_cycle[first] <= cycle + 1 - TILE_MATCH_LATENCY) first++;
    result_due.push_back(cycle + 1 + TILE_RESULT_LATENCY);
    result_unit.push_back(unit);
    result_first.push_back(first);
    @(negedge clk);
  endtask

  task automatic send_reference(input logic [255:0] data);
    ref_valid = 1'b1;
    ref_index = 11'(ref_count);
    ref_data = data;
    refs[ref_count] = data;
    ref_cycle[ref_count] = cycle + 1;
    ref_count++;
    @(negedge clk);
    ref_valid = 1'b0;
    ref_data = {256{1'bx}};
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int i = 0; i < 8; i++) w[32*i +: 32] = $urandom();
    return w;
  endfunction

  // Flip a given number of random bits
  function automatic logic [255:0] flip_bits(input logic [255:0] w, input int count);
    int b;
    logic [255:0] mask;
    mask = '0;
    while ($countones(mask) < count) begin
      b = $urandom_range(0, 255);
      mask[b] = 1'b1;
    end
    return w ^ mask;
  endfunction

  task automatic run_corner();
    $display("corner: %0d rows, threshold %0d", ROWS, corner_threshold);
    mode_corner = 1'b1;
    idle(2);
    for (int y = 0; y < ROWS; y++) begin
      for (int t = 0; t < COLS; t++) begin
        drive_step(y, t, !(y == 0 && t < 6));
        if ($urandom_range(0, 15) == 0) idle($urandom_range(1, 4));
      end
      if (y % 6 == 5) $display("  row %0d stepped, %0d scores checked", y, score_checked);
    end
    idle(20);
    mode_corner = 1'b0;
    idle(4);
    if (score_due.size() != 0) begin
      $error("%0d scores never arrived", score_due.size());
      errors++;
    end
    $display("corner: %0d scores checked, %0d nonzero, %0d nonzero left of the stripe", score_checked, score_nonzero, edge_nonzero);
  endtask

  task automatic run_descriptor();
    int described;
    mode_descriptor = 1'b1;
    idle(2);
    described = 0;
    for (int y = 0; y < ROWS; y++) begin
      for (int t = 0; t < COLS; t++) begin
        drive_step(y, t, 1'b0);
        if (y >= 14 && t >= 14 && $urandom_range(0, 40) == 0) begin
          if ($urandom_range(0, 1)) idle($urandom_range(1, 3));
          desc_want = reference_descriptor(y, t);
          if (break_expectation != 0) desc_want[0] = ~desc_want[0];
          desc_beats = 0;
          desc_due_first = cycle + 1;
          desc_start = 1'b1;
          @(negedge clk);
          desc_start = 1'b0;
          idle(TILE_DESC_LATENCY_MAX);
          if (desc_beats != 8) begin
            $error("descriptor at row %0d column %0d gave %0d beats", y, t, desc_beats);
            errors++;
          end
          desc_due_first = -1;
          described++;
        end
      end
    end
    idle(4);
    mode_descriptor = 1'b0;
    $display("descriptor: %0d descriptors checked", described);
  endtask

  task automatic run_matching(input int count, input bit early_selects);
    logic [255:0] data;
    mode_matching = 1'b1;
    idle(2);
    match_clear = 1'b1;
    @(negedge clk);
    match_clear = 1'b0;
    ref_count = 0;

    // Load one query a unit
    for (int u = 0; u < UNITS; u++) begin
      queries[u] = random_word();
      query_load = 1'b1;
      query_unit = 2'(u);
      ref_data = queries[u];
      @(negedge clk);
    end
    query_load = 1'b0;
    idle(2);

    // Send references with repeated distances
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 4))
        0: data = random_word();
        1: data = flip_bits(queries[$urandom_range(0, UNITS - 1)], $urandom_range(20, 24));
        2: data = i > 0 ? refs[$urandom_range(0, i - 1)] : random_word();
        default: data = flip_bits(queries[$urandom_range(0, UNITS - 1)], $urandom_range(0, 128));
      endcase
      send_reference(data);
      if ($urandom_range(0, 9) == 0) idle($urandom_range(1, 3));
      if (early_selects && $urandom_range(0, 6) == 0) select_result($urandom_range(0, UNITS - 1));
    end

    // Read every unit after the last reference
    idle(TILE_MATCH_LATENCY);
    for (int u = 0; u < UNITS; u++) begin
      select_result(u);
    end
    idle(4);
    for (int u = 0; u < UNITS; u++) begin
      logic [39:0] final_result;
      final_result = reference_match(u, ref_count);
      $display("matching: unit %0d best %0d at %0d, second %0d at %0d", u, final_result[39:31], final_result[30:20], final_result[19:11], final_result[10:0]);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    if ($test$plusargs("break")) break_expectation = 1;
    corner_threshold = 8'($urandom_range(12, 30));
    draw_frame();

    // Reset
    idle(4);
    rst_n = 1'b1;
    idle(4);

    run_corner();
    run_descriptor();
    run_matching(REFS, 1'b1);
    run_matching(1, 1'b0);
    run_matching(40, 1'b0);

    // Reset in the middle of a batch, then read the cleared units
    mode_matching = 1'b1;
    ref_count = 0;
    for (int i = 0; i < 8; i++) send_reference(random_word());
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    ref_count = 0;
    mode_matching = 1'b1;
    idle(2);
    for (int u = 0; u < UNITS; u++) select_result(u);
    idle(4);
    if (score_valid || desc_valid) begin
      $error("valid output after reset");
      errors++;
    end

    $display("%0d scores, %0d results checked", score_checked, results_checked);
    if (errors == 0 && score_checked > 1000 && results_checked > 10) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
