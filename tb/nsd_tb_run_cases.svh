// ============================================================================
// nsd_tb_run_cases.svh : workload and reference model case runs
// ============================================================================

  // ==========================================================================
  // Workload
  // ==========================================================================

  localparam realtime IDLE_WINDOW = 100.0e3;

  task automatic run_workload();
    nsd_case source;
    longint  start_cycle;
    longint  window_cycles;
    int      window_dumps;
    real     interval;
    realtime idle_start;
    realtime idle_end;
    int      idle_transfers;
    int      idle_dumps;
    int      balanced;

    watchdog_ns = 3.0e6;
    source = load_cases("workload");
    if (source == null)
      return;

    power_on();
    check_id();
    apply_config(source);
    check("workload_config_writes", config_writes, config_errors);

    // While every channel still has dumps the order alternates between the
    // lanes. The window ends there, because the tail of the case feeds one
    // lane more than the other and leaves a queue empty.
    balanced = 0;
    for (int c = 0; c < 32; c++)
      if (balanced == 0 || source.chan_dumps[c].size() < balanced)
        balanced = source.chan_dumps[c].size();
    balanced *= 32;

    // saturated traffic
    start_cycle = dump.cycle;
    dump.clear_record();
    dump.mark_taken   = dump.taken + balanced;
    dump.gap_percent  = 0;
    sym.ready_percent = 100;
    dec.latency_min   = 2;
    dec.latency_max   = 24;
    dec.gap_percent   = 0;
    start_traffic(source);
    dump.wait_empty();

    window_cycles = dump.mark_cycle - dump.stall_first_cycle;
    window_dumps  = dump.mark_taken - dump.stall_first_taken;
    if (!dump.stall_seen || dump.mark_cycle < 0 || window_dumps <= 0) begin
      fail("workload never filled the dump queues");
      interval = 0.0;
    end else begin
      interval = real'(window_cycles) * 2.0 / real'(window_dumps);
    end
    $display("saturated window: %0d cycles, %0d dumps taken", window_cycles, window_dumps);
    $display("FIGURE lane_interval %.3f", interval);
    check("lane_interval", window_dumps, (interval > 10.0 || interval <= 0.0) ? 1 : 0);

    drain(200000, "workload");

    // idle window
    idle_start     = $realtime;
    idle_transfers = sym.transfers;
    idle_dumps     = dump.taken;
    #(IDLE_WINDOW + 1000.0);
    idle_end = $realtime;
    check("idle_quiet", 1, (sym.transfers != idle_transfers || dump.taken != idle_dumps) ? 1 : 0);

    $display("FIGURE saturated_start_ns %.1f", dump.stall_first_time);
    $display("FIGURE saturated_end_ns %.1f", dump.mark_time);
    $display("FIGURE idle_start_ns %.1f", idle_start);
    $display("FIGURE idle_end_ns %.1f", idle_end);

    check_pages(source, "workload");
    check_stream("workload");
    check_registers(source, "workload");
    $display("FIGURE cycles %0d", dump.cycle - start_cycle);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  // Four cases on separate channels, so each lane interleaves pilot channels
  // of 1 and 20 dumps per symbol, 8 x 30 and 4 x 22 pages.
  localparam string MIXED_CASES = "widths+odd_first+crc_reject+false_preamble";

  task automatic run_cases(string names);
    nsd_case source;

    watchdog_ns = 3.0e6;
    source = load_cases(names);
    if (source == null)
      return;

    power_on();
    check_id();
    dump.gap_percent  = 10;
    sym.ready_percent = 100;
    dec.latency_min   = 2;
    dec.latency_max   = 40;
    dec.gap_percent   = 0;
    play_case(source, "case");
    check_stream("case");
  endtask

  // ==========================================================================
  // Disabled dumps between slots
  // ==========================================================================

  // Dumps of a disabled channel leave the queue at its head while the lane
  // is busy, so slots of an enabled channel between them still start every
  // 10 cycles.

  localparam int DISABLED_PER_SLOT = 8;
  localparam int DISABLED_GROUPS   = 60;

  task automatic disabled_between_slots();
    int compared;
    int errors;

    compared = 0;
    errors   = 0;
    for (int lane = 0; lane < 2; lane++) begin
      int  enabled;
      int  disabled;
      int  window_dumps;
      real interval;

      // one enabled, one disabled channel
      enabled  = 10 + lane;
      disabled = 20 + lane;
      core_reset(RESET_MIN);
      wait_core_ready();
      reg_write(REG_CHAN_ENABLE, 32'(1) << enabled);

      // The port is refused once the queue is full, and from then on takes
      // one dump for every dump that leaves the queue.
      dump.clear_record();
      dump.gap_percent = 0;
      dump.mark_taken  = dump.taken + DISABLED_GROUPS * (DISABLED_PER_SLOT + 1);
      for (int g = 0; g < DISABLED_GROUPS; g++)
        for (int k = 0; k <= DISABLED_PER_SLOT; k++)
          dump.push({3'b000, 5'((k == 0) ? enabled : disabled), 16'($urandom), 16'($urandom),
                     16'($urandom), 16'($urandom)});
      dump.wait_empty();
      repeat (20)
        @(posedge clk);

      window_dumps = dump.mark_taken - dump.stall_first_taken;
      interval     = 0.0;
      if (dump.stall_seen && window_dumps > 0)
        interval = real'(dump.mark_cycle - dump.stall_first_cycle) * (DISABLED_PER_SLOT + 1) /
                   real'(window_dumps);
      $display("lane %0d: %.3f cycles per slot with %0d disabled dumps between slots", lane,
               interval, DISABLED_PER_SLOT);
      compared++;
      if (interval <= 0.0 || interval > 10.5)
        errors++;
    end
    check("disabled_between_slots", compared, errors);
  endtask
