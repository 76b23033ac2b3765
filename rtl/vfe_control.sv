// Run control

module vfe_control
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // commands
  input  logic cmd_start,
  input  logic cmd_abort,
  input  logic [1:0] cfg_config,
  input  logic [PIXEL_BITS-1:0] cfg_corner_threshold,

  // run end
  input  logic trailer_queued,
  input  logic trailer_final,

  // state
  output logic busy,
  output logic run_done,
  output logic run_start,
  output logic run_clear,
  output logic run_abort,
  output logic [1:0] run_config,
  output logic mode_corner,
  output logic mode_descriptor,
  output logic mode_matching,
  output logic [PIXEL_BITS-1:0] corner_threshold
);

  logic run_end;

  // A run ends with its last trailer, so an abort in that cycle finds no run
  assign run_end = busy && trailer_queued && trailer_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      run_done <= 1'b0;
      run_start <= 1'b0;
      run_clear <= 1'b0;
      run_abort <= 1'b0;
    end else begin
      run_done <= run_end;
      run_start <= cmd_start && !busy;
      run_clear <= (cmd_start && !busy) || (cmd_abort && busy && !run_abort && !run_end);
      if (run_end) begin
        busy <= 1'b0;
        run_abort <= 1'b0;
      end else if (cmd_start) begin
        busy <= 1'b1;
      end else if (cmd_abort && busy) begin
        run_abort <= 1'b1;
      end
    end
  end

  // Latch the configuration of the run
  // Every mode is off between runs, so list entries written then stay in their queues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_config <= CFG_CORNER;
      corner_threshold <= '0;
    end else if (cmd_start && !busy) begin
      run_config <= cfg_config;
      corner_threshold <= cfg_corner_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_end) begin
      mode_corner <= 1'b0;
      mode_descriptor <= 1'b0;
      mode_matching <= 1'b0;
    end else if (cmd_start && !busy) begin
      mode_corner <= cfg_config == CFG_CORNER;
      mode_descriptor <= cfg_config == CFG_DESCRIPTOR;
      mode_matching <= cfg_config == CFG_MATCHING;
    end
  end

endmodule
