// ============================================================================
// nsd_lane_hist.sv : bit-edge histogram update and argmax
// ============================================================================

module nsd_lane_hist
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
(
  input  logic                  clk,
  input  logic [STEPS:1]        step,

  input  logic [4:0]            dumps_per_symbol,
  input  logic [HIST_BINS-1:0]  bump,
  input  bin_fields_t           bins_read,
  input  logic                  sync_lock_read,

  output bin_fields_t           low_next,
  output bin_fields_t           high_next,
  output candidate_t            best
);

  // ================================================================ edge 5: beat 1

  bin_fields_t low_read;
  bin_fields_t low_bumped;

  always_ff @(posedge clk)
    if (step[4])
      low_read <= bins_read;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAT_BINS; b++)
      low_bumped[b] <= bump_bin(bins_read[b], bump[b]);
  end

  // ================================================================ edge 6: beat 2, eligible bins

  bin_fields_t                          high_read;
  logic [HIST_BINS-1:0][HIST_W-1:0]     counts;
  logic [HIST_BINS-1:0]                 eligible;

  always_ff @(posedge clk)
    if (step[5])
      high_read <= bins_read;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAT_BINS; b++) begin
      counts[b]             <= low_bumped[b];
      counts[b + BEAT_BINS] <= bump_bin(bins_read[b], bump[b + BEAT_BINS]);
    end

    for (int b = 0; b < HIST_BINS; b++)
      eligible[b] <= b < int'(dumps_per_symbol);
  end

  // ================================================================ edge 7: bits 5 to 3

  logic [HIST_BINS-1:0]           upper_alive_next;
  logic [2:0]                     upper_bits_next;
  logic [HIST_BINS-1:0]           upper_alive;
  logic [2:0]                     upper_bits;
  logic [HIST_BINS-1:0][2:0]      lower_counts;
  logic                           lock_held;

  nsd_lane_argmax #(.COUNT(HIST_BINS), .WIDTH(HIST_W), .HIGH(5), .LOW(3)) u_upper (
    .alive_in  (eligible),
    .values    (counts),
    .alive_out (upper_alive_next),
    .max_bits  (upper_bits_next)
  );

  always_ff @(posedge clk) begin
    upper_alive <= upper_alive_next;
    upper_bits  <= upper_bits_next;
    for (int b = 0; b < HIST_BINS; b++)
      lower_counts[b] <= counts[b][2:0];
  end

  always_ff @(posedge clk)
    if (step[6])
      lock_held <= sync_lock_read;

  // ================================================================ edge 8: bits 2 to 0, winner

  logic [HIST_BINS-1:0]   final_alive;
  logic [2:0]             lower_bits;

  nsd_lane_argmax #(.COUNT(HIST_BINS), .WIDTH(3)) u_lower (
    .alive_in  (upper_alive),
    .values    (lower_counts),
    .alive_out (final_alive),
    .max_bits  (lower_bits)
  );

  always_ff @(posedge clk) begin
    best.value <= {upper_bits, lower_bits};
    best.index <= lowest_index(32'(final_alive));
  end

  // ================================================================ write-back

  // Bins count only before sync. The lock bit of beat 3 arrives in the
  // same cycle as the beat 1 write data is formed, so it gates the bump
  // here and not in the argmax, whose result is unused once locked.
  always_comb begin
    for (int b = 0; b < BEAT_BINS; b++) begin
      low_next[b]  = bump_bin(low_read[b], bump[b] & !sync_lock_read);
      high_next[b] = bump_bin(high_read[b], bump[b + BEAT_BINS] & !lock_held);
    end
  end

endmodule
