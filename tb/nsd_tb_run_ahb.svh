// ============================================================================
// nsd_tb_run_ahb.svh : register map and AHB-Lite response run
// ============================================================================

  // ==========================================================================
  // Access helpers
  // ==========================================================================

  int ahb_compared;
  int ahb_errors;

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    reg_expect(address, expected, '1, ahb_compared, ahb_errors, what);
  endtask

  // sized write and response check
  task automatic sized_write(logic [11:0] address, logic [2:0] size, logic [31:0] value,
                             int expect_response, string what);
    int response;
    ahb.write_part(address, size, value, response);
    ahb_compared++;
    if (response != expect_response) begin
      ahb_errors++;
      $display("[%0t] %s: size %0d write at 0x%03h gave %s", $time, what, size, address,
               resp_name(response));
    end
  endtask

  function automatic logic [31:0] config_value(int channel, int offset);
    return config_mask(offset) & (32'h5A00_0000 + 32'h0001_0203 * (channel + 1) + offset * 32'h0110_1001);
  endfunction

  // read during core reset
  task automatic read_in_core_reset();
    logic [31:0] unused;
    int          response;
    #(5.0);
    ahb.transfer(REG_IRQ_ENABLE, 1'b0, HSIZE_WORD, '0, unused, response);
    ahb_compared++;
    if (response != RESP_ERROR || ahb.last_waits > 2) begin
      ahb_errors++;
      $display("[%0t] read in core reset: %s after %0d waits", $time, resp_name(response),
               ahb.last_waits);
    end
  endtask

  // rst_n is released 5 ns after an hclk rising edge, clear of both edges,
  // and a read has its address phase sampled at the given rising edge after
  // the release.
  task automatic access_at_release_edge(int edge_number, int expect_response);
    logic [31:0] data;
    int          response;

    @(posedge hclk);
    rst_n = 1'b0;
    dump.flush();
    dec.flush();
    repeat (4)
      @(posedge hclk);
    #(5.0);
    sym.abandon();
    rst_n = 1'b1;
    repeat (edge_number - 1)
      @(posedge hclk);
    ahb.transfer(REG_ID, 1'b0, HSIZE_WORD, '0, data, response, 1'b1);
    ahb_compared++;
    if (response != expect_response) begin
      ahb_errors++;
      $display("[%0t] read sampled at hclk edge %0d after rst_n: %s, expected %s", $time,
               edge_number, resp_name(response), resp_name(expect_response));
    end
    wait_core_ready();
  endtask

  // ==========================================================================
  // Register map run
  // ==========================================================================

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] original;
    int          response;
    int          noise_compared;
    int          noise_errors;

    watchdog_ns = 2.0e6;
    power_on();
    check_id();

    // reset values
    ahb_compared = 0;
    ahb_errors   = 0;
    expect_reg(REG_CHAN_ENABLE, '0, "reset");
    expect_reg(REG_IRQ_STATUS,  '0, "reset");
    expect_reg(REG_IRQ_ENABLE,  '0, "reset");
    expect_reg(REG_OVERRUN,     '0, "reset");
    expect_reg(REG_FRAME_LOCK,  '0, "reset");
    expect_reg(REG_SYNC_LOCK,   '0, "reset");
    for (int c = 0; c < 32; c++)
      for (int offset = 0; offset <= CHAN_STATUS; offset += 4)
        expect_reg(chan_addr(c, offset), '0, "reset");
    check("ahb_reset_values", ahb_compared, ahb_errors);

    // writable bits and distinct values
    ahb_compared = 0;
    ahb_errors   = 0;
    for (int c = 0; c < 32; c += 7)
      for (int offset = 0; offset < CHAN_STATUS; offset += 4) begin
        reg_write(chan_addr(c, offset), '1);
        expect_reg(chan_addr(c, offset), config_mask(offset), "writable bits");
      end
    for (int c = 0; c < 32; c++)
      for (int offset = 0; offset < CHAN_STATUS; offset += 4)
        reg_write(chan_addr(c, offset), config_value(c, offset));
    for (int c = 0; c < 32; c++)
      for (int offset = 0; offset < CHAN_STATUS; offset += 4)
        expect_reg(chan_addr(c, offset), config_value(c, offset), "distinct");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bits");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005);
    expect_reg(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    check("ahb_config_map", ahb_compared, ahb_errors);

    // read-only and W1C registers
    ahb_compared = 0;
    ahb_errors   = 0;
    reg_write(REG_ID, '0);
    check_id();
    reg_write(REG_FRAME_LOCK, '1);
    reg_write(REG_SYNC_LOCK, '1);
    reg_write(REG_IRQ_STATUS, '1);
    reg_write(REG_OVERRUN, '1);
    reg_write(chan_addr(9, CHAN_STATUS), '1);
    expect_reg(REG_FRAME_LOCK, '0, "read-only");
    expect_reg(REG_SYNC_LOCK, '0, "read-only");
    expect_reg(REG_IRQ_STATUS, '0, "W1C");
    expect_reg(REG_OVERRUN, '0, "W1C");
    expect_reg(chan_addr(9, CHAN_STATUS), '0, "read-only");
    check("ahb_read_only", ahb_compared, ahb_errors);

    // sub-word writes
    ahb_compared = 0;
    ahb_errors   = 0;
    data = config_value(5, CFG_PREAMBLE);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      logic [31:0] bytes;
      value = 32'($urandom);
      bytes = lane_mask(4'b0001 << lane);
      sized_write(chan_addr(5, CFG_PREAMBLE) + 12'(lane), HSIZE_BYTE, value, RESP_OKAY, "byte");
      data = ((data & ~bytes) | (value & bytes)) & config_mask(CFG_PREAMBLE);
      expect_reg(chan_addr(5, CFG_PREAMBLE), data, "byte write");
    end
    for (int half = 0; half < 2; half++) begin
      logic [31:0] value;
      value = 32'($urandom);
      sized_write(chan_addr(6, CFG_SYNC) + 12'(2 * half), HSIZE_HALF, value, RESP_OKAY, "half");
      data = config_value(6, CFG_SYNC);
      if (half == 1)
        data = (data & 32'h0000_FFFF) | (value & 32'hFFFF_0000);
      else
        data = (data & 32'hFFFF_0000) | (value & 32'h0000_FFFF);
      data &= config_mask(CFG_SYNC);
      expect_reg(chan_addr(6, CFG_SYNC), data, "halfword write");
      reg_write(chan_addr(6, CFG_SYNC), config_value(6, CFG_SYNC));
    end
    sized_write(REG_CHAN_ENABLE + 12'd2, HSIZE_BYTE, 32'h00A5_0000, RESP_OKAY, "enable byte");
    expect_reg(REG_CHAN_ENABLE, 32'h00A5_0000, "enable byte");
    sized_write(REG_CHAN_ENABLE + 12'd0, HSIZE_HALF, 32'hFFFF_0081, RESP_OKAY, "enable half");
    expect_reg(REG_CHAN_ENABLE, 32'h00A5_0081, "enable half");
    check("ahb_sub_word", ahb_compared, ahb_errors);

    // configuration of enabled channels
    ahb_compared = 0;
    ahb_errors   = 0;
    for (int c = 0; c < 32; c++) begin
      if (c != 0 && c != 7 && c != 16 && c != 18 && c != 21 && c != 23)
        continue;
      for (int offset = 0; offset < CHAN_STATUS; offset += 4) begin
        sized_write(chan_addr(c, offset), HSIZE_WORD, ~config_value(c, offset), RESP_ERROR,
                    "enabled channel");
        sized_write(chan_addr(c, offset) + 12'd1, HSIZE_BYTE, 32'hFFFF_FFFF, RESP_ERROR,
                    "enabled channel byte");
        expect_reg(chan_addr(c, offset), config_value(c, offset), "enabled channel");
      end
      expect_reg(chan_addr(c, CHAN_STATUS), 32'(1) << STATUS_ENABLE, "STATUS enable bit");
      sized_write(chan_addr(c, CHAN_STATUS), HSIZE_WORD, 32'hFFFF_FFFF, RESP_OKAY, "STATUS");
    end
    expect_reg(chan_addr(1, CFG_PAGE), config_value(1, CFG_PAGE), "disabled neighbour");
    reg_write(chan_addr(1, CFG_PAGE), 32'h0000_01E8);
    expect_reg(chan_addr(1, CFG_PAGE), 32'h0000_01E8, "disabled neighbour");
    reg_write(REG_CHAN_ENABLE, '0);
    reg_write(chan_addr(7, CFG_CRC), 32'h0080_6AE5);
    expect_reg(chan_addr(7, CFG_CRC), 32'h0080_6AE5, "after disable");
    check("ahb_enabled_config_error", ahb_compared, ahb_errors);

    // sizes and alignment
    ahb_compared = 0;
    ahb_errors   = 0;
    original = config_value(12, CFG_SEC_CODE);
    for (int size = 3; size < 8; size++)
      sized_write(chan_addr(12, CFG_SEC_CODE), 3'(size), '1, RESP_ERROR, "size");
    for (int offset = 1; offset < 4; offset++)
      sized_write(chan_addr(12, CFG_SEC_CODE) + 12'(offset), HSIZE_WORD, '1, RESP_ERROR,
                  "word alignment");
    sized_write(chan_addr(12, CFG_SEC_CODE) + 12'd1, HSIZE_HALF, '1, RESP_ERROR, "half alignment");
    sized_write(chan_addr(12, CFG_SEC_CODE) + 12'd3, HSIZE_HALF, '1, RESP_ERROR, "half alignment");
    begin
      logic [31:0] unused;
      ahb.transfer(REG_ID + 12'd2, 1'b0, HSIZE_WORD, '0, unused, response);
      ahb_compared++;
      if (response != RESP_ERROR)
        ahb_errors++;
    end
    expect_reg(chan_addr(12, CFG_SEC_CODE), original, "after bad sizes");
    check("ahb_size_alignment", ahb_compared, ahb_errors);

    // unmapped space
    ahb_compared = 0;
    ahb_errors   = 0;
    for (int address = 'h01C; address < CHAN_BASE; address += 'h24)
      expect_reg(12'(address), '0, "unmapped");
    for (int c = 0; c < 32; c += 5) begin
      reg_write(chan_addr(c, 'h18), '1);
      expect_reg(chan_addr(c, 'h18), '0, "channel gap");
      expect_reg(chan_addr(c, 'h1C), '0, "channel gap");
    end
    for (int address = CHAN_END; address < 'h1000; address += 'h1F4) begin
      reg_write(12'(address & 'hFFC), '1);
      expect_reg(12'(address & 'hFFC), '0, "unmapped");
    end
    expect_reg(REG_CHAN_ENABLE, '0, "after unmapped writes");
    expect_reg(REG_IRQ_ENABLE, 32'h5, "after unmapped writes");
    for (int c = 0; c < 32; c += 3)
      expect_reg(chan_addr(c, CFG_PREAMBLE), (c == 5) ? data : config_value(c, CFG_PREAMBLE),
                 "after unmapped writes");
    check("ahb_unmapped", ahb_compared, ahb_errors);

    // data phase noise
    noise_compared = 0;
    noise_errors   = 0;
    ahb.data_phase_noise = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int c;
      c = $urandom_range(0, 31);
      reg_expect(chan_addr(c, CFG_SEC_CODE), config_value(c, CFG_SEC_CODE), '1, noise_compared,
                 noise_errors, "data phase noise");
      reg_write(chan_addr(c, CFG_SEC_CODE), config_value(c, CFG_SEC_CODE) ^ 32'h0000_0F0F);
      reg_expect(chan_addr(c, CFG_SEC_CODE), config_value(c, CFG_SEC_CODE) ^ 32'h0000_0F0F, '1,
                 noise_compared, noise_errors, "data phase noise");
      reg_write(chan_addr(c, CFG_SEC_CODE), config_value(c, CFG_SEC_CODE));
    end
    ahb.data_phase_noise = 1'b0;
    check("ahb_data_phase", noise_compared, noise_errors);

    // writes behind another slave
    ahb_compared = 0;
    ahb_errors   = 0;
    for (int waits = 0; waits < 4; waits++) begin
      logic [31:0] value;
      value = config_value(20 + waits, CFG_PAGE) ^ 32'h0000_0155;
      ahb.write_behind_other(REG_IRQ_ENABLE, 32'h0000_0002, waits,
                             chan_addr(20 + waits, CFG_PAGE), value, response);
      ahb_compared++;
      if (response != RESP_OKAY) begin
        ahb_errors++;
        $display("[%0t] write behind %0d foreign wait states: %s", $time, waits,
                 resp_name(response));
      end
      expect_reg(chan_addr(20 + waits, CFG_PAGE), value, "write behind foreign wait states");
      expect_reg(REG_IRQ_ENABLE, 32'h5, "write to another slave");
    end
    check("ahb_other_slave", ahb_compared, ahb_errors);

    // access during minimum core reset
    ahb_compared = 0;
    ahb_errors   = 0;
    fork
      core_reset(RESET_MIN);
      read_in_core_reset();
    join
    wait_core_ready();
    expect_reg(REG_IRQ_ENABLE, '0, "after core reset");
    for (int c = 0; c < 32; c += 6)
      expect_reg(chan_addr(c, CFG_SEC_CODE), '0, "after core reset");
    check("ahb_core_reset", ahb_compared, ahb_errors);

    // bus release after rst_n
    ahb_compared = 0;
    ahb_errors   = 0;
    for (int edge_number = 2; edge_number <= 3; edge_number++)
      access_at_release_edge(edge_number, (edge_number == 2) ? RESP_ERROR : RESP_OKAY);
    check("ahb_core_release", ahb_compared, ahb_errors);

    // no event, no interrupt
    check("irq_quiet", irq_cycles, irq_high_cycles);
  endtask
