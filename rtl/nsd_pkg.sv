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
  localparam int CTX_ADDR_W     = 8;
  localparam int DEINT_ADDR_W   = 9;

  // ---------------------------------------------------------------- widths
  localparam int SAMPLE_W       = 16;
  localparam int PRODUCT_W      = 32;
  localparam int CROSS_W        = 33;
  localparam int TERM_W         = 34;
  localparam int ACC_W          = 39;
  localparam int SEC_CORR_W     = 7;
  localparam int SOFT_W         = 4;
  localparam int PRE_CORR_W     = 9;
  localparam int SEC_CHIPS      = 25;
  localparam int HIST_BINS      = 20;
  localparam int HIST_W         = 6;
  localparam int PRE_SYMBOLS    = 16;

  // ---------------------------------------------------------------- frame states
  localparam logic [1:0] FRAME_SEARCH    = 2'd0;
  localparam logic [1:0] FRAME_CANDIDATE = 2'd1;
  localparam logic [1:0] FRAME_LOCKED    = 2'd2;

  // ---------------------------------------------------------------- dump word
  typedef struct packed {
    logic                 start;
    logic [4:0]           channel;
    logic signed [15:0]   pilot_q;
    logic signed [15:0]   pilot_i;
    logic signed [15:0]   data_q;
    logic signed [15:0]   data_i;
  } dump_t;

  // ---------------------------------------------------------------- lane configuration
  typedef struct packed {
    logic                 pilot;
    logic [4:0]           dumps_per_symbol;
    logic [5:0]           soft_shift;
    logic [4:0]           sec_length;
    logic [4:0]           sec_threshold;
    logic [5:0]           hist_threshold;
    logic [24:0]          sec_code;
    logic [15:0]          pre_pattern;
    logic [4:0]           pre_length;
    logic [7:0]           pre_threshold;
    logic [3:0]           rows;
    logic [6:0]           cols;
  } lane_cfg_t;

  // ---------------------------------------------------------------- CRC configuration
  typedef struct packed {
    logic                 two_pages;
    logic [6:0]           first_bits;
    logic [6:0]           second_bits;
    logic [6:0]           mark_pos;
    logic                 mark_value;
    logic                 mark_check;
  } crc_cfg_t;

  // ---------------------------------------------------------------- byte request, lane to deinterleaver
  typedef struct packed {
    logic [4:0]           channel;
    logic [2:0]           row;
    logic [4:0]           byte_index;
    logic [7:0]           data;
    logic                 first;
    logic                 last;
    logic [3:0]           rows;
    logic [6:0]           cols;
  } byte_req_t;

endpackage
