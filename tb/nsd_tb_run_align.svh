// ============================================================================
// nsd_tb_run_align.svh : frame alignment and stale page runs
// ============================================================================

  // One pilot channel of lane 0 with one dump per symbol and no secondary
  // code, so that the first dump finds sync and every later dump is a
  // symbol. A data_i of 14336 against a pilot_i of 2048 gives a cross term
  // of 7 * 2^22, which a SOFT_SHIFT of 22 makes a symbol of +7 or -7.
  localparam int          ALIGN_CHANNEL = 6;
  localparam int          ALIGN_SHIFT   = 22;
  localparam logic [15:0] ALIGN_PILOT   = 16'd2048;
  localparam logic [15:0] ALIGN_DATA    = 16'd14336;

  // A dump taken at the port of an empty queue and an idle lane is accepted
  // at the next edge, and its byte request comes at edge 12 (design
  // specification, section 5.1). The page it ends is written one cycle
  // later (section 6.2).
  localparam int          ALIGN_SPACING = 10;
  localparam int          BYTE_EDGE     = 12;
  localparam int          PAGE_EDGE     = 13;

  // channel STATUS frame state
  localparam int          STATE_SEARCH  = 0;
  localparam int          STATE_LOCKED  = 2;

  int     align_compared;
  int     align_errors;

  // port edge of every dump fed, and of each dump that ends a sent page
  longint fed_edges[$];
  longint page_edges[$];

  function automatic void align_expect(bit condition, string text);
    align_compared++;
    if (!condition) begin
      align_errors++;
      $display("[%0t] align check: %s", $time, text);
    end
  endfunction

  function automatic void align_check(string name);
    check(name, align_compared, align_errors);
    align_compared = 0;
    align_errors   = 0;
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================

  // A symbol dump: bit 0 as +7, bit 1 as -7.
  function automatic logic [71:0] align_dump(bit value, bit start = 1'b0);
    logic [15:0] data_i;
    data_i = value ? -ALIGN_DATA : ALIGN_DATA;
    return {2'b00, start, 5'(ALIGN_CHANNEL), 16'h0000, ALIGN_PILOT, 16'h0000, data_i};
  endfunction

  function automatic void add_pattern(ref bit stream[$], input logic [15:0] pattern,
                                      input int length);
    for (int k = 0; k < length; k++)
      stream.push_back(pattern[k]);
  endfunction

  // Symbol r C + c of a page carries bit c R + r of the word, so that the
  // column read sends the word in order.
  function automatic void add_page(ref bit stream[$], input bit bits[$], input int rows,
                                   input int cols);
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < cols; c++)
        stream.push_back(bits[c * rows + r]);
  endfunction

  // Stream positions at which the last P symbols equal the pattern. With
  // symbols of +7 and -7 and a threshold of 7 P these are the only matches.
  function automatic void pattern_ends(bit stream[$], logic [15:0] pattern, int length,
                                       ref int ends[$]);
    ends.delete();
    for (int i = length - 1; i < stream.size(); i++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < length; k++)
        if (stream[i - length + 1 + k] != pattern[k])
          same = 1'b0;
      if (same)
        ends.push_back(i);
    end
  endfunction

  // A valid CRC-24Q word of the given length whose first bits are random
  // with bit 0 at 0, and whose last 24 bits are the parity.
  function automatic void crc_word(output bit bits[$], input int length);
    logic [23:0] state;
    bits.delete();
    for (int i = 0; i < length - 24; i++)
      bits.push_back(1'($urandom));
    bits[0] = 1'b0;
    state = crc24q_page(24'h0, bits, length - 24);
    for (int i = 0; i < 24; i++)
      bits.push_back(state[23 - i]);
  endfunction

  // ==========================================================================
  // Channel and feed
  // ==========================================================================

  int returned_base;

  // These runs follow other phases of a run, so each starts from a core
  // reset and counts returns from there.
  task automatic align_restart();
    core_reset(RESET_MIN);
    wait_core_ready();
    sym.release_at.delete();
    sym.kept[ALIGN_CHANNEL].delete();
    dec.latency_fixed = -1;
    returned_base     = link.returned[ALIGN_CHANNEL];
  endtask

  function automatic int align_returned();
    return link.returned[ALIGN_CHANNEL] - returned_base;
  endfunction

  task automatic align_configure(logic [15:0] pattern, int length, int threshold, int rows,
                                 int cols, int first_bits, bit mark_check);
    reg_write(chan_addr(ALIGN_CHANNEL, CFG_SYNC), 32'(1) | 32'(1) << 1 | 32'(ALIGN_SHIFT) << 6);
    reg_write(chan_addr(ALIGN_CHANNEL, CFG_SEC_CODE), '0);
    reg_write(chan_addr(ALIGN_CHANNEL, CFG_PREAMBLE),
              32'(pattern) | 32'(length) << 16 | 32'(threshold) << 21);
    reg_write(chan_addr(ALIGN_CHANNEL, CFG_PAGE), 32'(rows) | 32'(cols) << 4);
    reg_write(chan_addr(ALIGN_CHANNEL, CFG_CRC), 32'(first_bits) << 1 | 32'(mark_check) << 23);
    reg_write(REG_CHAN_ENABLE, 32'(1) << ALIGN_CHANNEL);

    dump.gap_percent  = 0;
    sym.ready_percent = 100;
    sym.set_mode(ALIGN_CHANNEL, MODE_FREE, rows * cols / 2);
    sym.keep[ALIGN_CHANNEL] = 1'b1;
    dec.echo[ALIGN_CHANNEL] = 1'b1;
    dec.latency_min = 2;
    dec.latency_max = 40;
    dec.gap_percent = 0;
    fed_edges.delete();
    page_edges.delete();
  endtask

  // One dump every ALIGN_SPACING cycles, each taken at once by an idle lane.
  // The count is read and the next dump pushed at falling edges, clear of the
  // driver's rising edge. A page held by hold_cycles of zero or more is
  // released that many cycles after its last byte is written.
  task automatic feed_paced(logic [71:0] words[$], bit page_end[$], int hold_cycles = -1);
    @(negedge clk);
    foreach (words[i]) begin
      int     taken;
      longint edge_taken;
      taken = dump.taken;
      dump.push(words[i]);
      while (dump.taken == taken)
        @(negedge clk);
      edge_taken = dump.cycle;
      fed_edges.push_back(edge_taken);
      if (page_end[i]) begin
        page_edges.push_back(edge_taken);
        if (hold_cycles >= 0)
          sym.hold_page(edge_taken + PAGE_EDGE + hold_cycles);
      end
      repeat (ALIGN_SPACING - 2)
        @(negedge clk);
    end
  endtask

  // first dump ahead of a stream
  localparam int LEAD_NONE  = 0;
  localparam int LEAD_SYNC  = 1;
  localparam int LEAD_START = 2;

  // The sync dump, a start dump or none, and then one dump per symbol, with
  // the ends of pages marked at the given stream positions.
  task automatic feed_stream(bit stream[$], int ends[$], int lead = LEAD_SYNC);
    logic [71:0] words[$];
    bit          page_end[$];
    if (lead != LEAD_NONE) begin
      words.push_back(align_dump(1'b0, lead == LEAD_START));
      page_end.push_back(1'b0);
    end
    foreach (stream[i]) begin
      words.push_back(align_dump(stream[i]));
      page_end.push_back(1'b0);
    end
    foreach (ends[i])
      page_end[ends[i] + (lead != LEAD_NONE ? 1 : 0)] = 1'b1;
    feed_paced(words, page_end);
  endtask

  // The last page of a stream is offered some cycles after its last dump.
  task automatic align_drain(string what);
    repeat (10 * ALIGN_SPACING)
      @(posedge clk);
    drain(200000, what);
  endtask

  task automatic align_registers(output logic [31:0] lock, output logic [31:0] events,
                                 output logic [31:0] status);
    reg_read(REG_FRAME_LOCK, lock);
    reg_read(REG_IRQ_STATUS, events);
    reg_read(chan_addr(ALIGN_CHANNEL, CHAN_STATUS), status);
  endtask

  function automatic bit same_bits(bit a[$], bit b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_positions(int a[$], int b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string bits_text(bit bits[$]);
    string text;
    text = "";
    foreach (bits[i])
      text = {text, bits[i] ? "1" : "0"};
    return text;
  endfunction

  // ==========================================================================
  // Candidate whose pages fail the mark
  // ==========================================================================

  // The stream starts with symbols 12 to 31 of a page whose symbols 23 to 31
  // are the first nine of the pattern, so the first match ends on the first
  // symbol of the true preamble and the candidate's pages start at its second
  // symbol, a one, which fails the mark of every page. The frames that follow
  // are valid one-page words with the mark.
  //
  // Zero pages show a page that starts up to five symbols early, or one
  // late, as zeros too, so the time at which each page is offered is also
  // held to that of an aligned page. One frame found from search gives that
  // time first, and a start dump then begins the stream as a new signal.
  localparam logic [15:0] CANDIDATE_PATTERN = 16'h01A;
  localparam int          CANDIDATE_FRAMES  = 24;
  localparam int          CANDIDATE_LEAD    = 20;
  localparam int          ALIGN_ROWS        = 2;
  localparam int          ALIGN_COLS        = 16;
  localparam int          LAST_PAGES        = 4;

  task automatic run_mark_candidate();
    bit          stream[$];
    bit          zeros[$];
    int          ends[$];
    int          frame_ends[$];
    longint      aligned_offset;
    logic [31:0] lock;
    logic [31:0] events;
    logic [31:0] status;

    watchdog_ns = $realtime + 1.0e6;
    align_compared = 0;
    align_errors   = 0;
    align_restart();
    check_id();
    align_configure(CANDIDATE_PATTERN, 10, 70, ALIGN_ROWS, ALIGN_COLS, 23, 1'b1);

    for (int i = 0; i < ALIGN_ROWS * ALIGN_COLS; i++)
      zeros.push_back(1'b0);

    // time of an aligned page from its frame's last symbol
    add_pattern(stream, CANDIDATE_PATTERN, 10);
    add_page(stream, zeros, ALIGN_ROWS, ALIGN_COLS);
    frame_ends.push_back(stream.size() - 1);
    feed_stream(stream, frame_ends);
    align_drain("mark_candidate_aligned");
    aligned_offset = -1;
    if (sym.kept[ALIGN_CHANNEL].size() == 1 && page_edges.size() == 1 &&
        same_bits(sym.kept[ALIGN_CHANNEL][0].hard, zeros))
      aligned_offset = sym.kept[ALIGN_CHANNEL][0].first_cycle - page_edges[0];
    else
      fail($sformatf("mark_candidate: one frame from search sent %0d pages",
                     sym.kept[ALIGN_CHANNEL].size()));
    $display("mark_candidate: aligned page offered %0d cycles after its last symbol was taken",
             aligned_offset);
    reg_write(REG_IRQ_STATUS, 32'h7);
    sym.kept[ALIGN_CHANNEL].delete();
    page_edges.delete();
    stream.delete();
    frame_ends.delete();

    for (int i = 12; i < 23; i++)
      stream.push_back(1'b0);
    for (int k = 0; k < 9; k++)
      stream.push_back(CANDIDATE_PATTERN[k]);
    for (int f = 0; f < CANDIDATE_FRAMES; f++) begin
      add_pattern(stream, CANDIDATE_PATTERN, 10);
      add_page(stream, zeros, ALIGN_ROWS, ALIGN_COLS);
      frame_ends.push_back(stream.size() - 1);
    end

    // The stream must hold the false match and the true preambles alone.
    pattern_ends(stream, CANDIDATE_PATTERN, 10, ends);
    if (ends.size() != CANDIDATE_FRAMES + 1 || ends[0] != CANDIDATE_LEAD ||
        ends[1] != CANDIDATE_LEAD + 9)
      fail("mark_candidate: stream does not hold the false match before the preambles");

    feed_stream(stream, frame_ends, LEAD_START);
    align_drain("mark_candidate");

    // verdicts and lock
    align_registers(lock, events, status);
    $display("mark_candidate: FRAME_LOCK %08h IRQ_STATUS %08h STATUS %08h, %0d pages sent",
             lock, events, status, sym.kept[ALIGN_CHANNEL].size());
    align_expect(events[2], {"no REJECT event, the false candidate was never left ",
                             $sformatf("(IRQ_STATUS %08h)", events)});
    align_check("candidate_left");
    align_expect(lock[ALIGN_CHANNEL], $sformatf("FRAME_LOCK %08h after %0d valid frames", lock,
                                                CANDIDATE_FRAMES));
    align_expect(status[STATUS_LOCK] && status[3:2] == STATE_LOCKED,
                 $sformatf("STATUS %08h: frame state %0d, lock %0b, expected locked", status,
                           status[3:2], status[STATUS_LOCK]));
    align_expect(events[1], $sformatf("no CONFIRM event (IRQ_STATUS %08h)", events));
    align_check("valid_frames_locked");

    // The last pages hold the zero page, each offered within half a symbol
    // period of the time of an aligned page, so that each ends on its frame's
    // last symbol.
    align_expect(sym.kept[ALIGN_CHANNEL].size() >= LAST_PAGES,
                 $sformatf("%0d pages sent", sym.kept[ALIGN_CHANNEL].size()));
    for (int n = 0; n < LAST_PAGES && n < sym.kept[ALIGN_CHANNEL].size(); n++) begin
      page_note note;
      longint   first_edge;
      longint   frame_edge;
      note       = sym.kept[ALIGN_CHANNEL][sym.kept[ALIGN_CHANNEL].size() - LAST_PAGES + n];
      first_edge = note.first_cycle;
      frame_edge = page_edges[page_edges.size() - LAST_PAGES + n];
      align_expect(same_bits(note.hard, zeros),
                   $sformatf("page %0d of the last %0d has bits %s, expected all zero", n,
                             LAST_PAGES, bits_text(note.hard)));
      align_expect(aligned_offset >= 0 &&
                   first_edge - frame_edge > aligned_offset - ALIGN_SPACING / 2 &&
                   first_edge - frame_edge < aligned_offset + ALIGN_SPACING / 2,
                   {$sformatf("page %0d of the last %0d offered %0d cycles after its last ", n,
                              LAST_PAGES, first_edge - frame_edge),
                    $sformatf("symbol was taken, an aligned page %0d", aligned_offset)});
    end
    align_check("last_pages_aligned");
    check("align_page_length", sym.pages_free[ALIGN_CHANNEL], sym.free_errors);
  endtask

  // ==========================================================================
  // Lock left after a slip of one symbol
  // ==========================================================================

  localparam logic [15:0] LOCK_PATTERN = 16'h0D6;
  localparam int          LOCK_FIRST   = 4;
  localparam int          LOCK_LATER   = 16;
  localparam int          LOCK_TRIES   = 200;

  task automatic run_mark_lock();
    bit          words[LOCK_FIRST + LOCK_LATER][$];
    bit          first[$];
    bit          later[$];
    bit          whole[$];
    int          first_ends[$];
    int          later_ends[$];
    int          ends[$];
    int          wanted[$];
    int          tries;
    bit          clean;
    bit          polling;
    int          polls;
    int          unlocked_polls;
    logic [31:0] lock;
    logic [31:0] events;
    logic [31:0] status;

    watchdog_ns = $realtime + 1.0e6;
    align_compared = 0;
    align_errors   = 0;

    // Words are drawn until the pattern occurs at the true preambles alone.
    clean = 1'b0;
    for (tries = 0; tries < LOCK_TRIES && !clean; tries++) begin
      first.delete();
      later.delete();
      first_ends.delete();
      later_ends.delete();
      wanted.delete();
      for (int f = 0; f < LOCK_FIRST + LOCK_LATER; f++)
        crc_word(words[f], ALIGN_ROWS * ALIGN_COLS);
      for (int f = 0; f < LOCK_FIRST; f++) begin
        add_pattern(first, LOCK_PATTERN, 8);
        wanted.push_back(first.size() - 1);
        add_page(first, words[f], ALIGN_ROWS, ALIGN_COLS);
        first_ends.push_back(first.size() - 1);
      end
      later.push_back(1'b0);
      for (int f = LOCK_FIRST; f < LOCK_FIRST + LOCK_LATER; f++) begin
        add_pattern(later, LOCK_PATTERN, 8);
        wanted.push_back(first.size() + later.size() - 1);
        add_page(later, words[f], ALIGN_ROWS, ALIGN_COLS);
        later_ends.push_back(later.size() - 1);
      end
      whole = first;
      foreach (later[i])
        whole.push_back(later[i]);
      pattern_ends(whole, LOCK_PATTERN, 8, ends);
      clean = same_positions(ends, wanted);
    end
    if (!clean) begin
      fail($sformatf("mark_lock: no stream free of false matches in %0d tries", LOCK_TRIES));
      return;
    end
    foreach (words[f])
      if (crc24q_page(24'h0, words[f], ALIGN_ROWS * ALIGN_COLS) != 0)
        fail($sformatf("mark_lock: word %0d is not a valid CRC-24Q word", f));

    align_restart();
    check_id();
    align_configure(LOCK_PATTERN, 8, 56, ALIGN_ROWS, ALIGN_COLS, 32, 1'b1);

    // four frames lock the channel
    feed_stream(first, first_ends);
    align_drain("mark_lock_first");
    align_registers(lock, events, status);
    $display("mark_lock: after %0d frames FRAME_LOCK %08h IRQ_STATUS %08h STATUS %08h",
             LOCK_FIRST, lock, events, status);
    align_expect(lock[ALIGN_CHANNEL] && status[3:2] == STATE_LOCKED && events[1],
                 $sformatf("%0d frames gave FRAME_LOCK %08h, STATUS %08h, IRQ_STATUS %08h",
                           LOCK_FIRST, lock, status, events));
    for (int f = 0; f < LOCK_FIRST; f++)
      align_expect(f < sym.kept[ALIGN_CHANNEL].size() &&
                   same_bits(sym.kept[ALIGN_CHANNEL][f].hard, words[f]),
                   $sformatf("page %0d before the extra symbol differs from its word", f));
    align_check("first_frames_locked");
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_read(REG_IRQ_STATUS, events);
    if (events != 0)
      fail($sformatf("mark_lock: IRQ_STATUS %08h after its clear", events));

    // one extra symbol, then frames that are valid words, with FRAME_LOCK
    // read meanwhile
    polling        = 1'b1;
    polls          = 0;
    unlocked_polls = 0;
    fork
      begin
        feed_stream(later, later_ends, LEAD_NONE);
        polling = 1'b0;
      end
      begin
        while (polling) begin
          logic [31:0] data;
          reg_read(REG_FRAME_LOCK, data);
          polls++;
          if (!data[ALIGN_CHANNEL])
            unlocked_polls++;
          repeat (40)
            @(posedge clk);
        end
      end
    join
    align_drain("mark_lock_later");

    align_registers(lock, events, status);
    $display("mark_lock: after the extra symbol and %0d frames FRAME_LOCK %08h IRQ_STATUS %08h",
             LOCK_LATER, lock, events);
    $display("mark_lock: STATUS %08h, FRAME_LOCK clear in %0d of %0d reads meanwhile", status,
             unlocked_polls, polls);
    align_expect(events[2], {"no REJECT event, the misaligned lock was never left ",
                             $sformatf("(IRQ_STATUS %08h)", events)});
    align_expect(polls > 0 && unlocked_polls > 0,
                 $sformatf("FRAME_LOCK never fell: set in all %0d reads after the extra symbol",
                           polls));
    align_check("misaligned_lock_left");
    align_expect(lock[ALIGN_CHANNEL], $sformatf("FRAME_LOCK %08h at the end", lock));
    align_expect(status[STATUS_LOCK] && status[3:2] == STATE_LOCKED,
                 $sformatf("STATUS %08h: frame state %0d, lock %0b, expected locked", status,
                           status[3:2], status[STATUS_LOCK]));
    align_expect(events[1], $sformatf("no CONFIRM event after the extra symbol (IRQ_STATUS %08h)",
                                      events));
    align_check("relocked");

    // The last pages are the last words sent.
    align_expect(sym.kept[ALIGN_CHANNEL].size() >= LAST_PAGES,
                 $sformatf("%0d pages sent", sym.kept[ALIGN_CHANNEL].size()));
    for (int n = 0; n < LAST_PAGES && n < sym.kept[ALIGN_CHANNEL].size(); n++) begin
      page_note note;
      int       f;
      note = sym.kept[ALIGN_CHANNEL][sym.kept[ALIGN_CHANNEL].size() - LAST_PAGES + n];
      f    = LOCK_FIRST + LOCK_LATER - LAST_PAGES + n;
      align_expect(same_bits(note.hard, words[f]),
                   $sformatf("page %0d of the last %0d has bits %s, sent %s", n, LAST_PAGES,
                             bits_text(note.hard), bits_text(words[f])));
    end
    align_check("last_pages_match");
    check("align_page_length", sym.pages_free[ALIGN_CHANNEL], sym.free_errors);
  endtask

  // ==========================================================================
  // Stale pages of a previous signal
  // ==========================================================================

  // Pages of 2 x 8 symbols behind the 2-symbol pattern, one dump every 10
  // cycles, give a page period of 180 cycles. Each page is read 205 cycles
  // after it is written and comes back 1,068 cycles after its sym_last, so
  // right after a page is written eight pages are outstanding. The start
  // dump comes then, and its new signal has symbols of one sign alone, which
  // never match the pattern.
  localparam logic [15:0] STALE_PATTERN     = 16'h002;
  localparam int          STALE_ROWS        = 2;
  localparam int          STALE_COLS        = 8;
  localparam int          STALE_PAGES       = 12;
  localparam int          STALE_HOLD        = 205;
  localparam int          STALE_LATENCY     = 1068;
  localparam int          STALE_NEW         = 200;
  localparam int          STALE_OUTSTANDING = 8;

  task automatic run_stale_pages();
    logic [71:0] words[$];
    bit          page_end[$];
    bit          zeros[$];
    int          start_index;
    longint      flush_edge;
    int          completed;
    int          returned;
    longint      before_flush;
    longint      after_flush;
    logic [31:0] lock;
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] overrun;

    watchdog_ns = $realtime + 1.0e6;
    align_compared = 0;
    align_errors   = 0;
    align_restart();
    check_id();
    align_configure(STALE_PATTERN, 2, 14, STALE_ROWS, STALE_COLS, 16, 1'b0);
    dec.latency_fixed = STALE_LATENCY;

    // old signal: sync dump, then frames of the pattern and a zero page
    for (int i = 0; i < STALE_ROWS * STALE_COLS; i++)
      zeros.push_back(1'b0);
    words.push_back(align_dump(1'b0));
    page_end.push_back(1'b0);
    for (int p = 0; p < STALE_PAGES; p++) begin
      for (int k = 0; k < 2; k++) begin
        words.push_back(align_dump(STALE_PATTERN[k]));
        page_end.push_back(1'b0);
      end
      foreach (zeros[i]) begin
        words.push_back(align_dump(zeros[i]));
        page_end.push_back(i == zeros.size() - 1);
      end
    end

    // new signal: the start dump and symbols of +7
    start_index = words.size();
    words.push_back(align_dump(1'b0, 1'b1));
    page_end.push_back(1'b0);
    for (int i = 0; i < STALE_NEW; i++) begin
      words.push_back(align_dump(1'b0));
      page_end.push_back(1'b0);
    end

    completed    = 0;
    returned     = 0;
    before_flush = -1;
    after_flush  = -1;
    fork
      feed_paced(words, page_end, STALE_HOLD);

      // old pages confirm, then the events are cleared
      begin
        while (page_edges.size() < STALE_PAGES - 2)
          @(posedge clk);
        reg_read(REG_FRAME_LOCK, lock);
        align_expect(lock[ALIGN_CHANNEL], $sformatf("old pages gave FRAME_LOCK %08h", lock));
        reg_write(REG_IRQ_STATUS, 32'h7);
        reg_read(REG_IRQ_STATUS, events);
        align_expect(events == 0, $sformatf("IRQ_STATUS %08h after its clear", events));
        align_expect(fed_edges.size() < start_index,
                     "events cleared after the start dump was taken");
      end

      // pages outstanding at the start dump's flush request
      begin
        while (fed_edges.size() <= start_index)
          @(posedge clk);
        flush_edge = fed_edges[start_index] + BYTE_EDGE;
        while (dump.cycle < flush_edge)
          @(posedge clk);
        foreach (page_edges[i])
          if (page_edges[i] + PAGE_EDGE <= flush_edge)
            completed++;
        returned     = align_returned();
        before_flush = dec.last_return_cycle;
        while (align_returned() == returned)
          @(posedge clk);
        after_flush = dec.last_return_cycle;
      end
    join
    align_check("old_signal_locked");

    // all old pages back, then time for any verdict
    for (int i = 0; i < 20000 && align_returned() < page_edges.size(); i++)
      @(posedge clk);
    repeat (400)
      @(posedge clk);

    $display("stale_pages: %0d pages written and %0d returned at the flush request (edge %0d)",
             completed, returned, flush_edge);
    $display("stale_pages: returns %0d cycles before and %0d after the flush request",
             flush_edge - before_flush, after_flush - flush_edge);
    align_expect(completed - returned == STALE_OUTSTANDING,
                 $sformatf("%0d pages outstanding at the start dump, expected %0d",
                           completed - returned, STALE_OUTSTANDING));
    align_expect(flush_edge - before_flush > 4 && after_flush - flush_edge > 4,
                 "a page came back within 4 cycles of the flush request");
    align_expect(completed == STALE_PAGES && sym.kept[ALIGN_CHANNEL].size() == STALE_PAGES &&
                 align_returned() == STALE_PAGES,
                 $sformatf("%0d pages written, %0d sent, %0d returned, expected %0d", completed,
                           sym.kept[ALIGN_CHANNEL].size(), align_returned(),
                           STALE_PAGES));
    align_expect(sym.release_at.size() == 0,
                 $sformatf("%0d held pages never read", sym.release_at.size()));
    align_check("eight_pages_outstanding");

    reg_read(REG_OVERRUN, overrun);
    align_registers(lock, events, status);
    $display("stale_pages: FRAME_LOCK %08h IRQ_STATUS %08h STATUS %08h OVERRUN %08h", lock,
             events, status, overrun);
    align_expect(overrun == 0 && !events[0] && !status[STATUS_OVERRUN],
                 $sformatf("page overrun: OVERRUN %08h, IRQ_STATUS %08h, STATUS %08h", overrun,
                           events, status));
    align_check("no_overrun");
    align_expect(!lock[ALIGN_CHANNEL],
                 $sformatf("FRAME_LOCK %08h: a page of the previous signal was checked", lock));
    align_expect(events[2:1] == 2'b00,
                 $sformatf("IRQ_STATUS %08h after the start dump, expected no CONFIRM or REJECT",
                           events));
    align_expect(status[3:2] == STATE_SEARCH && !status[STATUS_LOCK],
                 $sformatf("STATUS %08h: frame state %0d, lock %0b, expected search", status,
                           status[3:2], status[STATUS_LOCK]));
    align_check("stale_pages_ignored");

    // With every old page back, both counts are at zero, so the first page
    // of a signal that matches is checked and confirms.
    dec.latency_fixed = -1;
    words.delete();
    page_end.delete();
    for (int k = 0; k < 2; k++) begin
      words.push_back(align_dump(STALE_PATTERN[k]));
      page_end.push_back(1'b0);
    end
    foreach (zeros[i]) begin
      words.push_back(align_dump(zeros[i]));
      page_end.push_back(i == zeros.size() - 1);
    end
    returned = align_returned();
    feed_paced(words, page_end);
    for (int i = 0; i < 20000 && align_returned() == returned; i++)
      @(posedge clk);
    repeat (400)
      @(posedge clk);
    align_registers(lock, events, status);
    align_expect(align_returned() == returned + 1,
                 $sformatf("%0d pages of the new signal returned, expected 1",
                           align_returned() - returned));
    align_expect(lock[ALIGN_CHANNEL] && events[1],
                 $sformatf("first page of the new signal gave FRAME_LOCK %08h IRQ_STATUS %08h",
                           lock, events));
    align_check("new_signal_first_page");
    check("align_page_length", sym.pages_free[ALIGN_CHANNEL], sym.free_errors);
  endtask
