// Agena-VFE top

module vfe_top
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pixel stream
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  // result stream
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_irq,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = STRIPES * TILE_SCAN_CHAINS;

  // resets
  logic core_rst_n;
  logic [STRIPES-1:0] tile_rst_n;

  // registers
  logic access_valid;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic core_irq;
  logic [1:0] cfg_config;
  logic [12:0] cfg_frame_cols;
  logic [ROW_BITS-1:0] cfg_frame_rows;
  logic [PIXEL_BITS-1:0] cfg_corner_threshold;
  logic [SCORE_BITS-1:0] cfg_score_threshold;
  logic [11:0] cfg_match_refs;
  logic cmd_start;
  logic cmd_abort;
  logic list_write;
  logic [23:0] list_entry;
  logic list_clear;
  logic [10:0] list_count;

  // run
  logic busy;
  logic run_done;
  logic run_start;
  logic run_clear;
  logic run_abort;
  logic [1:0] run_config;
  logic mode_corner;
  logic mode_descriptor;
  logic mode_matching;
  logic [PIXEL_BITS-1:0] corner_threshold;

  // stepping
  logic step_valid;
  logic step_first;
  logic step_extra;
  logic [8:0] step_col;
  logic [63:0] step_data;
  logic beat_valid;
  logic step_issue;
  logic [ROW_BITS-1:0] position_row;
  logic [8:0] position_col;
  logic position_extra;
  logic frame_start;
  logic frame_end;
  logic frame_short;
  logic frame_length_error;
  logic frame_final;
  logic trailer_queued;
  logic trailer_final;

  // line buffers and tiles
  logic [STRIPES-1:0] col_valid;
  logic [STRIPES-1:0] col_row_start;
  logic [STRIPES-1:0][WINDOW*PIXEL_BITS-1:0] col_pixels;
  logic [STRIPES-1:0][WINDOW*PIXEL_BITS-1:0] edge_columns;
  logic [STRIPES-1:0][WINDOW*PIXEL_BITS-1:0] right_columns;
  logic [STRIPES-1:0][DESC_BITS-1:0] read_words;
  logic [STRIPES-1:0] tile_score_valid;
  logic [STRIPES-1:0][SCORE_BITS-1:0] tile_score;
  logic [STRIPES-1:0] tile_desc_valid;
  logic [STRIPES-1:0][DESC_BITS_PER_CYCLE-1:0] tile_desc_bits;
  logic [STRIPES-1:0][MATCH_RESULT_BITS-1:0] tile_result;

  // feature path
  logic score_valid;
  logic [STRIPES*SCORE_BITS-1:0] scores;
  logic [ROW_BITS-1:0] score_row;
  logic [8:0] score_col;
  logic score_frame_end;
  logic [ROW_BITS-1:0] frame_rows_done;
  logic feat_valid;
  logic feat_ready;
  logic [35:0] feat_data;
  logic frame_features_done;
  logic [19:0] frame_dropped;
  logic input_hold;
  logic list_rewind;
  logic [STRIPES-1:0] list_head_valid;
  logic [STRIPES*24-1:0] list_heads;
  logic [STRIPES-1:0] list_done;
  logic [STRIPES-1:0] list_pop;

  // descriptor
  logic desc_hold;
  logic [STRIPES-1:0] desc_start;
  logic desc_rec_valid;
  logic desc_rec_ready;
  logic [63:0] desc_rec_data;
  logic desc_rec_header;
  logic desc_record_open;
  logic desc_trailer_request;
  logic [19:0] desc_dropped;

  // matching
  logic [STRIPES-1:0] ref_write;
  logic [STRIPES-1:0] ref_read;
  logic [7:0] ref_address;
  logic [DESC_BITS-1:0] ref_word;
  logic bcast_valid;
  logic [REF_INDEX_BITS-1:0] bcast_index;
  logic query_valid;
  logic [STRIPES-1:0] query_tile;
  logic [1:0] query_number;
  logic clear_request;
  logic ref_valid;
  logic [REF_INDEX_BITS-1:0] ref_index;
  logic [DESC_BITS-1:0] ref_data;
  logic [STRIPES-1:0] query_load;
  logic [1:0] query_unit;
  logic match_clear;
  logic [1:0] result_select;
  logic match_rec_valid;
  logic match_rec_ready;
  logic [63:0] match_rec_data;
  logic match_trailer_request;

  logic unused_scan_in;
  logic unused_edge_column;

  // Synchronize the core reset
  vfe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // Register the reset of each tile
  always_ff @(posedge clk) begin
    tile_rst_n <= {STRIPES{core_rst_n}};
  end

  // Register port
  vfe_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .core_irq(core_irq)
  );

  vfe_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .cfg_config(cfg_config),
    .cfg_frame_cols(cfg_frame_cols),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_corner_threshold(cfg_corner_threshold),
    .cfg_score_threshold(cfg_score_threshold),
    .cfg_match_refs(cfg_match_refs),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .busy(busy),
    .run_done(run_done),
    .irq(core_irq),
    .list_write(list_write),
    .list_entry(list_entry),
    .list_clear(list_clear),
    .list_count(list_count)
  );

  // Run control
  vfe_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .cfg_config(cfg_config),
    .cfg_corner_threshold(cfg_corner_threshold),
    .trailer_queued(trailer_queued),
    .trailer_final(trailer_final),
    .busy(busy),
    .run_done(run_done),
    .run_start(run_start),
    .run_clear(run_clear),
    .run_abort(run_abort),
    .run_config(run_config),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold)
  );

  // Pixel stream input
  vfe_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .busy(busy),
    .run_start(run_start),
    .run_abort(run_abort),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .frame_rows(cfg_frame_rows),
    .match_refs(cfg_match_refs),
    .input_hold(input_hold),
    .desc_hold(desc_hold),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_extra(step_extra),
    .step_col(step_col),
    .step_data(step_data),
    .beat_valid(beat_valid),
    .step_issue(step_issue),
    .position_row(position_row),
    .position_col(position_col),
    .position_extra(position_extra),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_short(frame_short),
    .frame_length_error(frame_length_error),
    .frame_final(frame_final),
    .trailer_queued(trailer_queued)
  );

  // Line buffers
  for (genvar s = 0; s < STRIPES; s++) begin : g_stripe
    vfe_line_buffer u_line_buffer (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .mode_matching(mode_matching),
      .step_valid(step_valid),
      .step_extra(step_extra),
      .step_col(step_col),
      .step_pixel(step_data[PIXEL_BITS*s +: PIXEL_BITS]),
      .ref_write(ref_write[s]),
      .ref_read(ref_read[s]),
      .ref_address(ref_address),
      .ref_word(ref_word),
      .col_valid(col_valid[s]),
      .col_row_start(col_row_start[s]),
      .col_pixels(col_pixels[s]),
      .right_column(right_columns[s]),
      .edge_column(edge_columns[s]),
      .read_word(read_words[s])
    );
  end

  // Pass each stripe's first columns to its left neighbour
  // The last stripe has no neighbour and steps over zero columns, and the first
  // stripe's columns are not needed.
  assign right_columns = {{(WINDOW*PIXEL_BITS){1'b0}}, edge_columns[STRIPES-1:1]};
  assign unused_edge_column = ^edge_columns[0];

  // Tiles
  vfe_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[0]),
    .col_row_start(col_row_start[0]),
    .col_pixels(col_pixels[0]),
    .apron_pixels('0),
    .score_valid(tile_score_valid[0]),
    .score(tile_score[0]),
    .desc_start(desc_start[0]),
    .desc_valid(tile_desc_valid[0]),
    .desc_bits(tile_desc_bits[0]),
    .match_clear(match_clear),
    .query_load(query_load[0]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[0])
  );

  vfe_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[1]),
    .col_row_start(col_row_start[1]),
    .col_pixels(col_pixels[1]),
    .apron_pixels(col_pixels[0][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[1]),
    .score(tile_score[1]),
    .desc_start(desc_start[1]),
    .desc_valid(tile_desc_valid[1]),
    .desc_bits(tile_desc_bits[1]),
    .match_clear(match_clear),
    .query_load(query_load[1]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[1])
  );

  vfe_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[2]),
    .col_row_start(col_row_start[2]),
    .col_pixels(col_pixels[2]),
    .apron_pixels(col_pixels[1][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[2]),
    .score(tile_score[2]),
    .desc_start(desc_start[2]),
    .desc_valid(tile_desc_valid[2]),
    .desc_bits(tile_desc_bits[2]),
    .match_clear(match_clear),
    .query_load(query_load[2]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[2])
  );

  vfe_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[3]),
    .col_row_start(col_row_start[3]),
    .col_pixels(col_pixels[3]),
    .apron_pixels(col_pixels[2][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[3]),
    .score(tile_score[3]),
    .desc_start(desc_start[3]),
    .desc_valid(tile_desc_valid[3]),
    .desc_bits(tile_desc_bits[3]),
    .match_clear(match_clear),
    .query_load(query_load[3]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[3])
  );

  vfe_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14:12]),
    .scan_out(scan_out[14:12]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[4]),
    .col_row_start(col_row_start[4]),
    .col_pixels(col_pixels[4]),
    .apron_pixels(col_pixels[3][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[4]),
    .score(tile_score[4]),
    .desc_start(desc_start[4]),
    .desc_valid(tile_desc_valid[4]),
    .desc_bits(tile_desc_bits[4]),
    .match_clear(match_clear),
    .query_load(query_load[4]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[4])
  );

  vfe_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:15]),
    .scan_out(scan_out[17:15]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[5]),
    .col_row_start(col_row_start[5]),
    .col_pixels(col_pixels[5]),
    .apron_pixels(col_pixels[4][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[5]),
    .score(tile_score[5]),
    .desc_start(desc_start[5]),
    .desc_valid(tile_desc_valid[5]),
    .desc_bits(tile_desc_bits[5]),
    .match_clear(match_clear),
    .query_load(query_load[5]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[5])
  );

  vfe_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[20:18]),
    .scan_out(scan_out[20:18]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[6]),
    .col_row_start(col_row_start[6]),
    .col_pixels(col_pixels[6]),
    .apron_pixels(col_pixels[5][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[6]),
    .score(tile_score[6]),
    .desc_start(desc_start[6]),
    .desc_valid(tile_desc_valid[6]),
    .desc_bits(tile_desc_bits[6]),
    .match_clear(match_clear),
    .query_load(query_load[6]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[6])
  );

  vfe_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:21]),
    .scan_out(scan_out[23:21]),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .corner_threshold(corner_threshold),
    .col_valid(col_valid[7]),
    .col_row_start(col_row_start[7]),
    .col_pixels(col_pixels[7]),
    .apron_pixels(col_pixels[6][WINDOW*PIXEL_BITS-1:8*PIXEL_BITS]),
    .score_valid(tile_score_valid[7]),
    .score(tile_score[7]),
    .desc_start(desc_start[7]),
    .desc_valid(tile_desc_valid[7]),
    .desc_bits(tile_desc_bits[7]),
    .match_clear(match_clear),
    .query_load(query_load[7]),
    .query_unit(query_unit),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .result_select(result_select),
    .result_data(tile_result[7])
  );

  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:TILE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // Corner scores
  vfe_score_tag u_score_tag (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_corner(mode_corner),
    .clear(run_clear),
    .step_valid(step_valid),
    .step_first(step_first),
    .frame_end_in(frame_end),
    .frame_rows_in(position_row),
    .tile_score_valid(tile_score_valid),
    .tile_score(tile_score),
    .score_valid(score_valid),
    .scores(scores),
    .score_row(score_row),
    .score_col(score_col),
    .frame_end(score_frame_end),
    .frame_rows_done(frame_rows_done)
  );

  vfe_feature_path u_feature_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .run_clear(run_clear),
    .frame_cols(cfg_frame_cols),
    .score_threshold(cfg_score_threshold),
    .score_valid(score_valid),
    .scores(scores),
    .score_row(score_row),
    .score_col(score_col),
    .frame_end(score_frame_end),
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

  // Descriptors
  vfe_desc_seq u_desc_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_descriptor(mode_descriptor),
    .run_abort(run_abort),
    .frame_rows(cfg_frame_rows),
    .frame_cols(cfg_frame_cols),
    .list_count(list_count),
    .step_issue(step_issue),
    .position_row(position_row),
    .position_col(position_col),
    .position_extra(position_extra),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_short(frame_short),
    .desc_hold(desc_hold),
    .list_head_valid(list_head_valid),
    .list_heads(list_heads),
    .list_done(list_done),
    .list_pop(list_pop),
    .list_rewind(list_rewind),
    .desc_start(desc_start),
    .tile_desc_valid(tile_desc_valid),
    .tile_desc_bits(tile_desc_bits),
    .rec_valid(desc_rec_valid),
    .rec_data(desc_rec_data),
    .rec_header(desc_rec_header),
    .rec_ready(desc_rec_ready),
    .record_open(desc_record_open),
    .trailer_request(desc_trailer_request),
    .trailer_dropped(desc_dropped),
    .trailer_queued(trailer_queued)
  );

  // Matching
  vfe_match_seq u_match_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mode_matching(mode_matching),
    .run_abort(run_abort),
    .match_refs(cfg_match_refs),
    .beat_valid(beat_valid),
    .beat_first(step_first),
    .beat_number(step_col[1:0]),
    .beat_data(step_data),
    .frame_end(frame_end),
    .frame_short(frame_short),
    .ref_write(ref_write),
    .ref_read(ref_read),
    .ref_address(ref_address),
    .ref_word(ref_word),
    .bcast_valid(bcast_valid),
    .bcast_index(bcast_index),
    .query_valid(query_valid),
    .query_tile(query_tile),
    .query_unit(query_number),
    .clear(clear_request),
    .result_select(result_select),
    .tile_result(tile_result),
    .rec_valid(match_rec_valid),
    .rec_data(match_rec_data),
    .rec_ready(match_rec_ready),
    .trailer_request(match_trailer_request),
    .trailer_queued(trailer_queued)
  );

  vfe_ref_bcast u_ref_bcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .read_words(read_words),
    .bcast_valid(bcast_valid),
    .bcast_index(bcast_index),
    .query_valid(query_valid),
    .query_tile(query_tile),
    .query_unit_in(query_number),
    .query_word(ref_word),
    .clear(clear_request),
    .ref_valid(ref_valid),
    .ref_index(ref_index),
    .ref_data(ref_data),
    .query_load(query_load),
    .query_unit(query_unit),
    .match_clear(match_clear)
  );

  // Result stream
  vfe_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .run_config(run_config),
    .mode_corner(mode_corner),
    .mode_descriptor(mode_descriptor),
    .mode_matching(mode_matching),
    .busy(busy),
    .run_abort(run_abort),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .frame_features_done(frame_features_done),
    .frame_dropped(frame_dropped),
    .desc_valid(desc_rec_valid),
    .desc_ready(desc_rec_ready),
    .desc_data(desc_rec_data),
    .desc_header(desc_rec_header),
    .desc_record_open(desc_record_open),
    .desc_trailer_request(desc_trailer_request),
    .desc_dropped(desc_dropped),
    .match_valid(match_rec_valid),
    .match_ready(match_rec_ready),
    .match_data(match_rec_data),
    .match_trailer_request(match_trailer_request),
    .frame_short(frame_short),
    .frame_length_error(frame_length_error),
    .frame_final(frame_final),
    .trailer_queued(trailer_queued),
    .trailer_final(trailer_final),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
