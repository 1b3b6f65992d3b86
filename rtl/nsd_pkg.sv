// ============================================================================
// nsd_pkg.sv : Guarana-NSD sizes and shared types
// ============================================================================

package nsd_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int LANES          = 2;
  localparam int CHANNELS       = 32;
  localparam int CHAN_BITS      = 5;
  localparam int LANE_CHANNELS  = (CHANNELS + LANES - 1) / LANES;
  localparam int QUEUE_DEPTH    = LANE_CHANNELS;

  // ---------------------------------------------------------------- slot
  localparam int SLOT_CYCLES    = 10;
  localparam int BEATS          = 8;

  // ---------------------------------------------------------------- widths
  localparam int SAMPLE_W       = 16;
  localparam int PRODUCT_W      = 32;
  localparam int CROSS_W        = 33;
  localparam int TERM_W         = 34;
  localparam int ACC_W          = 39;
  localparam int SEC_CORR_W     = 7;
  localparam int SOFT_W         = 4;
  localparam int PRE_CORR_W     = 9;

endpackage
