// Feature path unit testbench

module tb_feature_path;
  import vfe_pkg::*;
  import vfe_feature_pkg::*;

  localparam int MAX_ROWS = 20;
  localparam int COLS = STRIPES * STRIPE_COLS;
  localparam int SCORE_DELAY = 12;
  localparam int REGION_START = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT ports
  logic mode_corner = 1'b1;
  logic mode_descriptor = 1'b0;
  logic run_clear = 1'b0;
  logic [12:0] frame_cols = 13'd4096;
  logic [11:0] score_threshold = 12'd1;
  logic score_valid = 1'b0;
  logic [STRIPES*SCORE_BITS-1:0] scores = '0;
  logic [ROW_BITS-1:0] score_row = '0;
  logic [8:0] score_col = '0;
  logic frame_end = 1'b0;
  logic [ROW_BITS-1:0] frame_rows_done = '0;
  logic feat_valid;
  logic feat_ready = 1'b1;
  logic [35:0] feat_data;
  logic frame_features_done;
  logic [19:0] frame_dropped;
  logic input_hold;
  logic list_write = 1'b0;
  logic [23:0] list_entry = '0;
  logic list_clear = 1'b0;
  logic list_rewind = 1'b0;
  logic [STRIPES-1:0] list_head_valid;
  logic [STRIPES*24-1:0] list_heads;
  logic [STRIPES-1:0] list_done;
  logic [STRIPES-1:0] list_pop = '0;

  vfe_feature_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .run_clear(run_clear),
    .frame_cols(frame_cols),
    .score_threshold(score_threshold),
    .score_valid(score_valid),
    .scores(scores),
    .score_row(score_row),
    .score_col(score_col),
    .frame_end(frame_end),
    .frame_rows_done(frame_rows_done),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .frame_features_done(frame_features_done),
    .frame_dropped(frame_dropped),
    .input_hold(input_hold),
    .list_write(list_write),
    .list_entry(list_entry),
    .list_clear(list_clear),
    .list_rewind(list_rewind),
    .list_head_valid(list_head_valid),
    .list_heads(list_heads),
    .list_done(list_done),
    .list_pop(list_pop)
  );

  // test options
  int seed_value = 1;
  bit break_expectation = 0;
  bit delay_write = 0;
  bit ignore_hold = 0;
  bit break_region = 0;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // frame under construction
  shortint raw [MAX_ROWS][COLS];
  int rows;
  int width;
  int threshold;
  int cut_beats = 0;

  // expected features, in output order
  typedef struct {
    int frame;
    int row;
    int column;
    int score;
  } feature_t;

  feature_t expected [$];
  int expected_dropped [$];
  int frames_sent = 0;
  int frames_done = 0;
  int features_seen = 0;

  // steps waiting to be issued
  typedef struct {
    bit frame_end;
    int row;
    int col;
    int rows_done;
    logic [STRIPES*SCORE_BITS-1:0] scores;
  } step_t;

  step_t pending [$];
  int gap_percent = 0;
  int ready_percent = 100;
  bit hold_seen = 1'b0;
  int hold_cycles = 0;
  int issued_steps = 0;
  int issue_cycles = 0;

  // delay line from the issue to the feature path's inputs
  step_t line [SCORE_DELAY];
  bit line_valid [SCORE_DELAY];

  // Masked score of the reference frame
  // The beats of a row cut by the next frame still reach the suppression, so the unit decides
  // the last row against the scores that those beats carried.
  function automatic int masked(int r, int c);
    if (c < 3 || c > width - 4) begin
      return 0;
    end
    if (r == rows - 4 && (c + 3) % STRIPE_COLS < cut_beats) begin
      return raw[r][c];
    end
    if (r < 3 || r > rows - 5) begin
      return 0;
    end
    return raw[r][c];
  endfunction

  // Decide one centre with the interface's tie rule
  function automatic bit is_feature(int r, int c);
    int centre;
    centre = masked(r, c);
    if (centre < threshold || centre == 0) begin
      return 0;
    end
    for (int dc = -1; dc <= 1; dc++) begin
      if (!(centre > masked(r - 1, c + dc))) return 0;
      if (!(centre >= masked(r + 1, c + dc))) return 0;
    end
    if (!(centre > masked(r, c - 1))) return 0;
    if (!(centre >= masked(r, c + 1))) return 0;
    return 1;
  endfunction

  // Build the expected features of the frame in raster and region order
  task automatic expect_frame();
    int dropped;
    int kept;
    feature_t feature;
    dropped = 0;
    for (int r = 3; r <= rows - 5; r++) begin
      for (int q = 0; q < STRIPES; q++) begin
        kept = 0;
        for (int c = STRIPE_COLS * q - 2; c <= STRIPE_COLS * q + 509; c++) begin
          if (c >= 0 && c < COLS && is_feature(r, c)) begin
            if (kept < ROW_FEATURE_CAP) begin
              feature.frame = frames_sent;
              feature.row = r;
              feature.column = c;
              feature.score = masked(r, c);
              expected.push_back(feature);
              kept++;
            end else begin
              dropped++;
            end
          end
        end
      end
    end
    expected_dropped.push_back(dropped);
  endtask

  // Queue the steps of the frame: beat row y carries centre row y - 4, column 512s + t - 3
  task automatic send_frame(int complete_rows);
    step_t step;
    int r;
    int c;
    int beats;
    if (frame_cols != 13'(width) || score_threshold != 12'(threshold)) begin
      drain(400000);
      @(negedge clk);
      frame_cols = 13'(width);
      score_threshold = 12'(threshold);
      repeat (2) @(posedge clk);
    end
    for (int y = 0; y <= complete_rows; y++) begin
      beats = y < complete_rows ? STRIPE_COLS : cut_beats;
      for (int t = 0; t < beats; t++) begin
        step.frame_end = 1'b0;
        step.row = y;
        step.col = t;
        step.rows_done = 0;
        for (int s = 0; s < STRIPES; s++) begin
          r = y - 4;
          c = STRIPE_COLS * s + t - 3;
          if (r >= 0 && c >= 0) begin
            step.scores[s*SCORE_BITS +: SCORE_BITS] = 12'(raw[r][c]);
          end else begin
            step.scores[s*SCORE_BITS +: SCORE_BITS] = 12'($urandom_range(4095));
          end
        end
        pending.push_back(step);
      end
    end
    step.frame_end = 1'b1;
    step.rows_done = complete_rows;
    pending.push_back(step);
    expect_frame();
    frames_sent++;
  endtask

  // Fill the frame with noise that the masks must remove, and random scores inside
  task automatic new_frame(int frame_rows, int frame_width, int frame_threshold, int density, int top);
    rows = frame_rows;
    width = frame_width;
    threshold = frame_threshold;
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int c = 0; c < COLS; c++) begin
        if ($urandom_range(99) < density) begin
          raw[r][c] = shortint'($urandom_range(top));
        end else begin
          raw[r][c] = 0;
        end
        if (r < 3 || c < 3 || c > width - 4) begin
          raw[r][c] = shortint'($urandom_range(4095));
        end
      end
    end
  endtask

  // Put an isolated peak on a quiet background
  task automatic peak(int r, int c, int value);
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        if (c + dc >= 3 && c + dc < width - 3) begin
          raw[r + dr][c + dc] = 0;
        end
      end
    end
    raw[r][c] = shortint'(value);
  endtask

  // Drive the delay line
  always @(posedge clk) begin
    step_t step;
    bit issue;
    hold_seen <= input_hold && !ignore_hold;
    if (input_hold) begin
      hold_cycles <= hold_cycles + 1;
    end
    issue = !hold_seen && pending.size() != 0 && $urandom_range(99) >= gap_percent;
    if (pending.size() != 0) begin
      issue_cycles <= issue_cycles + 1;
    end
    for (int i = SCORE_DELAY - 1; i > 0; i--) begin
      line[i] = line[i-1];
      line_valid[i] = line_valid[i-1];
    end
    line_valid[0] = issue;
    if (issue) begin
      step = pending.pop_front();
      line[0] = step;
      issued_steps <= issued_steps + 1;
    end
    score_valid <= line_valid[SCORE_DELAY-1] && !line[SCORE_DELAY-1].frame_end;
    frame_end <= line_valid[SCORE_DELAY-1] && line[SCORE_DELAY-1].frame_end;
    if (line_valid[SCORE_DELAY-1]) begin
      scores <= line[SCORE_DELAY-1].scores;
      score_row <= ROW_BITS'(line[SCORE_DELAY-1].row);
      score_col <= 9'(line[SCORE_DELAY-1].col);
      frame_rows_done <= ROW_BITS'(line[SCORE_DELAY-1].rows_done);
    end
    feat_ready <= $urandom_range(99) < ready_percent;
  end

  // Compare every feature with the reference
  always @(posedge clk) begin
    feature_t want;
    if (rst_n && feat_valid && feat_ready) begin
      features_seen <= features_seen + 1;
      if (expected.size() == 0) begin
        $error("unexpected feature row %0d column %0d score %0d", feat_data[35:24], feat_data[23:12], feat_data[11:0]);
        errors++;
      end else begin
        want = expected.pop_front();
        if (want.frame != frames_done || feat_data[35:24] != 12'(want.row) || feat_data[23:12] != 12'(want.column) || feat_data[11:0] != 12'(want.score)) begin
          $error("frame %0d: feature row %0d column %0d score %0d, expected frame %0d row %0d column %0d score %0d", frames_done, feat_data[35:24], feat_data[23:12], feat_data[11:0], want.frame, want.row, want.column, want.score);
          errors++;
        end
      end
    end
    if (rst_n && frame_features_done) begin
      if (expected_dropped.size() == 0) begin
        $error("frame end without a frame");
        errors++;
      end else if (frame_dropped != 20'(expected_dropped[0])) begin
        $error("frame %0d: dropped %0d, expected %0d", frames_done, frame_dropped, expected_dropped[0]);
        errors++;
      end
      if (expected.size() != 0 && expected[0].frame == frames_done) begin
        $error("frame %0d ended with its feature row %0d column %0d missing", frames_done, expected[0].row, expected[0].column);
        errors++;
      end
      if (expected_dropped.size() != 0) begin
        void'(expected_dropped.pop_front());
      end
      frames_done <= frames_done + 1;
    end
  end

  // Deliver one feature write three cycles late
  initial begin
    logic [STRIPES-1:0] write_now;
    logic [STRIPES*ENTRY_BITS-1:0] entries_now;
    logic [ENTRY_BITS-1:0] saved;
    int stripe;
    bit done;
    if ($test$plusargs("delay_write")) begin
      done = 0;
      while (!done) begin
        @(negedge clk);
        write_now = dut.u_nms.queue_write;
        entries_now = dut.u_nms.queue_entries;
        for (int s = 0; s < STRIPES && !done; s++) begin
          if (write_now[s] && entries_now[s*ENTRY_BITS + 36]) begin
            stripe = s;
            saved = entries_now[s*ENTRY_BITS +: ENTRY_BITS];
            done = 1;
          end
        end
      end
      $display("delaying the feature write of queue %0d by three cycles", stripe);
      force dut.u_nms.queue_write = write_now & ~(STRIPES'(1) << stripe);
      @(negedge clk);
      release dut.u_nms.queue_write;
      repeat (2) @(negedge clk);
      write_now = dut.u_nms.queue_write;
      entries_now = dut.u_nms.queue_entries;
      entries_now[stripe*ENTRY_BITS +: ENTRY_BITS] = saved;
      force dut.u_nms.queue_write = write_now | (STRIPES'(1) << stripe);
      force dut.u_nms.queue_entries = entries_now;
      @(negedge clk);
      release dut.u_nms.queue_write;
      release dut.u_nms.queue_entries;
    end
  end

  // Wait for every frame sent so far
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((frames_done != frames_sent || pending.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("timeout: %0d of %0d frames done, %0d steps pending", frames_done, frames_sent, pending.size());
      errors++;
    end
  endtask

  // Drive the inputs at the falling edge after each rising edge
  // A nonblocking assignment that follows an event control in an initial block is seen by the
  // registers of the same edge in Verilator 5.046, so an input driven at the rising edge would
  // reach the unit a cycle early there and no longer line up with the delay line's steps.
  task automatic pulse_run_clear();
    @(posedge clk);
    @(negedge clk);
    run_clear <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    run_clear <= 1'b0;
  endtask

  // Check the descriptor lists
  logic [23:0] list_model [STRIPES][$];

  task automatic check_lists(int cycles_limit);
    int position [STRIPES];
    int waited;
    logic [STRIPES-1:0] popping;
    for (int s = 0; s < STRIPES; s++) begin
      position[s] = 0;
    end
    waited = 0;
    while (waited < cycles_limit && list_done != '1) begin
      @(negedge clk);
      popping = '0;
      for (int s = 0; s < STRIPES; s++) begin
        if (list_done[s] && position[s] != list_model[s].size()) begin
          $error("region %0d: done after %0d of %0d entries", s, position[s], list_model[s].size());
          errors++;
        end
        if (list_head_valid[s] && list_done[s]) begin
          $error("region %0d: head and done together", s);
          errors++;
        end
        if (list_head_valid[s] && $urandom_range(2) != 0) begin
          if (position[s] >= list_model[s].size()) begin
            $error("region %0d: head beyond the list", s);
            errors++;
          end else if (list_heads[s*24 +: 24] != list_model[s][position[s]]) begin
            $error("region %0d entry %0d: head %h, expected %h", s, position[s], list_heads[s*24 +: 24], list_model[s][position[s]]);
            errors++;
          end
          popping[s] = 1'b1;
          position[s]++;
        end
      end
      list_pop = popping;
      waited++;
    end
    @(negedge clk);
    list_pop = '0;
    for (int s = 0; s < STRIPES; s++) begin
      if (position[s] != list_model[s].size()) begin
        $error("region %0d: served %0d of %0d entries", s, position[s], list_model[s].size());
        errors++;
      end
    end
  endtask

  // Region of a listed column
  function automatic int region_of(int column);
    if (break_region) begin
      return column / STRIPE_COLS;
    end
    return column < REGION_START ? 0 : (column - REGION_START) / STRIPE_COLS;
  endfunction

  // Build each region's entries, then write them all in frame raster order
  // Entries 0, 4, 8 and so on take the region's first column and entries 1, 5, 9 its last, so
  // that columns 512s + 6, 512s + 7, 512s + 518 and 512s + 519 are listed wherever both regions
  // of an edge hold two entries or more.
  task automatic write_lists(int counts [STRIPES]);
    logic [23:0] entries [$];
    int first;
    int last;
    int column;
    for (int s = 0; s < STRIPES; s++) begin
      list_model[s].delete();
    end
    for (int s = 0; s < STRIPES; s++) begin
      first = s == 0 ? 0 : STRIPE_COLS * s + REGION_START;
      last = s == STRIPES - 1 ? COLS - 1 : STRIPE_COLS * s + STRIPE_COLS + REGION_START - 1;
      for (int i = 0; i < counts[s]; i++) begin
        case (i % 4)
          0: column = first;
          1: column = last;
          default: column = $urandom_range(last, first);
        endcase
        entries.push_back({12'(i * 7 + 5), 12'(column)});
      end
    end
    entries.sort();

    foreach (entries[k]) begin
      list_model[region_of(int'(entries[k][11:0]))].push_back(entries[k]);
      @(posedge clk);
      @(negedge clk);
      list_write <= 1'b1;
      list_entry <= entries[k];
      @(posedge clk);
      @(negedge clk);
      list_write <= 1'b0;
    end
  endtask

  // Serve the lists twice, once after a rewind and once after a run clear
  task automatic serve_lists();
    @(posedge clk);
    @(negedge clk);
    list_rewind <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    list_rewind <= 1'b0;
    check_lists(2000);
    pulse_run_clear();
    repeat (3) @(posedge clk);
    check_lists(2000);
  endtask

  task automatic clear_lists();
    @(posedge clk);
    @(negedge clk);
    list_clear <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    list_clear <= 1'b0;
  endtask

  initial begin
    int counts [STRIPES];
    int steps_before;
    int cycles_before;
    int features_before;
    if ($value$plusargs("seed=%d", seed_value)) begin
      void'($urandom(seed_value));
    end
    break_expectation = $test$plusargs("break_expectation");
    delay_write = $test$plusargs("delay_write");
    ignore_hold = $test$plusargs("ignore_hold");
    break_region = $test$plusargs("break_region");

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    pulse_run_clear();

    // Ties, stripe edges and the row cap
    $display("frame 0: stripe edges, ties and a row over the cap");
    new_frame(16, 4096, 5, 3, 60);
    for (int s = 0; s < STRIPES; s++) begin
      peak(4, STRIPE_COLS * s + 509, 200 + s);
      peak(4, STRIPE_COLS * s + 511, 210 + s);
      peak(6, STRIPE_COLS * s + 508, 220 + s);
      peak(6, STRIPE_COLS * s + 510, 230 + s);
      peak(6, STRIPE_COLS * s + 512 < width - 3 ? STRIPE_COLS * s + 512 : 4091, 240 + s);
      // equal neighbours across the edge: the left one is the feature
      peak(8, STRIPE_COLS * s + 508, 100);
      raw[8][STRIPE_COLS * s + 509] = 100;
      if (STRIPE_COLS * s + 512 < width - 3) begin
        peak(10, STRIPE_COLS * s + 511, 90);
        raw[10][STRIPE_COLS * s + 512] = 90;
      end
      // equal neighbours in one column: the upper one is the feature
      peak(11, STRIPE_COLS * s + 100, 80);
      peak(10, STRIPE_COLS * s + 100, 80);
      raw[11][STRIPE_COLS * s + 100] = 80;
    end
    for (int c = 0; c < 60; c++) begin
      peak(5, STRIPE_COLS * 3 + 20 + 2 * c, 300 + c);
    end
    gap_percent = 20;
    ready_percent = 80;
    send_frame(rows);
    if (break_expectation) begin
      $display("breaking the expected score of the first feature");
      expected[0].score++;
    end
    if ($test$plusargs("break_dropped")) begin
      $display("breaking the expected dropped count of the first frame");
      expected_dropped[0]++;
    end
    drain(200000);

    // Dense random scores with many ties, on a narrow frame
    $display("frame 1: dense ties on a frame of 1000 columns");
    new_frame(12, 1000, 1, 60, 6);
    gap_percent = 30;
    ready_percent = 60;
    send_frame(rows);

    // Frames too short to decide a row, and one that decides row 3 only
    $display("frames 2 to 4: short frames of 5, 8 and 9 rows");
    new_frame(5, 4096, 1, 30, 50);
    send_frame(rows);
    new_frame(8, 515, 1, 30, 50);
    send_frame(rows);
    new_frame(9, 2051, 3, 30, 50);
    send_frame(rows);
    drain(200000);

    // A dense frame at one beat a cycle
    $display("frame 5: 48 features in every region and row at full rate");
    new_frame(14, 4096, 1, 0, 0);
    for (int r = 3; r <= rows - 5; r++) begin
      for (int q = 0; q < STRIPES; q++) begin
        for (int i = 0; i < ROW_FEATURE_CAP; i++) begin
          peak(r, STRIPE_COLS * q + 4 * i + 20 + (r % 2) * 200, 10 + i);
        end
      end
    end
    drain(1000);
    gap_percent = 0;
    ready_percent = 100;
    hold_cycles = 0;
    steps_before = issued_steps;
    features_before = features_seen;
    cycles_before = issue_cycles;
    send_frame(rows);
    drain(200000);
    $display("dense frame: %0d steps and its end in %0d cycles, input held %0d cycles, %0d features", issued_steps - steps_before, issue_cycles - cycles_before, hold_cycles, features_seen - features_before);
    if (hold_cycles != 0 || issued_steps - steps_before != issue_cycles - cycles_before || features_seen - features_before != 7 * STRIPES * ROW_FEATURE_CAP) begin
      $error("the dense frame did not run at one beat a cycle");
      errors++;
    end

    // Long result stalls on a dense frame
    $display("frame 6: result stalls that fill the queues");
    new_frame(16, 4096, 1, 40, 40);
    gap_percent = 5;
    ready_percent = 3;
    send_frame(rows);
    repeat (6000) @(posedge clk);
    ready_percent = 50;
    drain(400000);
    $display("stalled frame: input held %0d cycles", hold_cycles);
    if (hold_cycles == 0) begin
      $error("the queues never stopped the input");
      errors++;
    end

    // A frame cut inside a row by the next one
    $display("frame 7: cut after 100 beats of its thirteenth row");
    new_frame(12, 4096, 1, 20, 30);
    for (int s = 0; s < STRIPES; s++) begin
      for (int t = 90; t < 110; t += 4) begin
        peak(7, STRIPE_COLS * s + t - 3, 50);
        raw[8][STRIPE_COLS * s + t - 3] = 60;
      end
    end
    cut_beats = 100;
    gap_percent = 10;
    ready_percent = 90;
    send_frame(rows);
    drain(400000);
    cut_beats = 0;

    // Two frames back to back with pauses in the scores
    $display("frames 8 and 9: back to back, random gaps");
    new_frame(10, 3000, 2, 20, 30);
    gap_percent = 50;
    ready_percent = 70;
    send_frame(rows);
    new_frame(11, 3000, 2, 20, 30);
    send_frame(rows);
    drain(400000);

    // An abort in mid-frame, then a clean frame
    $display("frame 10: aborted after 6000 steps, then run again");
    new_frame(14, 4096, 1, 30, 40);
    gap_percent = 0;
    ready_percent = 50;
    steps_before = issued_steps;
    features_before = features_seen;
    send_frame(rows);
    wait (issued_steps >= steps_before + 6000);
    ready_percent = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    run_clear <= 1'b1;

    // Empty the delay line before the edge that takes the clear, so that the step of that edge is the last
    pending.delete();
    for (int i = 0; i < SCORE_DELAY; i++) begin
      line_valid[i] = 1'b0;
    end
    expected.delete();
    void'(expected_dropped.pop_back());
    frames_sent--;
    @(posedge clk);
    @(negedge clk);
    run_clear <= 1'b0;
    repeat (20) @(posedge clk);
    $display("aborted frame: %0d features out before the abort", features_seen - features_before);
    if (feat_valid || input_hold || !list_done) begin
      $error("the abort left features behind");
      errors++;
    end
    ready_percent = 70;
    send_frame(rows);
    drain(400000);

    if (!list_done) begin
      $error("queues not empty after the corner frames");
      errors++;
    end

    // Descriptor lists
    $display("descriptor lists: write, serve, rewind, clear");
    @(negedge clk);
    mode_corner <= 1'b0;
    mode_descriptor <= 1'b1;
    pulse_run_clear();
    clear_lists();
    counts = '{3, 0, 128, 1, 17, 5, 0, 40};
    write_lists(counts);
    serve_lists();

    // Region edges
    $display("descriptor lists: two entries on each edge of every region");
    clear_lists();
    counts = '{4, 2, 4, 2, 4, 2, 4, 2};
    write_lists(counts);
    serve_lists();
    clear_lists();
    repeat (2) @(posedge clk);
    if (list_done != '1 || list_head_valid != '0) begin
      $error("lists not empty after a clear");
      errors++;
    end

    if (expected.size() != 0) begin
      $error("%0d expected features never came", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS feature path: %0d frames, %0d features", frames_done, features_seen);
    end else begin
      $error("FAIL feature path: %0d errors", errors);
    end
    $finish;
  end

endmodule
