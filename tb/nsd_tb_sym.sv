// ============================================================================
// nsd_tb_sym.sv : soft-symbol receiver and per-channel scoreboard
// ============================================================================

module nsd_tb_sym
  import nsd_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sym_valid,
  output logic       sym_ready,
  input  logic [7:0] sym_data,
  input  logic [4:0] sym_channel,
  input  logic       sym_first,
  input  logic       sym_last
);

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  nsd_case     expected;
  page_link    link;

  int          mode[32];
  int          next_page[32];
  int          free_transfers[32];
  bit          open[32];
  logic [9:0]  words[32][$];
  longint      page_start[32];
  bit          page_stalled[32];

  int          ready_percent;
  bit          hold_low;
  longint      cycle;

  // Pages held back: sym_ready stays low until the cycle at the head, and
  // the sym_last of a page takes it off.
  longint      release_at[$];

  // channels whose received pages are kept in order
  bit          keep[32];
  page_note    kept[32][$];

  // result counters
  int          transfers;
  int          compared;
  int          errors;
  int          pages_free[32];
  int          pages_tracked[32];
  int          free_errors;
  int          hold_checks;
  int          hold_errors;
  int          rate_pages;
  int          rate_gaps;
  longint      last_transfer_cycle;

  logic        last_valid;
  logic        last_ready;
  logic [14:0] last_word;

  initial begin
    sym_ready     = 1'b0;
    ready_percent = 100;
    hold_low      = 1'b0;
    cycle         = 0;
    transfers     = 0;
    compared      = 0;
    errors        = 0;
    reports       = 0;
    free_errors   = 0;
    hold_checks   = 0;
    hold_errors   = 0;
    rate_pages    = 0;
    rate_gaps     = 0;
    last_valid    = 1'b0;
    last_ready    = 1'b0;
    last_word     = '0;
    last_transfer_cycle = 0;
    for (int c = 0; c < 32; c++) begin
      mode[c]           = MODE_EXACT;
      next_page[c]      = 0;
      free_transfers[c] = 0;
      open[c]           = 1'b0;
      pages_free[c]     = 0;
      pages_tracked[c]  = 0;
      keep[c]           = 1'b0;
    end
  end

  int          reports;

  function automatic void report(string text);
    reports++;
    if (reports <= 20)
      $display("[%0t] SYM: %s", $time, text);
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  function automatic void start_case(nsd_case source);
    expected = source;
    for (int c = 0; c < 32; c++) begin
      mode[c]      = MODE_EXACT;
      next_page[c] = 0;
      open[c]      = 1'b0;
      words[c].delete();
    end
  endfunction

  function automatic void set_mode(int channel, int new_mode, int page_transfers = 0);
    mode[channel]           = new_mode;
    free_transfers[channel] = page_transfers;
  endfunction

  // The next page to be read is held until the given cycle.
  function automatic void hold_page(longint release_cycle);
    release_at.push_back(release_cycle);
  endfunction

  // Pages cut by a core reset are dropped unchecked.
  function automatic void abandon();
    for (int c = 0; c < 32; c++) begin
      open[c] = 1'b0;
      words[c].delete();
    end
  endfunction

  function automatic int pages_left(int channel);
    if (expected == null)
      return 0;
    if (mode[channel] != MODE_EXACT)
      return 0;
    return expected.pages(channel) - next_page[channel];
  endfunction

  function automatic int all_pages_left();
    int total;
    total = 0;
    for (int c = 0; c < 32; c++)
      total += pages_left(c);
    return total;
  endfunction

  function automatic bit any_open();
    for (int c = 0; c < 32; c++)
      if (open[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Page checks
  // ==========================================================================

  function automatic bit same_page(int channel, int page);
    if (expected == null)
      return 1'b0;
    if (page >= expected.pages(channel))
      return 1'b0;
    if (expected.page_length(channel, page) != words[channel].size())
      return 1'b0;
    foreach (words[channel][i])
      if (words[channel][i] != expected.page_word(channel, page, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_exact(int channel);
    int page;
    int length;
    page = next_page[channel];
    if (expected == null) begin
      errors++;
      report($sformatf("channel %0d sent a page with no case loaded", channel));
      return;
    end
    if (page >= expected.pages(channel)) begin
      errors++;
      report($sformatf("channel %0d sent page %0d, the case has %0d", channel, page,
                       expected.pages(channel)));
      return;
    end
    length = expected.page_length(channel, page);
    if (length != words[channel].size()) begin
      errors++;
      report($sformatf("channel %0d page %0d has %0d transfers, expected %0d", channel, page,
                       words[channel].size(), length));
    end
    for (int i = 0; i < length && i < words[channel].size(); i++) begin
      logic [9:0] want;
      want = expected.page_word(channel, page, i);
      compared++;
      if (words[channel][i] != want) begin
        errors++;
        report($sformatf("channel %0d page %0d transfer %0d: got %03h expected %03h", channel,
                         page, i, words[channel][i], want));
      end
    end
  endfunction

  function automatic void check_free(int channel);
    int length;
    length = words[channel].size();
    compared++;
    if (free_transfers[channel] != 0 && length != free_transfers[channel]) begin
      free_errors++;
      report($sformatf("channel %0d free page has %0d transfers, expected %0d", channel, length,
                       free_transfers[channel]));
    end
    pages_free[channel]++;
  endfunction

  function automatic void close_page(int channel);
    page_note note;
    note           = new;
    note.channel   = channel;
    note.page      = -1;
    note.cycle     = cycle;
    note.first_cycle = page_start[channel];
    foreach (words[channel][i]) begin
      note.hard.push_back(words[channel][i][3]);
      note.hard.push_back(words[channel][i][7]);
    end

    // page rate of unstalled pages
    if (!page_stalled[channel]) begin
      longint span;
      span = cycle - page_start[channel] + 1;
      rate_pages++;
      if (span != words[channel].size()) begin
        rate_gaps++;
        report($sformatf("channel %0d page took %0d cycles for %0d transfers", channel, span,
                         words[channel].size()));
      end
    end

    if (mode[channel] == MODE_TRACK) begin
      if (same_page(channel, next_page[channel])) begin
        pages_tracked[channel]++;
      end else begin
        mode[channel] = MODE_FREE;
        if (free_transfers[channel] == 0)
          free_transfers[channel] = words[channel].size();
      end
    end

    case (mode[channel])
      MODE_FREE: begin
        check_free(channel);
      end
      default: begin
        note.page = next_page[channel];
        check_exact(channel);
        next_page[channel]++;
      end
    endcase

    open[channel] = 1'b0;
    words[channel].delete();
    if (keep[channel])
      kept[channel].push_back(note);
    if (link != null) begin
      link.notes.push_back(note);
    end
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk) begin
    logic [9:0] word;
    int         channel;
    cycle++;

    // outputs hold while refused
    if (last_valid && !last_ready && rst_n) begin
      hold_checks++;
      if (!sym_valid || {sym_channel, sym_first, sym_last, sym_data} != last_word) begin
        hold_errors++;
        report("sym_* changed while sym_valid was high and sym_ready low");
      end
    end
    last_valid = sym_valid;
    last_ready = sym_ready;
    last_word  = {sym_channel, sym_first, sym_last, sym_data};

    // accepted transfer
    if (rst_n && sym_valid && sym_ready) begin
      channel = int'(sym_channel);
      word    = {sym_first, sym_last, sym_data};
      transfers++;
      last_transfer_cycle = cycle;
      if (sym_first) begin
        if (open[channel]) begin
          errors++;
          report($sformatf("channel %0d: sym_first inside an open page", channel));
        end
        open[channel] = 1'b1;
        words[channel].delete();
        page_start[channel]   = cycle;
        page_stalled[channel] = 1'b0;
      end
      if (!open[channel]) begin
        errors++;
        report($sformatf("channel %0d: transfer outside a page", channel));
      end else begin
        words[channel].push_back(word);
        if (sym_last) begin
          close_page(channel);
          if (release_at.size() > 0)
            void'(release_at.pop_front());
        end
      end
    end

    // The page rate holds only while sym_ready stays high, so a low sym_ready
    // exempts every open page.
    if (!sym_ready)
      for (int c = 0; c < 32; c++)
        if (open[c])
          page_stalled[c] = 1'b1;

    // ready pattern
    if (hold_low || (release_at.size() > 0 && cycle < release_at[0]))
      sym_ready <= 1'b0;
    else
      sym_ready <= ($urandom_range(0, 99) < ready_percent);
  end

endmodule
