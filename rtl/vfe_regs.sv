// Register block

module vfe_regs import vfe_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic access_valid,
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic [1:0] cfg_config,
  output logic [12:0] cfg_frame_cols,
  output logic [11:0] cfg_frame_rows,
  output logic [7:0] cfg_corner_threshold,
  output logic [11:0] cfg_score_threshold,
  output logic [11:0] cfg_match_refs,
  output logic cmd_start,
  output logic cmd_abort,
  input  logic busy,
  input  logic run_done,
  output logic irq,
  output logic list_write,
  output logic [23:0] list_entry,
  output logic list_clear,
  output logic [10:0] list_count
);

  // Addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_CONFIG = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COLS = 8'h14;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h18;
  localparam logic [7:0] ADDR_CORNER_THRESHOLD = 8'h1C;
  localparam logic [7:0] ADDR_SCORE_THRESHOLD = 8'h20;
  localparam logic [7:0] ADDR_MATCH_REFS = 8'h24;
  localparam logic [7:0] ADDR_LIST_ENTRY = 8'h28;
  localparam logic [7:0] ADDR_LIST_CLEAR = 8'h2C;
  localparam logic [7:0] ADDR_LIST_COUNT = 8'h30;

  // Values
  localparam logic [31:0] ID_VALUE = {16'h5646, 8'(TILE_HAMMING_UNITS), 8'h00};
  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_ABORT = 32'h2;
  localparam logic [1:0] CFG_NONE = 2'd3;
  localparam int REGION_BITS = $clog2(STRIPES);
  localparam int STRIPE_COL_BITS = $clog2(STRIPE_COLS);
  localparam int COUNT_BITS = $clog2(LIST_DEPTH + 1);
  localparam int REGION_START = WINDOW / 2;

  logic run_active;
  logic write_access;
  logic write_command;
  logic write_config;
  logic write_status;
  logic write_irq_enable;
  logic write_frame_cols;
  logic write_frame_rows;
  logic write_corner_threshold;
  logic write_score_threshold;
  logic write_match_refs;
  logic write_list_entry;
  logic write_list_clear;
  logic write_guarded;
  logic frame_cols_ok;
  logic frame_rows_ok;
  logic score_threshold_ok;
  logic match_refs_ok;
  logic [ROW_BITS-1:0] entry_row;
  logic [COL_BITS-1:0] entry_col;
  logic [REGION_BITS-1:0] entry_stripe;
  logic entry_left;
  logic [REGION_BITS-1:0] entry_region;
  logic entry_after_last;
  logic entry_ok;
  logic start_request;
  logic abort_request;
  logic start_refused;
  logic start_accepted;
  logic refused;
  logic accepted;
  logic clear_lists;
  logic done;
  logic error;
  logic [1:0] irq_enable;
  logic [STRIPES-1:0][COUNT_BITS-1:0] region_count;
  logic [STRIPES-1:0][ROW_BITS-1:0] last_row;
  logic [STRIPES-1:0][COL_BITS-1:0] last_col;
  logic [31:0] read_value;

  // Let a run that ends in this cycle end before the access
  assign run_active = busy && !run_done;

  // Decode writes
  assign write_access = access_valid && access_write;
  assign write_command = write_access && access_addr == ADDR_COMMAND;
  assign write_config = write_access && access_addr == ADDR_CONFIG;
  assign write_status = write_access && access_addr == ADDR_STATUS;
  assign write_irq_enable = write_access && access_addr == ADDR_IRQ_ENABLE;
  assign write_frame_cols = write_access && access_addr == ADDR_FRAME_COLS;
  assign write_frame_rows = write_access && access_addr == ADDR_FRAME_ROWS;
  assign write_corner_threshold = write_access && access_addr == ADDR_CORNER_THRESHOLD;
  assign write_score_threshold = write_access && access_addr == ADDR_SCORE_THRESHOLD;
  assign write_match_refs = write_access && access_addr == ADDR_MATCH_REFS;
  assign write_list_entry = write_access && access_addr == ADDR_LIST_ENTRY;
  assign write_list_clear = write_access && access_addr == ADDR_LIST_CLEAR;
  assign write_guarded = write_config || write_frame_cols || write_frame_rows || write_corner_threshold || write_score_threshold || write_match_refs || write_list_entry || write_list_clear;

  // Check value ranges
  assign frame_cols_ok = access_wdata[12:0] != '0 && access_wdata[12:0] <= 13'(MAX_COLS);
  assign frame_rows_ok = access_wdata[11:0] != '0;
  assign score_threshold_ok = access_wdata[11:0] != '0;
  assign match_refs_ok = access_wdata[11:0] != '0 && access_wdata[11:0] <= 12'(MAX_REFS);

  // Find the list entry's region
  // The first seven columns of every stripe but the first belong to the region on the left.
  assign entry_row = access_wdata[27:16];
  assign entry_col = access_wdata[11:0];
  assign entry_stripe = entry_col[COL_BITS-1:STRIPE_COL_BITS];
  assign entry_left = entry_col[STRIPE_COL_BITS-1:0] < STRIPE_COL_BITS'(REGION_START) && entry_stripe != '0;
  assign entry_region = entry_left ? entry_stripe - 1'b1 : entry_stripe;

  // Check the list entry against its region
  assign entry_after_last = entry_row > last_row[entry_region] || (entry_row == last_row[entry_region] && entry_col > last_col[entry_region]);
  assign entry_ok = region_count[entry_region] == '0 || (region_count[entry_region] != COUNT_BITS'(LIST_DEPTH) && entry_after_last);

  // Decide commands
  assign start_request = write_command && access_wdata == COMMAND_START;
  assign abort_request = write_command && access_wdata == COMMAND_ABORT;
  assign start_refused = start_request && (run_active || cfg_config == CFG_NONE);
  assign start_accepted = start_request && !start_refused;

  // Refuse guarded writes while busy and values out of range
  assign refused = start_refused || (write_guarded && run_active) || (write_frame_cols && !frame_cols_ok) || (write_frame_rows && !frame_rows_ok) || (write_score_threshold && !score_threshold_ok) || (write_match_refs && !match_refs_ok) || (write_list_entry && !entry_ok);
  assign accepted = !refused;

  // Empty the lists on a clear and on a corner start
  assign clear_lists = (write_list_clear && accepted) || (start_accepted && cfg_config == CFG_CORNER);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_config <= CFG_CORNER;
      cfg_frame_cols <= 13'(MAX_COLS);
      cfg_frame_rows <= 12'd1080;
      cfg_corner_threshold <= 8'd20;
      cfg_score_threshold <= 12'd1;
      cfg_match_refs <= 12'(MAX_REFS);
      irq_enable <= 2'b00;
    end else begin
      if (write_config && accepted) begin
        cfg_config <= access_wdata[1:0];
      end
      if (write_frame_cols && accepted) begin
        cfg_frame_cols <= access_wdata[12:0];
      end
      if (write_frame_rows && accepted) begin
        cfg_frame_rows <= access_wdata[11:0];
      end
      if (write_corner_threshold && accepted) begin
        cfg_corner_threshold <= access_wdata[7:0];
      end
      if (write_score_threshold && accepted) begin
        cfg_score_threshold <= access_wdata[11:0];
      end
      if (write_match_refs && accepted) begin
        cfg_match_refs <= access_wdata[11:0];
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[1:0];
      end
    end
  end

  // Set status bits ahead of a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 1'b0;
      irq <= 1'b0;
    end else begin
      done <= (done && !(write_status && access_wdata[1])) || run_done;
      error <= (error && !(write_status && access_wdata[2])) || refused;
      irq <= (done && irq_enable[0]) || (error && irq_enable[1]);
    end
  end

  // Issue command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
      list_clear <= 1'b0;
    end else begin
      cmd_start <= start_accepted;
      cmd_abort <= abort_request;
      list_clear <= clear_lists;
    end
  end

  // Keep each region's entry count and last entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_count <= '0;
      list_count <= '0;
      list_write <= 1'b0;
      list_entry <= '0;
    end else begin
      list_write <= write_list_entry && accepted;
      if (clear_lists) begin
        region_count <= '0;
        list_count <= '0;
      end else if (write_list_entry && accepted) begin
        region_count[entry_region] <= region_count[entry_region] + 1'b1;
        list_count <= list_count + 1'b1;
      end
      if (write_list_entry && accepted) begin
        list_entry <= {entry_row, entry_col};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_list_entry && accepted) begin
      last_row[entry_region] <= entry_row;
      last_col[entry_region] <= entry_col;
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value[1:0] = cfg_config;
      ADDR_STATUS: read_value[2:0] = {error, done || run_done, run_active};
      ADDR_IRQ_ENABLE: read_value[1:0] = irq_enable;
      ADDR_FRAME_COLS: read_value[12:0] = cfg_frame_cols;
      ADDR_FRAME_ROWS: read_value[11:0] = cfg_frame_rows;
      ADDR_CORNER_THRESHOLD: read_value[7:0] = cfg_corner_threshold;
      ADDR_SCORE_THRESHOLD: read_value[11:0] = cfg_score_threshold;
      ADDR_MATCH_REFS: read_value[11:0] = cfg_match_refs;
      ADDR_LIST_COUNT: read_value[10:0] = list_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (access_valid) begin
      access_rdata <= access_write ? '0 : read_value;
    end
  end

endmodule
