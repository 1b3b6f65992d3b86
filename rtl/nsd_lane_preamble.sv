// ============================================================================
// nsd_lane_preamble.sv : preamble window and soft correlation
// ============================================================================

module nsd_lane_preamble
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
(
  input  logic                      clk,
  input  logic [STEPS:1]            step,

  input  logic [PRE_SYMBOLS-1:0]    pre_pattern,
  input  logic [4:0]                pre_length,
  input  logic [7:0]                pre_threshold,
  input  window_fields_t            window_read,
  input  logic signed [SOFT_W-1:0]  soft_symbol,
  input  logic                      symbol_done,

  output window_fields_t            window_next,
  output logic                      match_positive,
  output logic                      match_negative,
  output logic                      corr_negative
);

  localparam int TERM_BITS  = SOFT_W + 1;
  localparam int BOUND_W    = PRE_CORR_W + 1;

  // ================================================================ edge 2: weights per window slot

  // Slot j of the window (j = 0 newest) meets pattern bit P-1-j. The
  // reversal is done once per slot here, so no symbol needs a mux later.
  logic [PRE_SYMBOLS-1:0] weight_used;
  logic [PRE_SYMBOLS-1:0] weight_negative;

  always_ff @(posedge clk)
    if (step[1]) begin
      for (int j = 0; j < PRE_SYMBOLS; j++) begin
        logic [4:0] position;

        position           = pre_length - 5'(j + 1);
        weight_used[j]     <= j < int'(pre_length);
        weight_negative[j] <= j < int'(pre_length) && pre_pattern[position[3:0]];
      end
    end

  // ================================================================ edges 3 and 4: bounds

  // A negated term is summed as its one's complement, and the missing
  // +1 of each negation moves into the bounds: corr = sum + K with K the
  // number of negated slots.
  logic [4:0]                  negations;
  logic signed [BOUND_W-1:0]   upper_bound;
  logic signed [BOUND_W-1:0]   lower_bound;
  logic signed [BOUND_W-1:0]   zero_bound;

  always_ff @(posedge clk)
    if (step[2])
      negations <= count_ones(weight_negative);

  always_ff @(posedge clk)
    if (step[3]) begin
      upper_bound <= $signed(BOUND_W'(pre_threshold)) - $signed(BOUND_W'(negations));
      lower_bound <= -$signed(BOUND_W'(pre_threshold)) - $signed(BOUND_W'(negations));
      zero_bound  <= -$signed(BOUND_W'(negations));
    end

  // ================================================================ edge 8: older symbols, levels 1 and 2

  // The window read holds the symbols before this one, so entry m moves to
  // slot m+1 and the oldest entry drops out.
  logic signed [TERM_BITS-1:0] term        [PRE_SYMBOLS];
  logic signed [TERM_BITS:0]   pair_sum    [PRE_SYMBOLS/2];
  logic signed [TERM_BITS+1:0] quad_sum    [PRE_SYMBOLS/4];
  logic signed [TERM_BITS+1:0] quad_held   [PRE_SYMBOLS/4];
  window_fields_t              window_held;

  always_comb begin
    term[0] = '0;
    for (int m = 0; m < PRE_SYMBOLS - 1; m++) begin
      logic signed [TERM_BITS-1:0] value;

      value       = TERM_BITS'($signed(window_read[m]));
      term[m + 1] = weight_used[m + 1] ? value ^ {TERM_BITS{weight_negative[m + 1]}} : '0;
    end

    for (int i = 0; i < PRE_SYMBOLS / 2; i++)
      pair_sum[i] = (TERM_BITS+1)'(term[2*i]) + (TERM_BITS+1)'(term[2*i+1]);

    for (int i = 0; i < PRE_SYMBOLS / 4; i++)
      quad_sum[i] = (TERM_BITS+2)'(pair_sum[2*i]) + (TERM_BITS+2)'(pair_sum[2*i+1]);
  end

  always_ff @(posedge clk)
    quad_held <= quad_sum;

  always_ff @(posedge clk)
    if (step[7])
      window_held <= window_read;

  // ================================================================ edge 9: levels 3 and 4

  logic signed [TERM_BITS+2:0]   octet_sum [2];
  logic signed [PRE_CORR_W-1:0]  older_sum;

  always_comb begin
    for (int i = 0; i < 2; i++)
      octet_sum[i] = (TERM_BITS+3)'(quad_held[2*i]) + (TERM_BITS+3)'(quad_held[2*i+1]);
  end

  always_ff @(posedge clk)
    older_sum <= PRE_CORR_W'(octet_sum[0]) + PRE_CORR_W'(octet_sum[1]);

  // ================================================================ edge 10: newest symbol and match

  logic signed [TERM_BITS-1:0]  newest;
  logic signed [BOUND_W-1:0]    sum;

  assign newest = TERM_BITS'(soft_symbol) ^ {TERM_BITS{weight_negative[0]}};
  assign sum    = BOUND_W'(older_sum) + BOUND_W'(newest);

  always_ff @(posedge clk) begin
    match_positive <= sum >= upper_bound;
    match_negative <= sum <= lower_bound;
    corr_negative  <= sum < zero_bound;
  end

  // ================================================================ beat 4 write-back

  assign window_next = symbol_done ? {window_held[PRE_SYMBOLS-2:0], soft_symbol} : window_held;

endmodule
