// Scan shift through every chain

`timescale 1ps/1ps

module tb_scan_shift;
  import scan_chains::*;

  localparam int SHIFT_HALF = 5000;
  localparam int REPORT_LIMIT = 5;

  logic shift_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][SHIFT_CYCLES];
  int first_known [CHAINS];
  int checked [CHAINS];
  int faults [CHAINS];
  int failed_chains = 0;

  always #SHIFT_HALF shift_clk = ~shift_clk;

  scan_harness harness (
    .shift_clk(shift_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fault(int chain, string what);
    faults[chain]++;
    if (faults[chain] <= REPORT_LIMIT) begin
      $display("scan: chain %0d: %s", chain, what);
    end
  endtask

  // Compare one output bit with the bit that entered LENGTH clocks earlier
  task automatic sample(int chain, int clocks);
    logic value;
    value = scan_out[chain];
    if ($isunknown(value)) begin
      if (clocks >= LENGTH[chain]) begin
        fault(chain, $sformatf("unknown bit after %0d clocks", clocks));
      end
    end else begin
      if (first_known[chain] < 0) begin
        first_known[chain] = clocks;
      end
      if (clocks < LENGTH[chain]) begin
        fault(chain, $sformatf("known bit after %0d clocks, before the pattern can arrive", clocks));
      end else if (value !== (pattern[chain][clocks - LENGTH[chain]] ^ INVERTED[chain])) begin
        fault(chain, $sformatf("bit %0d of the pattern came out wrong after %0d clocks",
                               clocks - LENGTH[chain], clocks));
      end else begin
        checked[chain]++;
      end
    end
  endtask

  initial begin
    int seed;

    // Draw a pattern for each chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int clocks = 0; clocks < SHIFT_CYCLES; clocks++) begin
        pattern[chain][clocks] = 1'($urandom_range(1, 0));
      end
      first_known[chain] = -1;
    end
    $display("scan: %0d chains, %0d shift clocks at 100 MHz, seed %0d", CHAINS, SHIFT_CYCLES, seed);

    // Shift, reading each output before the next rising edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sample(chain, 0);
    end
    for (int clocks = 1; clocks < SHIFT_CYCLES; clocks++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample(chain, clocks);
        scan_in[chain] = pattern[chain][clocks];
      end
      if (clocks % 1000 == 0) begin
        $display("scan: %0d clocks shifted", clocks);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != LENGTH[chain] || checked[chain] != SHIFT_CYCLES - LENGTH[chain] || faults[chain] != 0) begin
        failed_chains++;
      end
      $display("scan: chain %0d: %0d flops, %s, %0d of %0d bits right, %0d faults%s",
               chain, LENGTH[chain],
               first_known[chain] < 0 ? "no known bit out" : $sformatf("first bit out after %0d clocks", first_known[chain]),
               checked[chain], SHIFT_CYCLES - LENGTH[chain], faults[chain], INVERTED[chain] ? ", inverted" : "");
    end
    if (failed_chains > 0) begin
      $error("scan: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("PASS scan shift");
    end
    $finish;
  end

endmodule
