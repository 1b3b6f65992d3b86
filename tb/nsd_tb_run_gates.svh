// ============================================================================
// nsd_tb_run_gates.svh : channel re-enable and paired page completions
// ============================================================================

  localparam string RELOCK_CASE  = "odd_first";
  localparam string PAIRED_CASE  = "channels";
  localparam int    GATE_IDLE    = 16;

  // Channel 2 (lane 0, 6 x 13) ends its first page at its dump 143 and
  // channel 15 (lane 1, 4 x 16) at its dump 144. Lane 1 starts one slot
  // ahead, so both last bytes are offered in one cycle, to banks 2 and 0.
  localparam int    PAIRED_LOW   = 2;
  localparam int    PAIRED_HIGH  = 15;
  localparam int    PAIRED_AHEAD = 1;
  localparam int    PAIRED_LAST  = 143;

  int gate_compared;
  int gate_errors;

  function automatic void gate_expect(bit condition, string text);
    gate_compared++;
    if (!condition) begin
      gate_errors++;
      $display("[%0t] gate check: %s", $time, text);
    end
  endfunction

  function automatic logic [31:0] case_enables(nsd_case source);
    logic [31:0] enables;
    enables = '0;
    foreach (source.reg_init[i])
      if (source.reg_init[i][43:32] == REG_CHAN_ENABLE)
        enables |= source.reg_init[i][31:0];
    return enables;
  endfunction

  // register traffic through the service process
  task automatic gate_config(nsd_case source);
    foreach (source.reg_init[i])
      service_write_word(source.reg_init[i][43:32], source.reg_init[i][31:0]);
  endtask

  task automatic gate_registers(nsd_case source, string what);
    int compared;
    int errors;
    compared = 0;
    errors   = 0;
    foreach (source.reg_final[i]) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      address = source.reg_final[i][75:64];
      mask    = source.reg_final[i][31:0];
      service_access(address, 1'b0, '0, data);
      compared++;
      if ((data & mask) !== (source.reg_final[i][63:32] & mask)) begin
        errors++;
        $display("[%0t] %s 0x%03h reads %08h, expected %08h under mask %08h", $time, what,
                 address, data, source.reg_final[i][63:32], mask);
      end
    end
    check({what, "_registers"}, compared, errors);
  endtask

  task automatic gate_play(nsd_case source, string what);
    start_traffic(source);
    drain(40 * longint'(source.dumps.size()) + 20000, what);
    check_pages(source, what);
    gate_registers(source, what);
  endtask

  // ==========================================================================
  // Channel enabled again on an idle lane
  // ==========================================================================

  task automatic reenable_idle_lane();
    nsd_case     source;
    logic [31:0] enables;
    logic [31:0] data;
    int          taken;
    int          compared;
    int          errors;

    source = load_cases(RELOCK_CASE);
    if (source == null)
      return;
    gate_compared = 0;
    gate_errors   = 0;
    enables       = case_enables(source);
    core_reset(RESET_MIN);
    wait_core_ready();
    dump.gap_percent  = 10;
    sym.ready_percent = 100;
    dec.latency_min   = 2;
    dec.latency_max   = 40;
    dec.gap_percent   = 0;

    // frame lock on every channel of the case
    compared = sym.compared;
    errors   = sym.errors;
    gate_config(source);
    gate_play(source, "relock_first");
    for (int c = 0; c < 32; c++) begin
      if (!enables[c])
        continue;
      service_access(chan_addr(c, CHAN_STATUS), 1'b0, '0, data);
      gate_expect(data[4:0] == {1'b1, 2'd2, 1'b1, 1'b1},
                  $sformatf("channel %0d STATUS %08h before the disable", c, data));
    end

    // disable, idle lanes, enable
    taken = dump.taken;
    service_write_word(REG_CHAN_ENABLE, '0);
    for (int c = 0; c < 32; c++) begin
      if (!enables[c])
        continue;
      service_access(chan_addr(c, CHAN_STATUS), 1'b0, '0, data);
      gate_expect(!data[STATUS_ENABLE] && !data[STATUS_LOCK],
                  $sformatf("channel %0d STATUS %08h after the disable", c, data));
    end
    repeat (GATE_IDLE)
      @(posedge clk);
    service_write_word(REG_CHAN_ENABLE, enables);
    gate_expect(dump.taken == taken && !dump_valid, "dumps reached the lanes while idle");

    // enable clears the context flags, sync and frame state, and frame lock
    for (int c = 0; c < 32; c++) begin
      if (!enables[c])
        continue;
      service_access(chan_addr(c, CHAN_STATUS), 1'b0, '0, data);
      gate_expect(data == 32'h0000_0001,
                  $sformatf("channel %0d STATUS %08h after the enable", c, data));
    end
    service_access(REG_SYNC_LOCK, 1'b0, '0, data);
    gate_expect((data & enables) == '0, $sformatf("SYNC_LOCK %08h after the enable", data));
    service_access(REG_FRAME_LOCK, 1'b0, '0, data);
    gate_expect((data & enables) == '0, $sformatf("FRAME_LOCK %08h after the enable", data));

    // The same dumps again, with no start dump, must give the case's pages
    // and registers, as from a clean context.
    service_write_word(REG_IRQ_STATUS, 32'h7);
    for (int i = 0; i < source.dumps.size(); i++) begin
      logic [71:0] word;
      word     = source.dumps[i];
      word[69] = 1'b0;
      source.dumps[i] = word;
    end
    gate_play(source, "relock_second");
    check("relock_symbols", sym.compared - compared, sym.errors - errors);
    check("reenable_idle_lane", gate_compared, gate_errors);
  endtask

  // ==========================================================================
  // Two lanes completing pages in one cycle
  // ==========================================================================

  // The two channels of the case alone, with their expected pages and their
  // own registers.
  function automatic nsd_case paired_case(nsd_case source, int low, int high);
    nsd_case     pair;
    logic [31:0] mask;

    pair = new({source.name, "_paired"});
    mask = (32'(1) << low) | (32'(1) << high);
    foreach (source.reg_init[i]) begin
      logic [11:0] address;
      address = source.reg_init[i][43:32];
      if (is_chan_addr(address) && !mask[addr_channel(address)])
        continue;
      if (address == REG_CHAN_ENABLE)
        pair.reg_init.push_back({4'h1, REG_CHAN_ENABLE, source.reg_init[i][31:0] & mask});
      else
        pair.reg_init.push_back(source.reg_init[i]);
    end

    foreach (source.reg_final[i]) begin
      logic [11:0] address;
      logic [79:0] entry;
      address = source.reg_final[i][75:64];
      entry   = source.reg_final[i];
      if (is_chan_addr(address) && !mask[addr_channel(address)])
        continue;
      if (address == REG_CHAN_ENABLE || address == REG_FRAME_LOCK || address == REG_SYNC_LOCK)
        entry[31:0] = entry[31:0] & mask;
      pair.reg_final.push_back(entry);
    end

    for (int c = 0; c < 32; c++) begin
      if (!mask[c])
        continue;
      pair.used[c]           = source.used[c];
      pair.chan_dumps[c]     = source.chan_dumps[c];
      pair.chan_sym[c]       = source.chan_sym[c];
      pair.sym_page_start[c] = source.sym_page_start[c];
      pair.chan_dec[c]       = source.chan_dec[c];
      pair.dec_last_flags[c] = source.dec_last_flags[c];
      pair.dec_page_start[c] = source.dec_page_start[c];
    end
    return pair;
  endfunction

  // Both lanes start their slots on one grid edge every 10 cycles. An idle
  // lane starts a slot at the edge after its dump is taken, so a lane's first
  // dump is taken on the grid edge. The port takes one dump an edge, so lane
  // 1's later dumps are taken one edge earlier and wait for its slot to end.
  task automatic paired_schedule(nsd_case pair, output longint low_edge,
                                 output longint high_edge);
    longint      edges[$];
    logic [71:0] words[$];
    longint      base;
    int          periods;
    int          due;
    int          next;
    int          taken;
    int          slips;

    periods = pair.chan_dumps[PAIRED_HIGH].size();
    if (pair.chan_dumps[PAIRED_LOW].size() + PAIRED_AHEAD > periods)
      periods = pair.chan_dumps[PAIRED_LOW].size() + PAIRED_AHEAD;
    base = dump.cycle + 4;
    low_edge  = -1;
    high_edge = -1;
    for (int n = 0; n < periods; n++) begin
      int k;
      k = n - PAIRED_AHEAD;
      if (n < pair.chan_dumps[PAIRED_HIGH].size()) begin
        edges.push_back(base + 10 * n - ((n == 0) ? 0 : 1));
        words.push_back(pair.chan_dumps[PAIRED_HIGH][n]);
        if (n == PAIRED_LAST + PAIRED_AHEAD)
          high_edge = edges[$];
      end
      if (k >= 0 && k < pair.chan_dumps[PAIRED_LOW].size()) begin
        edges.push_back(base + 10 * n);
        words.push_back(pair.chan_dumps[PAIRED_LOW][k]);
        if (k == PAIRED_LAST)
          low_edge = edges[$];
      end
    end

    // Dumps pushed at a falling edge are offered at the next rising edge and
    // taken at the one after.
    taken = dump.taken;
    due   = 0;
    next  = 0;
    slips = 0;
    while (next < edges.size() || due < edges.size()) begin
      @(negedge clk);
      while (due < edges.size() && edges[due] <= dump.cycle)
        due++;
      if (dump.taken - taken != due) begin
        slips++;
        if (slips <= 5)
          $display("[%0t] paired schedule: %0d dumps taken by edge %0d, planned %0d", $time,
                   dump.taken - taken, dump.cycle, due);
      end
      while (next < edges.size() && edges[next] - 2 == dump.cycle)
        dump.push(words[next++]);
    end
    gate_expect(slips == 0, $sformatf("paired schedule slipped at %0d edges", slips));
  endtask

  task automatic pages_in_one_cycle();
    nsd_case source;
    nsd_case pair;
    longint  low_edge;
    longint  high_edge;
    int      compared;
    int      errors;

    source = load_cases(PAIRED_CASE);
    if (source == null)
      return;
    pair = paired_case(source, PAIRED_LOW, PAIRED_HIGH);
    gate_compared = 0;
    gate_errors   = 0;
    core_reset(RESET_MIN);
    wait_core_ready();
    dump.gap_percent  = 0;
    sym.ready_percent = 100;
    dec.latency_min   = 2;
    dec.latency_max   = 40;
    dec.gap_percent   = 0;

    compared = sym.compared;
    errors   = sym.errors;
    gate_config(pair);
    start_traffic(pair);
    paired_schedule(pair, low_edge, high_edge);
    $display("page-ending dumps: channel %0d dump %0d at edge %0d, channel %0d dump %0d at edge %0d",
             PAIRED_LOW, PAIRED_LAST, low_edge, PAIRED_HIGH, PAIRED_LAST + PAIRED_AHEAD,
             high_edge);

    drain(40 * longint'(pair.chan_dumps[PAIRED_LOW].size()) + 20000, "paired");
    check_pages(pair, "paired");
    gate_registers(pair, "paired");
    check("paired_symbols", sym.compared - compared, sym.errors - errors);
    check("pages_in_one_cycle", gate_compared, gate_errors);
  endtask

  // ==========================================================================
  // Gate cases
  // ==========================================================================

  task automatic gate_cases();
    watchdog_ns = $realtime + 3.0e6;
    reenable_idle_lane();
    pages_in_one_cycle();
  endtask
