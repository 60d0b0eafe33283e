package colobus_me_pkg;

  // sizing
  localparam int FINE_LANES = 4;
  localparam int COARSE_LANES = 2 * FINE_LANES;
  localparam int REFS = 3;

  // window geometry
  localparam int WINDOW_WIDTH = 144;
  localparam int WINDOW_HEIGHT = 80;
  localparam int WINDOW_WORDS = 9;
  localparam int QUARTER_WIDTH = 32;
  localparam int QUARTER_HEIGHT = 16;

  // search ranges
  localparam int COARSE_RANGE_X = 14;
  localparam int COARSE_RANGE_Y = 6;
  localparam int FINE_RANGE = 8;
  localparam int FINE_POSITIONS = 2 * FINE_RANGE + 1;
  localparam int FINE_ROW_SADS = FINE_POSITIONS * FINE_POSITIONS * 16;

  // block slots in the current-block buffer
  localparam int BLOCK_SLOTS = 8;

  // field widths
  localparam int PRED_BITS = 12;
  localparam int MV_BITS = 13;
  localparam int COST_BITS = 20;

endpackage
