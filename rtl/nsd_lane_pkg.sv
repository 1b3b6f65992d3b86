// ============================================================================
// nsd_lane_pkg.sv : engine lane context fields and helpers
// ============================================================================

package nsd_lane_pkg;

  import nsd_pkg::*;

  // ---------------------------------------------------------------- slot
  localparam int STEPS          = 13;
  localparam int LOCAL_W        = $clog2(LANE_CHANNELS);
  localparam int WORD_W         = 64;

  // ---------------------------------------------------------------- beat 0, counters
  localparam int COUNTER_W      = 42;

  typedef struct packed {
    logic                         prev_valid;
    logic                         prev_sign;
    logic [4:0]                   hist_idx;
    logic [4:0]                   sign_fill;
    logic [4:0]                   chip_count;
    logic [SEC_CHIPS-1:0]         sign_buf;
  } counter_fields_t;

  // ---------------------------------------------------------------- beats 1 and 2, histogram
  localparam int BEAT_BINS      = HIST_BINS / 2;
  localparam int BINS_W         = BEAT_BINS * HIST_W;

  typedef logic [BEAT_BINS-1:0][HIST_W-1:0] bin_fields_t;

  // ---------------------------------------------------------------- beat 3, sync and accumulator
  localparam int SYNC_W         = 51;

  typedef struct packed {
    logic [4:0]                   sync_offset;
    logic                         sym_run;
    logic                         sync_lock;
    logic [4:0]                   sym_idx;
    logic signed [ACC_W-1:0]      sym_acc;
  } sync_fields_t;

  // ---------------------------------------------------------------- beat 4, preamble window
  typedef logic [PRE_SYMBOLS-1:0][SOFT_W-1:0] window_fields_t;

  // ---------------------------------------------------------------- beat 5, frame
  localparam int FRAME_W        = 31;

  typedef struct packed {
    logic [4:0]                   sym_seen;
    logic [SOFT_W-1:0]            pending;
    logic [5:0]                   col;
    logic [2:0]                   row;
    logic [9:0]                   page_ptr;
    logic                         polarity;
    logic [1:0]                   frame_state;
  } frame_fields_t;

  // ---------------------------------------------------------------- argmax result
  typedef struct packed {
    logic [HIST_W-1:0]            value;
    logic [4:0]                   index;
  } candidate_t;

  // ---------------------------------------------------------------- helpers
  function automatic logic [CTX_ADDR_W-1:0] context_row(
    logic [LOCAL_W-1:0] local_channel,
    logic [2:0]         beat
  );
    return CTX_ADDR_W'({local_channel, beat});
  endfunction

  function automatic logic [HIST_W-1:0] bump_bin(
    logic [HIST_W-1:0]  count,
    logic               bump
  );
    if (bump && count != '1)
      return count + 1'b1;
    return count;
  endfunction

  function automatic logic [4:0] count_ones(logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;

    for (int i = 0; i < 8; i++)
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};

    for (int i = 0; i < 4; i++)
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};

    for (int i = 0; i < 2; i++)
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};

    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  function automatic logic [4:0] lowest_index(logic [31:0] mask);
    logic [31:0] first;
    logic [4:0]  index;

    for (int i = 0; i < 32; i++)
      first[i] = mask[i] && !(|(mask & ((32'd1 << i) - 32'd1)));

    for (int k = 0; k < 5; k++) begin
      index[k] = 1'b0;
      for (int i = 0; i < 32; i++)
        if (((i >> k) & 1) == 1)
          index[k] = index[k] | first[i];
    end

    return index;
  endfunction

endpackage
