// ============================================================================
// nsd_lane_frame.sv : frame sync state machine and byte pairing
// ============================================================================

module nsd_lane_frame
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [STEPS:1]            step,

  // slot
  input  logic [CHAN_BITS-1:0]      channel,
  input  logic                      start,
  input  logic                      confirm,
  input  logic                      reject,
  input  logic                      pilot,
  input  logic [4:0]                pre_length,
  input  logic [3:0]                rows,
  input  logic [6:0]                cols,

  // context, symbol and preamble match
  input  frame_fields_t             frame_read,
  input  logic signed [SOFT_W-1:0]  soft_symbol,
  input  logic                      symbol_done,
  input  logic                      match_positive,
  input  logic                      match_negative,
  input  logic                      corr_negative,

  output frame_fields_t             frame_next,

  // requests
  output logic                      flush_valid,
  output logic [CHAN_BITS-1:0]      flush_channel,
  output logic                      byte_valid,
  output byte_req_t                 byte_req,
  input  logic                      byte_ready
);

  localparam int PERIOD_W = 11;

  // ================================================================ edges 2 and 3: page geometry

  logic [PERIOD_W-1:0] page_symbols;
  logic [PERIOD_W-1:0] page_period;

  always_ff @(posedge clk)
    if (step[1])
      page_symbols <= PERIOD_W'(rows * cols);

  always_ff @(posedge clk)
    if (step[2])
      page_period <= page_symbols + PERIOD_W'(pre_length);

  // ================================================================ edge 9: beat 5

  frame_fields_t frame_held;

  always_ff @(posedge clk)
    if (step[8])
      frame_held <= frame_read;

  // ================================================================ edge 10: verdicts and page position

  logic [1:0]                 state;
  logic                       reject_taken;
  logic [1:0]                 state_verdict_next;
  logic [4:0]                 seen_next_value;
  logic [PERIOD_W-1:0]        ptr_plus;
  logic signed [SOFT_W-1:0]   page_value_next;

  logic [1:0]                 state_verdict;
  logic [4:0]                 seen_next;
  logic                       window_full;
  logic                       in_page;
  logic                       ptr_wrap;
  logic [9:0]                 ptr_advanced;
  logic                       col_last;
  logic                       row_last;
  logic signed [SOFT_W-1:0]   page_value;
  logic                       flush_wanted;

  assign state        = frame_held.frame_state;
  assign reject_taken = reject && (state == FRAME_CANDIDATE || state == FRAME_LOCKED);
  assign ptr_plus     = PERIOD_W'(frame_held.page_ptr) + 1'b1;

  always_comb begin
    if (reject_taken)
      state_verdict_next = FRAME_SEARCH;
    else if (confirm && state == FRAME_CANDIDATE)
      state_verdict_next = FRAME_LOCKED;
    else
      state_verdict_next = state;

    if (symbol_done && frame_held.sym_seen < 5'(PRE_SYMBOLS))
      seen_next_value = frame_held.sym_seen + 1'b1;
    else
      seen_next_value = frame_held.sym_seen;

    // Negation saturates, so -8 becomes +7.
    if (!frame_held.polarity)
      page_value_next = soft_symbol;
    else if (soft_symbol == 4'sb1000)
      page_value_next = 4'sb0111;
    else
      page_value_next = -soft_symbol;
  end

  always_ff @(posedge clk) begin
    state_verdict <= state_verdict_next;
    seen_next     <= seen_next_value;
    window_full   <= seen_next_value >= pre_length;
    in_page       <= PERIOD_W'(frame_held.page_ptr) < page_symbols;
    ptr_wrap      <= ptr_plus >= page_period;
    ptr_advanced  <= ptr_plus[9:0];
    col_last      <= 7'(frame_held.col) + 1'b1 == cols;
    row_last      <= 4'(frame_held.row) + 1'b1 == rows;
    page_value    <= page_value_next;
    flush_wanted  <= reject || start;
  end

  // ================================================================ edge 11: state machine and byte

  logic       in_frame;
  logic       match;
  logic       byte_emit;
  byte_req_t  byte_next;
  logic       byte_stage_valid;
  byte_req_t  byte_stage;
  logic       flush_stage;

  assign in_frame = state_verdict == FRAME_CANDIDATE || state_verdict == FRAME_LOCKED;
  assign match    = window_full && (match_positive || (!pilot && match_negative));

  always_comb begin
    frame_next             = frame_held;
    frame_next.frame_state = state_verdict;
    frame_next.sym_seen    = seen_next;

    if (symbol_done && !in_frame && match) begin
      frame_next.frame_state = FRAME_CANDIDATE;
      frame_next.polarity    = !pilot && corr_negative;
      frame_next.page_ptr    = '0;
      frame_next.row         = '0;
      frame_next.col         = '0;
    end

    if (symbol_done && in_frame) begin
      if (in_page && !frame_held.col[0])
        frame_next.pending = page_value;

      if (ptr_wrap) begin
        frame_next.page_ptr = '0;
        frame_next.row      = '0;
        frame_next.col      = '0;
      end else begin
        frame_next.page_ptr = ptr_advanced;
        if (in_page && col_last) begin
          frame_next.col = '0;
          frame_next.row = frame_held.row + 1'b1;
        end else if (in_page) begin
          frame_next.col = frame_held.col + 1'b1;
        end
      end
    end
  end

  // A row of odd length ends on an even column, whose symbol is sent alone.
  assign byte_emit = symbol_done && in_frame && in_page && (frame_held.col[0] || col_last);

  always_comb begin
    byte_next.channel    = channel;
    byte_next.row        = frame_held.row;
    byte_next.byte_index = frame_held.col[5:1];
    byte_next.data       = frame_held.col[0] ? {page_value, frame_held.pending} : {4'b0000, page_value};
    byte_next.first      = frame_held.row == '0 && frame_held.col[5:1] == '0;
    byte_next.last       = row_last && col_last;
    byte_next.rows       = rows;
    byte_next.cols       = cols;
  end

  always_ff @(posedge clk) begin
    byte_stage_valid <= byte_emit;
    byte_stage       <= byte_next;
    flush_stage      <= flush_wanted;
  end

  // ================================================================ edge 12: requests

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      byte_valid <= 1'b0;
    else if (step[11] && byte_stage_valid)
      byte_valid <= 1'b1;
    else if (byte_ready)
      byte_valid <= 1'b0;

  always_ff @(posedge clk)
    if (step[11] && byte_stage_valid)
      byte_req <= byte_stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flush_valid <= 1'b0;
    else
      flush_valid <= step[11] && flush_stage;

  always_ff @(posedge clk)
    flush_channel <= channel;

  // ================================================================ checks

  byte_request_kept : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(step[11] && byte_stage_valid) || !byte_valid || byte_ready
  );

endmodule
