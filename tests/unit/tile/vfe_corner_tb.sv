// Segment test unit testbench

module vfe_corner_tb;
  import vfe_pkg::*;

  localparam int SPAN = 7;
  localparam int LATENCY = TILE_SCORE_LATENCY - 2;
  localparam int CASES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic step = 1'b0;
  logic [7:0] threshold = '0;
  logic [SPAN-1:0][SPAN-1:0][7:0] pixels = '0;
  logic score_valid;
  logic [SCORE_BITS-1:0] score;

  int dx [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  int dy [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  int cycle = 0;
  int expected_score [$];
  int expected_cycle [$];
  int checked = 0;
  int errors = 0;
  int passing = 0;
  int seed = 1;
  int break_expectation = 0;

  vfe_corner dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .enable(enable),
    .step(step),
    .threshold(threshold),
    .pixels(pixels),
    .score_valid(score_valid),
    .score(score)
  );

  always #5 clk = ~clk;

  // Score a neighbourhood the plain way
  function automatic int reference_score(input logic [SPAN-1:0][SPAN-1:0][7:0] n, input int t);
    int c;
    int v;
    int bright_sum;
    int dark_sum;
    bit bright [16];
    bit dark [16];
    bit bright_run;
    bit dark_run;
    bit pass;
    c = n[3][3];
    bright_sum = 0;
    dark_sum = 0;
    for (int i = 0; i < 16; i++) begin
      v = n[3 + dx[i]][3 + dy[i]];
      bright[i] = v > c + t;
      dark[i] = v < c - t;
      if (bright[i]) bright_sum += v - c - t;
      if (dark[i]) dark_sum += c - v - t;
    end
    pass = 0;
    for (int s = 0; s < 16; s++) begin
      bright_run = 1;
      dark_run = 1;
      for (int k = 0; k < 9; k++) begin
        bright_run &= bright[(s + k) % 16];
        dark_run &= dark[(s + k) % 16];
      end
      pass |= bright_run | dark_run;
    end
    if (!pass) return 0;
    return bright_sum > dark_sum ? bright_sum : dark_sum;
  endfunction

  // Draw a neighbourhood with an arc of bright or dark points
  task automatic draw_case(input int kind);
    int c;
    int t;
    int start;
    int length;
    int polarity;
    int v;
    t = $urandom_range(0, 3) == 0 ? $urandom_range(0, 255) : $urandom_range(0, 60);
    if (kind == 0) t = 0;
    if (kind == 1) t = 255;
    c = $urandom_range(0, 255);
    if (kind == 2) c = 0;
    if (kind == 3) c = 255;
    for (int x = 0; x < SPAN; x++) begin
      for (int y = 0; y < SPAN; y++) begin
        pixels[x][y] = 8'($urandom_range(0, 255));
      end
    end
    pixels[3][3] = 8'(c);
    threshold = 8'(t);
    if ($urandom_range(0, 4) == 0) return;
    start = $urandom_range(0, 15);
    length = $urandom_range(0, 3) == 0 ? $urandom_range(0, 16) : $urandom_range(8, 10);
    polarity = $urandom_range(0, 1);
    for (int i = 0; i < 16; i++) begin
      if (((i - start + 16) % 16) < length) begin
        if (polarity == 1) begin
          v = c + t + $urandom_range(0, 3) + ($urandom_range(0, 1) ? $urandom_range(1, 3) : $urandom_range(0, 255));
        end else begin
          v = c - t - $urandom_range(0, 3) - ($urandom_range(0, 1) ? $urandom_range(1, 3) : $urandom_range(0, 255));
        end
      end else begin
        v = c + $urandom_range(0, 2 * t + 2) - t - 1;
      end
      if (v < 0) v = 0;
      if (v > 255) v = 255;
      pixels[3 + dx[i]][3 + dy[i]] = 8'(v);
    end
  endtask

  // Check each score at its fixed latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && score_valid) begin
      if (expected_score.size() == 0) begin
        $error("score_valid with no step in flight at cycle %0d", cycle);
        errors++;
      end else begin
        int want;
        int when;
        want = expected_score.pop_front();
        when = expected_cycle.pop_front();
        if (cycle - when != LATENCY) begin
          $error("score at cycle %0d for the step of cycle %0d, latency %0d", cycle, when, cycle - when);
          errors++;
        end
        if (int'(score) != want + break_expectation) begin
          $error("score %0d, expected %0d, at cycle %0d", score, want + break_expectation, cycle);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    if ($test$plusargs("break")) break_expectation = 1;

    // Reset and idle
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Run the cases with random gaps
    enable = 1'b1;
    for (int n = 0; n < CASES; n++) begin
      draw_case(n < 16 ? n % 4 : 4);
      step = 1'b1;
      expected_score.push_back(reference_score(pixels, int'(threshold)));
      expected_cycle.push_back(cycle);
      if (expected_score[$] != 0) passing++;
      @(negedge clk);
      step = 1'b0;
      if ($urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      if (n % 5000 == 4999) $display("%0d cases driven, %0d passing", n + 1, passing);
    end

    // Check that no score leaves outside corner mode
    enable = 1'b0;
    step = 1'b1;
    repeat (20) @(negedge clk);
    step = 1'b0;

    if (expected_score.size() != 0) begin
      $error("%0d scores never arrived", expected_score.size());
      errors++;
    end
    $display("%0d scores checked, %0d passing cases", checked, passing);
    if (errors == 0 && checked == CASES) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
