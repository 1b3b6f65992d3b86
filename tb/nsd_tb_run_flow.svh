// ============================================================================
// nsd_tb_run_flow.svh : flow control, page events and interrupt run
// ============================================================================

  localparam string FLOW_CASE    = "crc_reject";
  localparam int    MOVED        = 6;
  localparam int    RESTARTED    = 7;
  localparam int    EVENT_PAGE   = 1;
  localparam int    CRC_FIRST    = 114;
  localparam int    CRC_SECOND   = 106;
  localparam int    PARITY_START = CRC_SECOND - 24;

  int flow_compared;
  int flow_errors;

  function automatic void flow_expect(bit condition, string text);
    flow_compared++;
    if (!condition) begin
      flow_errors++;
      $display("[%0t] flow check: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // Crafted decoded pages
  // ==========================================================================

  // An even page and an odd page whose I/NAV CRC word is valid. Counted as
  // a pair they confirm, and the odd page alone never starts a word.
  function automatic void craft_pair(output bit first[$], output bit second[$]);
    logic [23:0] state;
    first.delete();
    second.delete();
    for (int i = 0; i < 120; i++) begin
      first.push_back(1'($urandom));
      second.push_back(1'($urandom));
    end
    first[0]  = 1'b0;
    second[0] = 1'b1;
    state = crc24q_page(24'h0, first, CRC_FIRST);
    state = crc24q_page(state, second, PARITY_START);
    for (int i = 0; i < 24; i++)
      second[PARITY_START + i] = state[23 - i];
  endfunction

  // bench CRC against model pairs
  function automatic void check_crc_helper(nsd_case source);
    int compared;
    int errors;
    bit first[$];
    bit second[$];
    compared = 0;
    errors   = 0;
    craft_pair(first, second);
    compared++;
    if (crc24q_page(crc24q_page(24'h0, first, CRC_FIRST), second, CRC_SECOND) != 0)
      errors++;
    for (int c = 0; c < 32; c++) begin
      if (source.pages(c) < 2)
        continue;
      compared++;
      if (crc24q_page(crc24q_page(24'h0, source.decoded(c, 0).bits, CRC_FIRST),
                      source.decoded(c, 1).bits, CRC_SECOND) != 0)
        errors++;
    end
    check("crc_helper", compared, errors);
  endfunction

  task automatic wait_page_open(int channel, int page, int limit);
    for (int i = 0; i < limit; i++) begin
      if (sym.open[channel] && sym.next_page[channel] == page && sym.words[channel].size() > 2)
        return;
      @(posedge clk);
    end
    flow_expect(1'b0, $sformatf("channel %0d page %0d never started", channel, page));
  endtask

  task automatic wait_returns(int channel, int count, int limit);
    for (int i = 0; i < limit && link.returned[channel] < count; i++)
      @(posedge clk);
    flow_expect(link.returned[channel] >= count,
                $sformatf("channel %0d: %0d pages returned, waited for %0d", channel,
                          link.returned[channel], count));
  endtask

  task automatic expect_no_lock(int channel, string what);
    logic [31:0] data;
    bus_lock();
    reg_read(REG_FRAME_LOCK, data);
    flow_expect(data[channel] == 1'b0, $sformatf("%s: FRAME_LOCK %08h", what, data));
    reg_read(chan_addr(channel, CHAN_STATUS), data);
    flow_expect(data[STATUS_LOCK] == 1'b0, $sformatf("%s: STATUS %08h", what, data));
    bus_unlock();
  endtask

  // ==========================================================================
  // Page events
  // ==========================================================================

  task automatic start_during_read(int channel, int page);
    bit     first[$];
    bit     second[$];
    int     returned;
    bit     during;
    longint taken;

    wait_page_open(channel, page, 400000);
    craft_pair(first, second);
    dec.add_crafted(channel, first);
    dec.add_crafted(channel, second);
    dec.held[channel] = 1'b1;
    returned = link.returned[channel];
    sym.ready_percent = 20;
    flow_expect(dump.inject_start(channel), "no dump left for the start");
    while (dump.start_taken_cycle < 0)
      @(posedge clk);
    taken  = dump.cycle;
    during = sym.open[channel] && sym.next_page[channel] == page;
    $display("[%0t] start dump of channel %0d taken %s its page read", $time, channel,
             during ? "during" : "after");
    flow_expect(during, "start dump not taken during the page read");

    while (sym.next_page[channel] == page)
      @(posedge clk);
    sym.set_mode(channel, MODE_FREE, 120);
    sym.ready_percent = 100;
    while (dump.cycle < taken + 400)
      @(posedge clk);
    dec.held[channel] = 1'b0;
    wait_returns(channel, returned + 2, 200000);
    repeat (60)
      @(posedge clk);
    expect_no_lock(channel, "stale page after start dump");
  endtask

  task automatic reconfigure_during_read(int channel, int page);
    bit          first[$];
    bit          second[$];
    int          returned;
    logic [31:0] data;
    logic [31:0] geometry;
    logic [31:0] enables;
    logic [11:0] enable_byte;
    int          response;

    wait_page_open(channel, page, 400000);
    craft_pair(first, second);
    dec.add_crafted(channel, first);
    dec.add_crafted(channel, second);
    dec.held[channel] = 1'b1;
    returned = link.returned[channel];
    sym.ready_percent = 20;

    bus_lock();
    reg_read(chan_addr(channel, CFG_PAGE), geometry);
    reg_write(chan_addr(channel, CFG_PAGE), 32'h0000_01E4, RESP_ERROR);
    reg_expect(chan_addr(channel, CFG_PAGE), geometry, '1, flow_compared, flow_errors,
               "enabled channel");
    reg_read(REG_CHAN_ENABLE, enables);
    enable_byte = REG_CHAN_ENABLE + 12'(channel / 8);
    enables[channel] = 1'b0;
    ahb.write_part(enable_byte, HSIZE_BYTE, enables, response);
    flow_expect(response == RESP_OKAY, "byte write of CHAN_ENABLE");
    flow_expect(sym.open[channel] && sym.next_page[channel] == page,
                "channel disabled after its page read");
    reg_write(chan_addr(channel, CFG_PAGE), 32'h0000_01E4);
    enables[channel] = 1'b1;
    ahb.write_part(enable_byte, HSIZE_BYTE, enables, response);
    flow_expect(response == RESP_OKAY, "byte write of CHAN_ENABLE");
    reg_expect(REG_CHAN_ENABLE, enables, '1, flow_compared, flow_errors, "re-enable");
    bus_unlock();

    while (sym.next_page[channel] == page)
      @(posedge clk);
    sym.set_mode(channel, MODE_FREE, 60);
    sym.ready_percent = 100;
    repeat (100)
      @(posedge clk);
    dec.held[channel] = 1'b0;
    wait_returns(channel, returned + 2, 200000);
    repeat (60)
      @(posedge clk);
    expect_no_lock(channel, "stale page after re-enable");

    // The same kind of pair, counted, must confirm.
    craft_pair(first, second);
    dec.add_crafted(channel, first);
    dec.add_crafted(channel, second);
    returned = link.returned[channel];
    wait_returns(channel, returned + 3, 200000);
    bus_lock();
    reg_read(REG_FRAME_LOCK, data);
    flow_expect(data[channel] == 1'b1, $sformatf("crafted pair gave FRAME_LOCK %08h", data));
    bus_unlock();
  endtask

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  task automatic expect_irq(bit level, string what);
    repeat (4)
      @(posedge hclk);
    flow_expect(irq === level, $sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  task automatic irq_sequence(logic [2:0] pending);
    int response;
    reg_expect(REG_IRQ_STATUS, {29'b0, pending}, '1, flow_compared, flow_errors, "events");
    expect_irq(1'b1, "enables 7");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "enables 0");
    reg_write(REG_IRQ_ENABLE, {29'b0, pending & IRQ_REJECT});
    expect_irq(1'b1, "reject enabled");
    ahb.write_part(REG_IRQ_STATUS + 12'd1, HSIZE_BYTE, 32'hFFFF_FFFF, response);
    flow_expect(response == RESP_OKAY, "W1C byte 1");
    reg_expect(REG_IRQ_STATUS, {29'b0, pending}, '1, flow_compared, flow_errors, "W1C byte 1");
    ahb.write_part(REG_IRQ_STATUS, HSIZE_BYTE, 32'hFFFF_FF02, response);
    flow_expect(response == RESP_OKAY, "W1C byte 0");
    reg_expect(REG_IRQ_STATUS, {29'b0, pending & ~IRQ_CONFIRM}, '1, flow_compared, flow_errors,
               "W1C confirm");
    expect_irq(1'b1, "reject still pending");
    reg_write(REG_IRQ_STATUS, 32'h0000_0004);
    reg_expect(REG_IRQ_STATUS, '0, '1, flow_compared, flow_errors, "W1C reject");
    expect_irq(1'b0, "all cleared");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    expect_irq(1'b0, "nothing pending");
  endtask
