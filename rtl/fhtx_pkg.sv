package fhtx_pkg;

  // sizing: REs compressed per cycle in each bank, 12 or 6
  localparam int BANK_RE_PER_CYCLE = 12;

  // ring geometry
  localparam int RING_SLOTS = 4096;
  localparam int SYMBOL_PRBS = 2184;
  localparam int LAYER_PRBS = 273;
  localparam int BANKS = 8;

  // partition data widths
  localparam int PRB_BITS = 384;
  localparam int CPRB_BITS = 296;

  // lanes
  localparam int LANES = 2;
  localparam int LANE_CREDITS = 12;

  // a section as it leaves the store
  typedef struct packed {
    logic [1:0]  ru;
    logic [2:0]  layer;
    logic [15:0] eaxc;
    logic [8:0]  start;
    logic [8:0]  count;
    logic [14:0] beam;
    logic [1:0]  width;
    logic [8:0]  ksym;
    logic [7:0]  frame_id;
    logic [3:0]  subframe_id;
    logic        slot_id;
    logic [3:0]  symbol_id;
    logic [11:0] section_id;
  } section_t;

endpackage
