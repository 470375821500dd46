// Sector logic types

package sl_pkg;

  // sizes
  localparam int NUM_LANES          = 32;
  localparam int NUM_HITS           = 320;
  localparam int NUM_WIRE_HITS      = 224;
  localparam int NUM_STRIP_HITS     = 96;
  localparam int NUM_WIRE_MATCHERS  = 16;
  localparam int NUM_STRIP_MATCHERS = 8;
  localparam int NUM_MERGE_UNITS    = 4;
  localparam int NUM_STRIP_SLOTS    = 4;
  localparam int CROSSING_CYCLES    = 3;
  localparam int LATENCY_BITS       = 288;

  // table write targets
  typedef enum logic [1:0] {
    TABLE_WIRE   = 2'd0,
    TABLE_STRIP  = 2'd1,
    TABLE_WINDOW  = 2'd2,
    TABLE_SEGMENT = 2'd3
  } table_kind_t;

  // Merge unit cycles from the entry of the tracks to the partners, with the segment check in the field image
  function automatic int merge_cycles(bit field_image);
    return field_image ? 8 : 6;
  endfunction

  // Words of a readout event, with the two segment words of format version 2 in the field image
  function automatic int event_words(bit field_image);
    return field_image ? 44 : 42;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [5:0]  point;
    logic [2:0]  layers;
    logic [5:0]  angle;
    logic        charge;
  } wire_track_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  point;
    logic [2:0]  layers;
    logic [3:0]  angle;
  } strip_track_t;

  typedef struct packed {
    logic [3:0]  threshold;
    logic [1:0]  slot;
  } partner_t;

  typedef struct packed {
    logic        charge;
    logic [7:0]  region;
    logic [3:0]  threshold;
  } candidate_t;

  // one table write, held by the loader for a whole crossing
  typedef struct packed {
    logic        valid;
    table_kind_t kind;
    logic [5:0]  index;
    logic [11:0] address;
    logic [17:0] data;
  } table_write_t;

endpackage
