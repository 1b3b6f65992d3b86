// ============================================================================
// nsd_crc24q.sv : CRC-24Q check of decoded pages and frame lock
// ============================================================================

module nsd_crc24q
  import nsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // decoded bits
  input  logic        dec_valid,
  input  logic        dec_bit,
  input  logic [4:0]  dec_channel,
  input  logic        dec_last,
  output logic        dec_ready,

  // configuration read port
  output logic [4:0]  cfg_channel,
  input  crc_cfg_t    cfg,

  // page accounting
  input  logic        page_done_valid,
  input  logic [4:0]  page_done_channel,
  input  logic        flush_valid   [LANES],
  input  logic [4:0]  flush_channel [LANES],
  input  logic [31:0] flush_mask,

  // verdicts to the lanes
  input  logic [4:0]  verdict_channel [LANES],
  output logic        verdict_confirm [LANES],
  output logic        verdict_reject  [LANES],
  input  logic        verdict_take    [LANES],

  // status
  output logic [31:0] frame_lock,
  output logic        confirm_event,
  output logic        reject_event
);

  // generator 0x1864CFB, x^24 implied
  localparam logic [23:0] CRC_POLY = 24'h864CFB;

  // ---------------------------------------------------------------- declarations
  logic        input_valid_q;
  logic        input_bit_q;
  logic [4:0]  input_channel_q;
  logic        input_last_q;

  logic        check_valid_q;
  logic        check_bit_q;
  logic [4:0]  check_channel_q;
  logic [31:0] check_select_q;
  logic        check_last_q;
  crc_cfg_t    check_cfg_q;

  logic        done_valid_q;
  logic [4:0]  done_channel_q;
  logic [31:0] flush_q;
  logic [31:0] flush_request;

  logic        gate_enable_q;
  logic        gated_clk;

  logic [23:0] crc_q        [CHANNELS];
  logic [7:0]  bit_count_q  [CHANNELS];
  logic        second_q     [CHANNELS];
  logic        mark_hit_q   [CHANNELS];
  logic        unmarked_q   [CHANNELS];
  logic        halted_q     [CHANNELS];
  logic        cleared_q    [CHANNELS];
  logic        stale        [CHANNELS];

  logic        read_cleared;
  logic [23:0] read_crc;
  logic [7:0]  read_count;
  logic        read_second;
  logic        read_mark;
  logic        read_unmarked;
  logic        read_halted;
  logic        read_stale;
  logic        read_flush;
  logic [23:0] crc_now;
  logic [7:0]  count_now;
  logic        second_now;
  logic        mark_now;
  logic        unmarked_now;
  logic        ignore;
  logic        first_covered;
  logic        second_covered;
  logic        covered;
  logic [23:0] crc_shifted;
  logic [23:0] crc_next;
  logic        low_zero;
  logic        remainder_zero;
  logic        mark_match;
  logic        mark_next;
  logic        word_started;
  logic        word_complete;
  logic        unmarked_again;
  logic        update;
  logic        verdict;
  logic        pending_reject;

  logic        result_valid_q;
  logic        result_zero_q;
  logic [4:0]  result_channel_q;
  logic        result_confirm;
  logic        result_reject;

  logic [23:0] new_crc;
  logic [7:0]  new_count;
  logic        new_second;
  logic        new_mark;
  logic        new_unmarked;

  logic        confirm_q    [CHANNELS];
  logic        reject_q     [CHANNELS];
  logic [31:0] take;

  // ---------------------------------------------------------------- input stage
  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready     <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      dec_ready     <= 1'b1;
      input_valid_q <= dec_valid & dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      input_bit_q     <= dec_bit;
      input_channel_q <= dec_channel;
      input_last_q    <= dec_last;
    end
  end

  // ---------------------------------------------------------------- configuration stage
  assign cfg_channel = input_channel_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid_q) begin
      check_bit_q     <= input_bit_q;
      check_channel_q <= input_channel_q;
      check_select_q  <= 32'b1 << input_channel_q;
      check_last_q    <= input_last_q;
      check_cfg_q     <= cfg;
    end
  end

  // ---------------------------------------------------------------- page events
  always_comb begin
    flush_request = flush_mask;
    for (int l = 0; l < LANES; l++) begin
      if (flush_valid[l]) begin
        flush_request[flush_channel[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      flush_q      <= '0;
    end else begin
      done_valid_q <= page_done_valid;
    end
  end

  // Loaded only around a flush, so that the 32 flops get a clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= '0;
    end else if (flush_request != '0 || flush_q != '0) begin
      flush_q <= flush_request;
    end
  end

  always_ff @(posedge clk) begin
    if (page_done_valid) begin
      done_channel_q <= page_done_channel;
    end
  end

  // ---------------------------------------------------------------- state gate
  // Each term is work that writes gated state at the end of the next cycle,
  // so the enable flop opens the gate for exactly those edges. The decoded
  // bit taken at the port is the term of the configuration stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= (dec_valid & dec_ready) | input_valid_q | check_valid_q | page_done_valid | (flush_request != '0);
    end
  end

  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- channel read
  // The channel is selected by a one-hot register, so each read is an AND-OR
  // and the state loop fits one cycle.
  always_comb begin
    read_cleared  = 1'b0;
    read_crc      = '0;
    read_count    = '0;
    read_second   = 1'b0;
    read_mark     = 1'b0;
    read_unmarked = 1'b0;
    read_halted   = 1'b0;
    read_stale    = 1'b0;
    read_flush    = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (check_select_q[c]) begin
        read_cleared  = read_cleared | cleared_q[c];
        read_crc      = read_crc | crc_q[c];
        read_count    = read_count | bit_count_q[c];
        read_second   = read_second | second_q[c];
        read_mark     = read_mark | mark_hit_q[c];
        read_unmarked = read_unmarked | unmarked_q[c];
        read_halted   = read_halted | halted_q[c];
        read_stale    = read_stale | stale[c];
        read_flush    = read_flush | flush_q[c];
      end
    end
  end

  // A reset or flush marks the channel cleared rather than zeroing its state
  // bits, and a cleared channel reads as zero. One flop per channel then
  // replaces a clear term on every state bit.
  assign crc_now      = read_cleared ? '0 : read_crc;
  assign count_now    = read_cleared ? '0 : read_count;
  assign second_now   = !read_cleared & read_second;
  assign mark_now     = !read_cleared & read_mark;
  assign unmarked_now = !read_cleared & read_unmarked;
  assign ignore       = read_stale | (!read_cleared & read_halted) | pending_reject;

  // ---------------------------------------------------------------- bit update
  assign first_covered  = count_now < {1'b0, check_cfg_q.first_bits};
  assign second_covered = count_now < {1'b0, check_cfg_q.second_bits};
  assign covered        = second_now ? second_covered : first_covered;
  assign crc_shifted   = {crc_now[22:0], 1'b0} ^ ({24{crc_now[23] ^ check_bit_q}} & CRC_POLY);
  assign crc_next      = covered ? crc_shifted : crc_now;

  // The shifted remainder is zero only when the feedback bit is zero, because
  // the generator has bit 0 set. Testing the stored remainder instead keeps the
  // zero test off the covered-bit compare.
  assign low_zero       = crc_now[22:0] == '0;
  assign remainder_zero = low_zero & (covered ? (crc_now[23] == check_bit_q) : !crc_now[23]);

  assign mark_match    = !second_now && count_now == {1'b0, check_cfg_q.mark_pos} && check_bit_q == check_cfg_q.mark_value;
  assign mark_next     = mark_now | mark_match;
  assign word_started  = second_now | !check_cfg_q.mark_check | mark_next;
  assign word_complete = second_now | !check_cfg_q.two_pages;

  // A second page in a row without the mark is rejected, so that a candidate
  // or lock whose pages never start a word ends at its second page.
  assign unmarked_again = !word_started & unmarked_now;

  assign update  = check_valid_q & !ignore & !read_flush;
  assign verdict = update & check_last_q & ((word_started & word_complete) | unmarked_again);

  // next bit, second page or new word
  always_comb begin
    new_unmarked = unmarked_now;
    if (!check_last_q) begin
      new_crc      = crc_next;
      new_count    = (count_now == 8'hFF) ? count_now : count_now + 8'd1;
      new_second   = second_now;
      new_mark     = mark_next;
    end else if (word_started && !word_complete) begin
      new_crc      = crc_next;
      new_count    = '0;
      new_second   = 1'b1;
      new_mark     = 1'b0;
      new_unmarked = 1'b0;
    end else begin
      new_crc      = '0;
      new_count    = '0;
      new_second   = 1'b0;
      new_mark     = 1'b0;
      new_unmarked = !word_started & !unmarked_now;
    end
  end

  // ---------------------------------------------------------------- channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic own;

    assign own = check_select_q[c];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cleared_q[c] <= 1'b1;
      end else if (flush_q[c]) begin
        cleared_q[c] <= 1'b1;
      end else if (update && own) begin
        cleared_q[c] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (update && own) begin
        crc_q[c]       <= new_crc;
        bit_count_q[c] <= new_count;
        second_q[c]    <= new_second;
        mark_hit_q[c]  <= new_mark;
        unmarked_q[c]  <= new_unmarked;
        halted_q[c]    <= 1'b0;
      end else if (result_reject && result_channel_q == 5'(c)) begin
        halted_q[c] <= 1'b1;
      end
    end

    nsd_crc24q_account u_account (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .page_done (done_valid_q && done_channel_q == 5'(c)),
      .page_end  (check_valid_q && check_last_q && own),
      .flush     (flush_q[c]),
      .stale     (stale[c])
    );
  end

  // ---------------------------------------------------------------- result stage
  // The verdict is applied one cycle after the page end to keep the zero test
  // and the flag updates out of the state loop. A bit of the same channel in
  // that cycle is ignored as if the channel were already halted.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= verdict;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (verdict) begin
      result_zero_q    <= remainder_zero & word_started;
      result_channel_q <= check_channel_q;
    end
  end

  assign result_confirm = result_valid_q & result_zero_q & !flush_q[result_channel_q];
  assign result_reject  = result_valid_q & !result_zero_q & !flush_q[result_channel_q];
  assign pending_reject = result_valid_q & !result_zero_q & (result_channel_q == check_channel_q);

  // ---------------------------------------------------------------- verdict flags
  // Flags and frame lock stay on the free clock because a lane clears a flag
  // in the cycle it reads it, and a verdict of that same cycle must survive.
  always_comb begin
    take = '0;
    for (int l = 0; l < LANES; l++) begin
      if (verdict_take[l]) begin
        take[verdict_channel[l]] = 1'b1;
      end
    end
  end

  // All flags share one enable, raised by a verdict, a take or a flush, so
  // that the 96 flops sit behind one clock gate while the decoder is idle.
  logic flag_update;
  logic any_take;

  // Taken from the lanes' requests, not from the decoded channel mask, to
  // keep the queue head's channel bits off the gate's enable path.
  always_comb begin
    any_take = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      any_take = any_take | verdict_take[l];
    end
  end

  assign flag_update = result_valid_q | any_take | (flush_q != '0);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_flag
    logic set_confirm;
    logic set_reject;

    assign set_confirm = result_confirm && result_channel_q == 5'(c);
    assign set_reject  = result_reject && result_channel_q == 5'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        confirm_q[c]  <= 1'b0;
        reject_q[c]   <= 1'b0;
        frame_lock[c] <= 1'b0;
      end else if (flag_update) begin
        confirm_q[c]  <= set_confirm | (confirm_q[c] & !take[c] & !flush_q[c]);
        reject_q[c]   <= set_reject | (reject_q[c] & !take[c] & !flush_q[c]);
        frame_lock[c] <= !(flush_q[c] | set_reject) & (set_confirm | frame_lock[c]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      verdict_confirm[l] = confirm_q[verdict_channel[l]];
      verdict_reject[l]  = reject_q[verdict_channel[l]];
    end
  end

  // ---------------------------------------------------------------- events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_event <= 1'b0;
      reject_event  <= 1'b0;
    end else begin
      confirm_event <= result_confirm & !frame_lock[result_channel_q];
      reject_event  <= result_reject;
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (input_valid_q || check_valid_q || result_valid_q || done_valid_q || flush_q != '0) begin
      state_gate_open : assert (gate_enable_q || test_mode);
    end
    if (verdict) begin
      zero_remainder : assert (remainder_zero == (crc_next == '0));
    end
  end

endmodule
