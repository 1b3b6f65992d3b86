// ============================================================================
// nsd_tb_run_overrun.svh : page overrun phase and the flow run
// ============================================================================

  // ==========================================================================
  // Page overrun
  // ==========================================================================

  // sym_ready is held low in the middle of a page until both channels have
  // dropped a page. The page being read and the pages already complete must
  // come out unchanged, and later pages are checked for their length only.
  task automatic overrun_phase(nsd_case source);
    logic [31:0] data;
    int          tracked;
    int          cleared;
    int          period;

    wait_page_open(MOVED, 2, 400000);
    while (sym.words[MOVED].size() < 40)
      @(posedge clk);
    sym.hold_low = 1'b1;
    sym.set_mode(MOVED, MODE_TRACK);
    sym.set_mode(RESTARTED, MODE_TRACK);
    tracked = sym.pages_tracked[MOVED];

    // overrun on both channels
    data = '0;
    for (int i = 0; i < 200 && (data & 32'h0000_00C0) != 32'h0000_00C0; i++) begin
      repeat (200)
        @(posedge hclk);
      reg_read(REG_OVERRUN, data);
    end
    flow_expect(data == 32'h0000_00C0, $sformatf("OVERRUN %08h with sym_ready low", data));
    reg_expect(REG_IRQ_STATUS, {29'b0, IRQ_OVERRUN}, {29'b0, IRQ_OVERRUN}, flow_compared,
               flow_errors, "overrun event");
    reg_expect(chan_addr(MOVED, CHAN_STATUS), 32'(1) << STATUS_OVERRUN, 32'(1) << STATUS_OVERRUN,
               flow_compared, flow_errors, "STATUS overrun");
    expect_irq(1'b1, "overrun");

    // clears at random phases
    period  = 2 * 10 * (8 * 30 + 10);
    cleared = 0;
    for (int i = 0; i < 3 && dump.remaining() > period / 5; i++) begin
      repeat ($urandom_range(1, 400))
        @(posedge clk);
      reg_write(REG_IRQ_STATUS, {29'b0, IRQ_OVERRUN});
      reg_write(REG_OVERRUN, 32'h0000_0040);
      cleared++;
      repeat (period)
        @(posedge clk);
      reg_expect(REG_IRQ_STATUS, {29'b0, IRQ_OVERRUN}, {29'b0, IRQ_OVERRUN}, flow_compared,
                 flow_errors, "event after clear");
      reg_expect(REG_OVERRUN, 32'h0000_00C0, '1, flow_compared, flow_errors,
                 "overrun after clear");
      flow_expect(irq === 1'b1, "irq after the event that followed a clear");
    end
    flow_expect(cleared > 0, "no room left for clears");

    // release and drain
    sym.hold_low = 1'b0;
    drain(400000, "overrun");
    flow_expect(sym.pages_tracked[MOVED] - tracked >= 2,
                $sformatf("channel %0d: %0d pages unchanged after the stall, expected 2 or more",
                          MOVED, sym.pages_tracked[MOVED] - tracked));
    flow_expect(sym.pages_free[MOVED] > 0, "no page after the overrun");
  endtask

  // ==========================================================================
  // Flow run
  // ==========================================================================

  task automatic run_flow();
    nsd_case source;

    watchdog_ns = 14.0e6;
    source = load_cases(FLOW_CASE);
    if (source == null)
      return;
    check_crc_helper(source);

    power_on();
    check_id();

    // back-pressure and decoded-bit bursts
    flow_compared = 0;
    flow_errors   = 0;
    dump.gap_percent  = 20;
    sym.ready_percent = 55;
    dec.latency_min   = 0;
    dec.latency_max   = 300;
    dec.gap_percent   = 0;
    play_case(source, "backpressure");
    irq_sequence(IRQ_CONFIRM | IRQ_REJECT);
    check("irq_level", flow_compared, flow_errors);

    // disable and restart mid-read
    flow_compared = 0;
    flow_errors   = 0;
    core_reset(RESET_MIN);
    wait_core_ready();
    apply_config(source);
    sym.ready_percent = 100;
    dec.gap_percent   = 25;
    dec.latency_max   = 60;
    start_traffic(source);
    fork
      reconfigure_during_read(MOVED, EVENT_PAGE);
      start_during_read(RESTARTED, EVENT_PAGE);
    join
    drain(400000, "page_events");
    flow_expect(sym.pages_free[MOVED] > 0, "no page in the new geometry");
    flow_expect(sym.pages_free[RESTARTED] > 0, "no page after the start dump");
    flow_expect(sym.free_errors == 0, "pages of the wrong length");
    expect_no_lock(RESTARTED, "end");
    check("page_events", flow_compared, flow_errors);

    // overrun phase
    flow_compared = 0;
    flow_errors   = 0;
    core_reset(RESET_MIN);
    wait_core_ready();
    apply_config(source);
    dec.gap_percent = 0;
    start_traffic(source);
    overrun_phase(source);
    check("overrun", flow_compared, flow_errors);

    // phases on every channel
    channel_phases();
    check_stream("flow");
  endtask
