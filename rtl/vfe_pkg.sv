// Agena-VFE shared constants

package vfe_pkg;

  // frame geometry
  localparam int STRIPES = 8;
  localparam int STRIPE_COLS = 512;
  localparam int MAX_COLS = 4096;
  localparam int WINDOW = 15;
  localparam int PIXEL_BITS = 8;
  localparam int SCORE_BITS = 12;
  localparam int ROW_BITS = 12;
  localparam int COL_BITS = 12;

  // descriptor steps after each row
  localparam int EDGE_STEPS = WINDOW - 1;

  // tile contract
  localparam int TILE_HAMMING_UNITS = 4;
  localparam int TILE_SCAN_CHAINS = 3;
  localparam int TILE_SCORE_LATENCY = 8;
  localparam int TILE_DESC_LATENCY_MAX = 16;
  localparam int TILE_MATCH_LATENCY = 10;
  localparam int TILE_RESULT_LATENCY = 2;
  localparam int DESC_BITS = 256;
  localparam int DESC_BITS_PER_CYCLE = 32;
  localparam int DIST_BITS = 9;
  localparam int REF_INDEX_BITS = 11;
  localparam int MATCH_RESULT_BITS = 2 * (DIST_BITS + REF_INDEX_BITS);

  // top
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = STRIPES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int MAX_REFS = 2048;
  localparam int QUERIES = STRIPES * TILE_HAMMING_UNITS;
  localparam int QUEUE_DEPTH = 128;
  localparam int ROW_FEATURE_CAP = 48;
  localparam int QUEUE_STOP_FREE = 16;
  localparam int LIST_DEPTH = 128;

  // configurations
  localparam logic [1:0] CFG_CORNER = 2'd0;
  localparam logic [1:0] CFG_DESCRIPTOR = 2'd1;
  localparam logic [1:0] CFG_MATCHING = 2'd2;

  // record types
  localparam logic [3:0] REC_CORNER = 4'h1;
  localparam logic [3:0] REC_DESC_HEADER = 4'h2;
  localparam logic [3:0] REC_MATCH = 4'h4;
  localparam logic [3:0] REC_TRAILER = 4'hF;

endpackage
