// ============================================================================
// nsd_tb_run_sweep.svh : minimum-length resets and handshake reset sweep
// ============================================================================

  // ==========================================================================
  // Minimum-length resets from random traffic states
  // ==========================================================================

  task automatic reset_combinations(nsd_case source);
    string names[3] = '{"min_rst_n", "min_hresetn", "min_both"};

    for (int kind = 0; kind < 3; kind++) begin
      rst_compared = 0;
      rst_errors   = 0;
      core_reset(RESET_MIN);
      wait_core_ready();
      apply_config(source);
      start_traffic(source);
      wait_taken($urandom_range(source.dumps.size() / 10, source.dumps.size() * 7 / 10));

      fork
        begin
          if (kind != 1) begin
            if (kind == 2)
              #(real'($urandom_range(0, 300)) / 10.0);
            core_reset(RESET_MIN);
          end
        end
        begin
          if (kind != 0)
            ahb_reset(RESET_MIN);
        end
        begin
          logic [31:0] data;
          int          response;
          ahb.read(REG_SYNC_LOCK, data, response);
        end
      join
      $display("[%0t] %s applied", $time, names[kind]);

      if (kind == 1) begin
        reg_expect(REG_ID, {ID_TAG, ID_VERSION, 8'd2}, '1, rst_compared, rst_errors, names[kind]);
        drain(200000, names[kind]);
        check_pages(source, names[kind]);
        check_registers(source, names[kind]);
      end else begin
        access_after_core_reset();
        expect_core_cleared(3);
        expect_core_cleared(4);
        replay(source, {names[kind], "_replay"});
      end
      check(names[kind], rst_compared, rst_errors);
    end
  endtask

  // ==========================================================================
  // Reset in each cycle of a configuration write
  // ==========================================================================

  task automatic reset_sweep();
    logic [11:0] target;
    logic [31:0] mask;
    logic [31:0] current;
    logic [31:0] next;
    logic [31:0] data;
    int          response;
    int          span;
    int          applied;
    int          dropped;
    string       outcome;

    target = chan_addr(13, CFG_PREAMBLE);
    mask   = config_mask(CFG_PREAMBLE);

    // distinct values, channels disabled
    rst_compared = 0;
    rst_errors   = 0;
    core_reset(RESET_MIN);
    wait_core_ready();
    for (int c = 0; c < 32; c++)
      for (int offset = 0; offset < CHAN_STATUS; offset += 4)
        reg_write(chan_addr(c, offset), config_value(c, offset));
    current = config_value(13, CFG_PREAMBLE);
    reg_write(target, current);
    span = ahb.last_waits + 3;

    // hresetn sweep
    applied = 0;
    dropped = 0;
    outcome = "";
    for (int k = 0; k <= span; k++) begin
      next = ~current & mask;
      fork
        ahb.write(target, next, response);
        begin
          @(posedge hclk);
          repeat (k)
            @(posedge hclk);
          hresetn <= 1'b0;
          #(RESET_MIN - 1.0);
          @(posedge hclk);
          hresetn <= 1'b1;
        end
      join
      reg_read(target, data);
      rst_expect(response != RESP_HANG, $sformatf("cycle %0d: write hangs", k));
      if (data == next) begin
        applied++;
        current = next;
        outcome = {outcome, "W"};
      end else if (data == current) begin
        dropped++;
        rst_expect(response != RESP_OKAY, $sformatf("cycle %0d: OKAY write not applied", k));
        outcome = {outcome, "-"};
      end else begin
        rst_expect(1'b0, $sformatf("cycle %0d: partial write, %08h from %08h to %08h", k, data,
                                   current, next));
        current = data;
        outcome = {outcome, "X"};
      end
    end
    $display("hresetn sweep over %0d cycles: %s (W applied, - dropped)", span + 1, outcome);
    rst_expect(applied > 0 && dropped > 0, "sweep never split the write outcome");
    for (int c = 0; c < 32; c++)
      for (int offset = 0; offset < CHAN_STATUS; offset += 4)
        reg_expect(chan_addr(c, offset), (chan_addr(c, offset) == target) ? current
                                                                          : config_value(c, offset),
                   '1, rst_compared, rst_errors, "after hresetn sweep");
    check("sweep_hresetn", rst_compared, rst_errors);

    // rst_n sweep
    rst_compared = 0;
    rst_errors   = 0;
    outcome      = "";
    for (int k = 0; k <= span; k++) begin
      next = config_value(13 + k % 3, CFG_PREAMBLE) | 32'h1;
      fork
        ahb.write(target, next, response);
        begin
          @(posedge hclk);
          repeat (k)
            @(posedge hclk);
          #(real'($urandom_range(0, 190)) / 10.0);
          core_reset(RESET_MIN);
        end
      join
      wait_core_ready();
      reg_read(target, data);
      rst_expect(response != RESP_HANG, $sformatf("cycle %0d: write hangs", k));
      rst_expect(data == next || data == '0,
                 $sformatf("cycle %0d: target %08h after rst_n, write was %08h", k, data, next));
      outcome = {outcome, (data == next) ? "W" : "-"};
      reg_expect(chan_addr(12, CFG_PREAMBLE), '0, '1, rst_compared, rst_errors, "rst_n sweep");
      reg_expect(chan_addr(14, CFG_PREAMBLE), '0, '1, rst_compared, rst_errors, "rst_n sweep");
      reg_expect(REG_CHAN_ENABLE, '0, '1, rst_compared, rst_errors, "rst_n sweep");
      reg_write(target, '0);
    end
    $display("rst_n sweep over %0d cycles: %s (W applied, - dropped)", span + 1, outcome);
    check("sweep_rst_n", rst_compared, rst_errors);
  endtask
