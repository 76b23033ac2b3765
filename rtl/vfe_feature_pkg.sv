// Feature queue entry

package vfe_feature_pkg;

  localparam int DROPPED_BITS = 8;

  // A feature, an end-of-row marker, or a marker that also carries the row's last feature
  typedef struct packed {
    logic [DROPPED_BITS-1:0] dropped;
    logic frame_end;
    logic row_end;
    logic feature;
    logic [11:0] row;
    logic [11:0] column;
    logic [11:0] score;
  } queue_entry_t;

  localparam int ENTRY_BITS = $bits(queue_entry_t);

endpackage
