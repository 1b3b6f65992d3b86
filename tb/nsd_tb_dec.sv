// ============================================================================
// nsd_tb_dec.sv : Viterbi decoder stand-in returning decoded pages
// ============================================================================

module nsd_tb_dec
  import nsd_tb_pkg::*;
(
  input  logic       clk,

  output logic       dec_valid,
  input  logic       dec_ready,
  output logic       dec_bit,
  output logic [4:0] dec_channel,
  output logic       dec_last
);

  // ==========================================================================
  // Decoder state
  // ==========================================================================

  nsd_case     expected;
  page_link    link;

  dec_page     jobs[$];
  longint      job_ready[$];
  dec_page     active;
  int          position;

  dec_page     crafted[32][$];
  bit          held[32];
  int          filler_bits[32];
  int          mark_pos[32];
  bit          mark_value[32];

  int          latency_min;
  int          latency_max;
  int          gap_percent;

  // With a fixed latency of zero or more, each page's dec_last is taken that
  // many cycles after its sym_last. An echo channel returns the hard
  // decisions of each page it was sent.
  int          latency_fixed;
  bit          echo[32];
  longint      cycle;

  int          pages_returned;
  int          bits_returned;
  int          pages_crafted;
  int          pages_filler;
  longint      last_return_cycle;

  initial begin
    dec_valid   = 1'b0;
    dec_bit     = 1'b0;
    dec_channel = '0;
    dec_last    = 1'b0;
    active      = null;
    position    = 0;
    latency_min = 4;
    latency_max = 40;
    gap_percent = 0;
    latency_fixed = -1;
    cycle       = 0;
    pages_returned    = 0;
    bits_returned     = 0;
    pages_crafted     = 0;
    pages_filler      = 0;
    last_return_cycle = 0;
    for (int c = 0; c < 32; c++) begin
      held[c]            = 1'b0;
      filler_bits[c]     = 120;
      mark_pos[c]        = 0;
      mark_value[c]      = 1'b0;
      echo[c]            = 1'b0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // Pending returns are dropped, as the pages of a reset core are gone.
  function automatic void flush();
    jobs.delete();
    job_ready.delete();
    active = null;
    for (int c = 0; c < 32; c++)
      crafted[c].delete();
  endfunction

  function automatic void add_crafted(int channel, bit bits[$]);
    dec_page page;
    page         = new;
    page.channel = channel;
    page.bits    = bits;
    page.tag     = -2;
    crafted[channel].push_back(page);
  endfunction

  // Returns a page for which no page was sent on sym_*, as a decoder that
  // lost track of its channels would.
  function automatic void send(int channel, bit bits[$]);
    dec_page page;
    page         = new;
    page.channel = channel;
    page.bits    = bits;
    page.tag     = -3;
    pages_crafted++;
    jobs.push_back(page);
    job_ready.push_back(cycle);
  endfunction

  function automatic int waiting(int channel = -1);
    int count;
    count = 0;
    foreach (jobs[i])
      if (channel < 0 || jobs[i].channel == channel)
        count++;
    if (active != null)
      if (channel < 0 || active.channel == channel)
        count++;
    return count;
  endfunction

  // The mark bit is inverted, so that a filler page never starts a CRC word.
  function automatic dec_page filler(int channel);
    dec_page page;
    page         = new;
    page.channel = channel;
    page.tag     = -1;
    for (int i = 0; i < filler_bits[channel]; i++)
      page.bits.push_back(1'($urandom));
    if (mark_pos[channel] < filler_bits[channel])
      page.bits[mark_pos[channel]] = !mark_value[channel];
    return page;
  endfunction

  function automatic bit genuine(page_note note);
    if (note.page < 0 || expected == null)
      return 1'b0;
    return note.page < expected.pages(note.channel);
  endfunction

  function automatic void take_note(page_note note);
    dec_page page;
    if (crafted[note.channel].size() > 0) begin
      page = crafted[note.channel].pop_front();
      pages_crafted++;
    end else if (echo[note.channel]) begin
      page      = new;
      page.bits = note.hard;
      page.tag  = -4;
    end else if (genuine(note)) begin
      page     = expected.decoded(note.channel, note.page);
      page.tag = note.page;
    end else begin
      page = filler(note.channel);
      pages_filler++;
    end
    page.channel = note.channel;
    jobs.push_back(page);

    // The first bit is offered at the ready cycle and the last taken as many
    // cycles later as the page has bits.
    if (latency_fixed >= 0)
      job_ready.push_back(note.cycle + latency_fixed - page.bits.size());
    else
      job_ready.push_back(cycle + $urandom_range(latency_min, latency_max));
  endfunction

  // A held channel, or one with an older page waiting, blocks its later pages.
  function automatic int pick();
    bit blocked[32];
    foreach (blocked[c])
      blocked[c] = held[c];
    foreach (jobs[i]) begin
      int channel;
      channel = jobs[i].channel;
      if (!blocked[channel] && job_ready[i] <= cycle)
        return i;
      blocked[channel] = 1'b1;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk) begin
    int index;
    bit offer;
    cycle++;

    if (link != null)
      while (link.notes.size() > 0)
        take_note(link.notes.pop_front());

    // bit taken by the port
    if (dec_valid && dec_ready && active != null) begin
      bits_returned++;
      position++;
      if (position == active.bits.size()) begin
        pages_returned++;
        last_return_cycle = cycle;
        if (link != null)
          link.returned[active.channel]++;
        active = null;
      end
    end

    // next page
    if (active == null) begin
      index = pick();
      if (index >= 0) begin
        active       = jobs[index];
        jobs.delete(index);
        job_ready.delete(index);
        position = 0;
      end
    end

    // offer or hold a bit
    offer = 1'b0;
    if (active != null)
      offer = (dec_valid && !dec_ready) || gap_percent == 0 ||
              $urandom_range(0, 99) >= gap_percent;
    if (offer) begin
      dec_valid   <= 1'b1;
      dec_bit     <= active.bits[position];
      dec_channel <= 5'(active.channel);
      dec_last    <= (position == active.bits.size() - 1);
    end else begin
      dec_valid   <= 1'b0;
      dec_bit     <= 1'($urandom);
      dec_channel <= 5'($urandom);
      dec_last    <= 1'($urandom);
    end
  end

endmodule
