// ============================================================================
// nsd_lane_symbol.sv : cross term, sync decision and soft symbol
// ============================================================================

module nsd_lane_symbol
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
(
  input  logic                        clk,
  input  logic [STEPS:1]              step,

  // slot dump and configuration
  input  logic signed [SAMPLE_W-1:0]  data_i,
  input  logic signed [SAMPLE_W-1:0]  data_q,
  input  logic signed [SAMPLE_W-1:0]  pilot_i,
  input  logic signed [SAMPLE_W-1:0]  pilot_q,
  input  logic                        pilot,
  input  logic [4:0]                  dumps_per_symbol,
  input  logic [5:0]                  soft_shift,
  input  logic [4:0]                  sec_length,
  input  logic [5:0]                  hist_threshold,

  // context as read
  input  logic [4:0]                  chip_count,
  input  logic [4:0]                  hist_idx,
  input  logic                        fill_reached,
  input  logic                        prev_valid,
  input  sync_fields_t                sync_read,

  // correlators
  input  logic [2*SEC_CHIPS-1:0]      doubled_code,
  input  logic                        code_found,
  input  logic [4:0]                  code_offset,
  input  candidate_t                  edge_best,

  output sync_fields_t                sync_next,
  output logic signed [SOFT_W-1:0]    soft_symbol,
  output logic                        symbol_done
);

  localparam int NIBBLES   = SAMPLE_W / 4;
  localparam int PARTIAL_W = SAMPLE_W + 5;

  // ================================================================ edge 2: operands

  // A local copy keeps the wide fanout of the slot registers off the
  // multiplier paths.
  logic signed [SAMPLE_W-1:0] data_i_local;
  logic signed [SAMPLE_W-1:0] data_q_local;
  logic signed [SAMPLE_W-1:0] pilot_i_local;
  logic signed [SAMPLE_W-1:0] pilot_q_local;

  always_ff @(posedge clk)
    if (step[1]) begin
      data_i_local  <= data_i;
      data_q_local  <= data_q;
      pilot_i_local <= pilot_i;
      pilot_q_local <= pilot_q;
    end

  // ================================================================ edge 3: partial products

  // The pilot is cut into nibbles, the top one signed and the others taken
  // as unsigned, so each product is a short 16 x 5 array.
  logic signed [PARTIAL_W-1:0] in_phase_partial   [NIBBLES];
  logic signed [PARTIAL_W-1:0] quadrature_partial [NIBBLES];

  always_ff @(posedge clk) begin
    for (int j = 0; j < NIBBLES - 1; j++) begin
      in_phase_partial[j]   <= data_i_local * $signed({1'b0, pilot_i_local[4*j +: 4]});
      quadrature_partial[j] <= data_q_local * $signed({1'b0, pilot_q_local[4*j +: 4]});
    end
    in_phase_partial[NIBBLES-1]   <= data_i_local * $signed(pilot_i_local[SAMPLE_W-1 -: 4]);
    quadrature_partial[NIBBLES-1] <= data_q_local * $signed(pilot_q_local[SAMPLE_W-1 -: 4]);
  end

  // ================================================================ edge 4: products

  logic signed [PRODUCT_W-1:0] in_phase_product;
  logic signed [PRODUCT_W-1:0] quadrature_product;

  always_ff @(posedge clk) begin
    in_phase_product   <= (PRODUCT_W'(in_phase_partial[3]) <<< 12) + (PRODUCT_W'(in_phase_partial[2]) <<< 8)
                        + (PRODUCT_W'(in_phase_partial[1]) <<< 4) + PRODUCT_W'(in_phase_partial[0]);
    quadrature_product <= (PRODUCT_W'(quadrature_partial[3]) <<< 12) + (PRODUCT_W'(quadrature_partial[2]) <<< 8)
                        + (PRODUCT_W'(quadrature_partial[1]) <<< 4) + PRODUCT_W'(quadrature_partial[0]);
  end

  // ================================================================ edge 5: cross term

  logic signed [CROSS_W-1:0] cross_term;
  logic signed [TERM_W-1:0]  term_plus;

  assign cross_term = CROSS_W'(in_phase_product) + CROSS_W'(quadrature_product);

  always_ff @(posedge clk)
    if (step[4])
      term_plus <= pilot ? TERM_W'(cross_term) : TERM_W'(data_i_local);

  // ================================================================ edge 5: code from this chip

  // Rotation by chip_count leaves one 25:1 mux on sync_offset for the chip
  // at code phase (chip_count + sync_offset) mod L once beat 3 arrives.
  logic [SEC_CHIPS-1:0] rotated_code;
  logic [4:0]           zero_offset;
  logic                 long_code;

  always_ff @(posedge clk)
    if (step[4]) begin
      rotated_code <= SEC_CHIPS'(doubled_code >> chip_count);
      zero_offset  <= (chip_count == '0) ? '0 : sec_length - chip_count;
      long_code    <= sec_length > 5'd1;
    end

  // ================================================================ edge 7: chip sign and symbol count

  logic                      chip;
  logic                      run_start;
  logic                      accumulate_next;
  logic [4:0]                idx_sum_next;

  logic signed [TERM_W-1:0]  term_signed;
  logic                      term_carry;
  sync_fields_t              sync_held;
  logic                      accumulate;
  logic                      complete;
  logic [4:0]                idx_sum;

  assign chip            = pilot && long_code && rotated_code[sync_read.sync_offset];
  assign run_start       = pilot ? (sync_read.sync_offset == zero_offset) : (hist_idx == sync_read.sync_offset);
  assign accumulate_next = sync_read.sync_lock && (sync_read.sym_run || run_start);
  assign idx_sum_next    = sync_read.sym_idx + 1'b1;

  // A chip of 1 negates the term, done as one's complement plus a carry.
  always_ff @(posedge clk) begin
    term_signed <= term_plus ^ {TERM_W{chip}};
    term_carry  <= chip;
  end

  always_ff @(posedge clk)
    if (step[6]) begin
      sync_held  <= sync_read;
      accumulate <= accumulate_next;
      complete   <= accumulate_next && idx_sum_next >= dumps_per_symbol;
      idx_sum    <= idx_sum_next;
    end

  // ================================================================ edge 8: accumulation

  // sym_acc stays zero until sym_run is set, so the first term of a run
  // needs no separate start value.
  logic signed [ACC_W-1:0] acc_sum;

  always_ff @(posedge clk)
    acc_sum <= sync_held.sym_acc + ACC_W'(term_signed) + ACC_W'(term_carry);

  // ================================================================ edge 9: soft symbol

  logic signed [ACC_W-1:0]   shifted;
  logic                      in_range;
  logic signed [SOFT_W-1:0]  soft_symbol_next;

  assign shifted  = acc_sum >>> soft_shift;
  assign in_range = (shifted[ACC_W-1:SOFT_W-1] == '0) || (shifted[ACC_W-1:SOFT_W-1] == '1);

  always_comb begin
    if (in_range)
      soft_symbol_next = shifted[SOFT_W-1:0];
    else if (shifted[ACC_W-1])
      soft_symbol_next = 4'sb1000;
    else
      soft_symbol_next = 4'sb0111;
  end

  always_ff @(posedge clk)
    if (step[8]) begin
      soft_symbol <= soft_symbol_next;
      symbol_done <= complete;
    end

  // ================================================================ beat 3 write-back

  logic       lock_found;
  logic [4:0] found_offset;

  always_comb begin
    if (!pilot) begin
      lock_found   = prev_valid && edge_best.value >= hist_threshold;
      found_offset = edge_best.index;
    end else if (!long_code) begin
      lock_found   = 1'b1;
      found_offset = '0;
    end else begin
      lock_found   = fill_reached && code_found;
      found_offset = code_offset;
    end
  end

  always_comb begin
    sync_next = sync_held;

    if (!sync_held.sync_lock && lock_found) begin
      sync_next.sync_lock   = 1'b1;
      sync_next.sync_offset = found_offset;
    end

    if (accumulate) begin
      sync_next.sym_run = 1'b1;
      sync_next.sym_acc = complete ? '0 : acc_sum;
      sync_next.sym_idx = complete ? '0 : idx_sum;
    end
  end

endmodule
