// ============================================================================
// nsd_lane_seccorr.sv : secondary code correlator over all rotations
// ============================================================================

module nsd_lane_seccorr
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
(
  input  logic                    clk,
  input  logic [STEPS:1]          step,

  input  logic [4:0]              sec_length,
  input  logic [SEC_CHIPS-1:0]    sec_code,
  input  logic [4:0]              sec_threshold,
  input  logic [SEC_CHIPS-1:0]    sign_buf,

  output logic [2*SEC_CHIPS-1:0]  doubled_code,
  output logic                    code_found,
  output logic [4:0]              code_offset
);

  localparam int LOW_CHIPS  = 13;
  localparam int HIGH_CHIPS = SEC_CHIPS - LOW_CHIPS;
  localparam int MISMATCH_W    = 5;

  // ================================================================ edge 2: code and limits

  // |corr| = |L - 2p| for p mismatches. The high side (most mismatches)
  // reaches the threshold T when p >= (L + T + 1) / 2, the low side when
  // p <= (L - T) / 2, which needs L >= T.
  logic [4:0]             length;
  logic [SEC_CHIPS-1:0]   chip_mask;
  logic [SEC_CHIPS-1:0]   code_masked;
  logic [5:0]             high_limit;
  logic [4:0]             low_limit;
  logic                   low_possible;

  logic [SEC_CHIPS-1:0]   chip_mask_next;
  logic [5:0]             length_plus_threshold;
  logic [4:0]             length_minus_threshold;

  always_comb begin
    for (int i = 0; i < SEC_CHIPS; i++)
      chip_mask_next[i] = i < int'(sec_length);
  end

  assign length_plus_threshold  = 6'(sec_length) + 6'(sec_threshold) + 6'd1;
  assign length_minus_threshold = sec_length - sec_threshold;

  always_ff @(posedge clk)
    if (step[1]) begin
      length       <= sec_length;
      chip_mask    <= chip_mask_next;
      code_masked  <= sec_code & chip_mask_next;
      high_limit   <= length_plus_threshold >> 1;
      low_limit    <= length_minus_threshold >> 1;
      low_possible <= sec_length >= sec_threshold;
    end

  // ================================================================ edge 3: doubled code

  // With the chips at and above L cleared, the copy shifted up by L lands
  // on zeros, and rotation r is the fixed slice starting at bit r.
  always_ff @(posedge clk)
    if (step[2])
      doubled_code <= {{SEC_CHIPS{1'b0}}, code_masked} | ({{SEC_CHIPS{1'b0}}, code_masked} << length);

  // ================================================================ edge 5: mismatch counts

  logic [SEC_CHIPS-1:0][3:0] low_count;
  logic [SEC_CHIPS-1:0][3:0] high_count;

  always_ff @(posedge clk) begin
    for (int r = 0; r < SEC_CHIPS; r++) begin
      logic [SEC_CHIPS-1:0] mismatch;
      logic [4:0]           low_ones;
      logic [4:0]           high_ones;

      mismatch  = (sign_buf ^ doubled_code[r +: SEC_CHIPS]) & chip_mask;
      low_ones  = count_ones({{(16 - LOW_CHIPS){1'b0}}, mismatch[LOW_CHIPS-1:0]});
      high_ones = count_ones({{(16 - HIGH_CHIPS){1'b0}}, mismatch[SEC_CHIPS-1:LOW_CHIPS]});

      low_count[r]  <= low_ones[3:0];
      high_count[r] <= high_ones[3:0];
    end
  end

  // ================================================================ edge 6: mismatch totals, top bit

  // The largest |corr| lies at the most or at the fewest mismatches, so
  // two eliminations run side by side, one on p and one on ~p.
  logic [SEC_CHIPS-1:0][MISMATCH_W-1:0]  mismatches;
  logic [SEC_CHIPS-1:0][MISMATCH_W-1:0]  mismatches_inverted;
  logic [SEC_CHIPS-1:0]                  most_top_alive;
  logic [SEC_CHIPS-1:0]                  fewest_top_alive;
  logic [0:0]                            most_top_bit;
  logic [0:0]                            fewest_top_bit;

  always_comb begin
    for (int r = 0; r < SEC_CHIPS; r++) begin
      mismatches[r]          = {1'b0, low_count[r]} + {1'b0, high_count[r]};
      mismatches_inverted[r] = ~mismatches[r];
    end
  end

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(MISMATCH_W), .HIGH(4), .LOW(4)) u_most_top (
    .alive_in  (chip_mask),
    .values    (mismatches),
    .alive_out (most_top_alive),
    .max_bits  (most_top_bit)
  );

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(MISMATCH_W), .HIGH(4), .LOW(4)) u_fewest_top (
    .alive_in  (chip_mask),
    .values    (mismatches_inverted),
    .alive_out (fewest_top_alive),
    .max_bits  (fewest_top_bit)
  );

  logic [SEC_CHIPS-1:0][MISMATCH_W-1:0]  mismatches_held;
  logic [SEC_CHIPS-1:0]                  most_survivors;
  logic [SEC_CHIPS-1:0]                  fewest_survivors;
  logic                                  most_top;
  logic                                  fewest_top;

  always_ff @(posedge clk) begin
    mismatches_held  <= mismatches;
    most_survivors   <= most_top_alive;
    fewest_survivors <= fewest_top_alive;
    most_top         <= most_top_bit[0];
    fewest_top       <= fewest_top_bit[0];
  end

  // ================================================================ edge 7: bits 3 to 1

  logic [SEC_CHIPS-1:0][MISMATCH_W-1:0]  held_inverted;
  logic [SEC_CHIPS-1:0]                  most_middle_alive;
  logic [SEC_CHIPS-1:0]                  fewest_middle_alive;
  logic [2:0]                            most_middle_bits;
  logic [2:0]                            fewest_middle_bits;

  always_comb begin
    for (int r = 0; r < SEC_CHIPS; r++)
      held_inverted[r] = ~mismatches_held[r];
  end

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(MISMATCH_W), .HIGH(3), .LOW(1)) u_most_middle (
    .alive_in  (most_survivors),
    .values    (mismatches_held),
    .alive_out (most_middle_alive),
    .max_bits  (most_middle_bits)
  );

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(MISMATCH_W), .HIGH(3), .LOW(1)) u_fewest_middle (
    .alive_in  (fewest_survivors),
    .values    (held_inverted),
    .alive_out (fewest_middle_alive),
    .max_bits  (fewest_middle_bits)
  );

  logic [SEC_CHIPS-1:0]   last_bit;
  logic [SEC_CHIPS-1:0]   most_finalists;
  logic [SEC_CHIPS-1:0]   fewest_finalists;
  logic [3:0]             most_upper;
  logic [3:0]             fewest_upper;

  always_ff @(posedge clk) begin
    for (int r = 0; r < SEC_CHIPS; r++)
      last_bit[r] <= mismatches_held[r][0];

    most_finalists   <= most_middle_alive;
    fewest_finalists <= fewest_middle_alive;
    most_upper         <= {most_top, most_middle_bits};
    fewest_upper       <= {fewest_top, fewest_middle_bits};
  end

  // ================================================================ edge 8: bit 0 and winners

  logic [SEC_CHIPS-1:0]   most_winners;
  logic [SEC_CHIPS-1:0]   fewest_winners;
  logic [0:0]             most_last_bit;
  logic [0:0]             fewest_last_bit;
  logic [MISMATCH_W-1:0]  most_next;
  logic [MISMATCH_W-1:0]  fewest_next;

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(1)) u_most_last (
    .alive_in  (most_finalists),
    .values    (last_bit),
    .alive_out (most_winners),
    .max_bits  (most_last_bit)
  );

  nsd_lane_argmax #(.COUNT(SEC_CHIPS), .WIDTH(1)) u_fewest_last (
    .alive_in  (fewest_finalists),
    .values    (~last_bit),
    .alive_out (fewest_winners),
    .max_bits  (fewest_last_bit)
  );

  assign most_next   = {most_upper, most_last_bit};
  assign fewest_next = ~{fewest_upper, fewest_last_bit};

  logic [MISMATCH_W-1:0]  most_value;
  logic [MISMATCH_W-1:0]  fewest_value;
  logic [4:0]             most_index;
  logic [4:0]             fewest_index;
  logic [MISMATCH_W:0]    value_sum;

  always_ff @(posedge clk) begin
    most_value   <= most_next;
    fewest_value <= fewest_next;
    most_index   <= lowest_index(32'(most_winners));
    fewest_index <= lowest_index(32'(fewest_winners));
    value_sum    <= (MISMATCH_W+1)'(most_next) + (MISMATCH_W+1)'(fewest_next);
  end

  // ================================================================ decision, after edge 8

  // The most-mismatch side wins when 2 most - L > L - 2 fewest, that is
  // when most + fewest > L. On equal magnitudes the lower rotation wins.
  logic most_wins;
  logic most_reaches;
  logic fewest_reaches;

  assign most_wins      = (value_sum > 6'(length)) || (value_sum == 6'(length) && most_index < fewest_index);
  assign most_reaches   = 6'(most_value) >= high_limit;
  assign fewest_reaches = low_possible && fewest_value <= low_limit;

  assign code_found  = most_wins ? most_reaches : fewest_reaches;
  assign code_offset = most_wins ? most_index : fewest_index;

endmodule
