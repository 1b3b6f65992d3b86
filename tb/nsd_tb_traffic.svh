// ============================================================================
// nsd_tb_traffic.svh : case loading, traffic and final checks
// ============================================================================

  // ==========================================================================
  // Case folders
  // ==========================================================================

  // Names joined by '+' are merged into one case on separate channels.
  function automatic nsd_case load_cases(string names);
    nsd_case result;
    string   part;
    int      start;

    result = null;
    start  = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == "+") begin
        nsd_case piece;
        part  = names.substr(start, i - 1);
        start = i + 1;
        piece = new(part);
        if (!piece.load({case_root, "/", part})) begin
          fail({"case ", part, ": ", piece.problem});
          return null;
        end
        if (piece.meta[6] != 2)
          fail($sformatf("case %s was generated for %0d lanes", part, piece.meta[6]));
        if (result == null) begin
          result = piece;
        end else if (!result.absorb(piece)) begin
          fail(result.problem);
          return null;
        end
      end
    end
    $display("case %s: %0d writes, %0d dumps, %0d channels, %0d register checks", result.name,
             result.reg_init.size(), result.dumps.size(), active_channels(result),
             result.reg_final.size());
    return result;
  endfunction

  function automatic int active_channels(nsd_case source);
    int count;
    count = 0;
    for (int c = 0; c < 32; c++)
      if (source.pages(c) > 0)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int config_writes;
  int config_errors;

  initial begin
    config_writes = 0;
    config_errors = 0;
  end

  task automatic apply_config(nsd_case source);
    foreach (source.reg_init[i]) begin
      int response;
      ahb.write(source.reg_init[i][43:32], source.reg_init[i][31:0], response);
      config_writes++;
      if (response != RESP_OKAY) begin
        config_errors++;
        $display("[%0t] configuration write 0x%03h: %s", $time, source.reg_init[i][43:32],
                 resp_name(response));
      end
    end
  endtask

  function automatic void start_traffic(nsd_case source);
    sym.start_case(source);
    dec.expected = source;
    for (int c = 0; c < 32; c++) begin
      dec.held[c]        = 1'b0;
      dec.filler_bits[c] = 120;
    end
    dump.load(source.dumps);
  endfunction

  // Waits until every dump is taken, every expected page is out and every
  // page is returned, then for quiet.
  task automatic drain(input longint limit_cycles, input string what);
    longint waited;
    waited = 0;
    while (waited < limit_cycles &&
           (dump.remaining() > 0 || sym.all_pages_left() > 0 || dec.waiting() > 0 ||
            sym.any_open())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%s: no drain after %0d cycles: %0d dumps, %0d pages, %0d returns left",
                     what, waited, dump.remaining(), sym.all_pages_left(), dec.waiting()));

    // Pages outside the exact streams may still be on their way.
    waited = 0;
    while (waited < 20000 && (sym.cycle - sym.last_transfer_cycle < 400 ||
                              dec.cycle - dec.last_return_cycle < 400 || dec.waiting() > 0 ||
                              sym.any_open())) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Bus sharing between run threads
  // ==========================================================================

  bit bus_taken;

  initial
    bus_taken = 1'b0;

  task automatic bus_lock();
    while (bus_taken)
      @(posedge hclk);
    bus_taken = 1'b1;
  endtask

  function automatic void bus_unlock();
    bus_taken = 1'b0;
  endfunction

  // ==========================================================================
  // Final checks
  // ==========================================================================

  function automatic void check_pages(nsd_case source, string what);
    int compared;
    int errors;
    compared = 0;
    errors   = 0;
    for (int c = 0; c < 32; c++) begin
      if (source.pages(c) == 0 && sym.next_page[c] == 0)
        continue;
      if (sym.mode[c] != MODE_EXACT)
        continue;
      compared++;
      if (sym.next_page[c] != source.pages(c)) begin
        errors++;
        $display("%s: channel %0d sent %0d pages, expected %0d", what, c, sym.next_page[c],
                 source.pages(c));
      end
    end
    check({what, "_pages"}, compared, errors);
  endfunction

  task automatic check_registers(nsd_case source, string what);
    int compared;
    int errors;
    compared = 0;
    errors   = 0;
    foreach (source.reg_final[i])
      reg_expect(source.reg_final[i][75:64], source.reg_final[i][63:32],
                 source.reg_final[i][31:0], compared, errors, what);
    check({what, "_registers"}, compared, errors);
  endtask

  task automatic check_id();
    int compared;
    int errors;
    compared = 0;
    errors   = 0;
    reg_expect(REG_ID, {ID_TAG, ID_VERSION, 8'd2}, '1, compared, errors, "ID");
    check("id", compared, errors);
  endtask

  function automatic void check_stream(string what);
    check({what, "_symbols"}, sym.compared, sym.errors);
    check({what, "_page_rate"}, sym.rate_pages, sym.rate_gaps);
  endfunction

  // ==========================================================================
  // Whole case
  // ==========================================================================

  task automatic play_case(nsd_case source, string what);
    longint limit;
    limit = 40 * longint'(source.dumps.size()) + 20000;
    apply_config(source);
    check({what, "_config_writes"}, config_writes, config_errors);
    start_traffic(source);
    drain(limit, what);
    check_pages(source, what);
    check_registers(source, what);
  endtask
