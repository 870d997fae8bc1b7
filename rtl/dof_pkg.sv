// ============================================================================
// dof_pkg.sv
// Sizes shared by the slice and the top
// ============================================================================

package dof_pkg;

  // sizing
  localparam int PIPES_PER_SLICE = 2;
  localparam int NUM_SLICES      = 6;
  localparam int NUM_PIPES       = NUM_SLICES * PIPES_PER_SLICE;
  localparam int PIPE_BITS       = (PIPES_PER_SLICE > 1) ? $clog2(PIPES_PER_SLICE) : 1;
  localparam int PIPE_ID_BITS    = $clog2(NUM_PIPES);

  // stripe geometry
  localparam int STRIPE_COLS     = 128;
  localparam int HALO_COLS       = 11;
  localparam int OUT_COLS        = STRIPE_COLS - 2 * HALO_COLS;
  localparam int BEATS_PER_LINE  = STRIPE_COLS / 2;
  localparam int OUT_BEATS       = OUT_COLS / 2;
  localparam int MAX_RADIUS      = 11;
  localparam int WINDOW_ROWS     = 24;

  // beat fields
  localparam int TID_BITS        = 6;
  localparam int PIXEL_BITS      = 38;
  localparam int IN_DATA_BITS    = 2 * PIXEL_BITS;
  localparam int OUT_PIXEL_BITS  = 30;
  localparam int OUT_DATA_BITS   = 2 * OUT_PIXEL_BITS;
  localparam int CFG_ADDR_BITS   = 12;
  localparam int CFG_DATA_BITS   = 16;

  // SAT entry
  localparam int COLOR_SUM_BITS  = 20;
  localparam int DEPTH_SUM_BITS  = 18;
  localparam int ENTRY_BITS      = 3 * COLOR_SUM_BITS + DEPTH_SUM_BITS;

  // flow control
  localparam int IN_FIFO_DEPTH   = 4;
  localparam int EGRESS_DEPTH    = 4;

endpackage
