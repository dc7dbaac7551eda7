// ----------------------------------------------------------------------------
// hmt_pkg.sv  Sizes shared by the tile and the top
// ----------------------------------------------------------------------------

package hmt_pkg;

  // Sizing
  localparam int TEMPLATES   = 11;
  localparam int TILES       = 8;
  localparam int CLASSES     = 4;

  // Image geometry
  localparam int BEAT_PIXELS = 16;
  localparam int LINE_BEATS  = 16;
  localparam int APRON       = 3;
  localparam int WINDOW      = 7;
  localparam int MASK_BITS   = WINDOW * WINDOW;

  // Record and row fields
  localparam int ROW_BITS    = 11;
  localparam int COL_BITS    = 8;
  localparam int HIT_BITS    = 14;
  localparam int RECORD_BITS = 64;

  // Component store
  localparam int SLOTS       = 16;
  localparam int ROW_RUNS    = 32;

endpackage
