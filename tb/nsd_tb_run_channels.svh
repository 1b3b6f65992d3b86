// ============================================================================
// nsd_tb_run_channels.svh : every channel's CRC, flush, stale and overrun
// ============================================================================

  localparam string       CHANNELS_CASE = "channels";
  localparam string       NARROW_CASE   = "narrow";
  localparam logic [31:0] ALL_CHANNELS  = 32'hFFFF_FFFF;

  // I/NAV reference configuration
  localparam logic [31:0] INAV_REGISTERS [5] = '{
    32'(1) | 32'(1) << 1 | 32'(20) << 6 | 32'(25) << 12 | 32'(25) << 17,
    32'h009B_501C,
    32'h01A | 32'(10) << 16 | 32'(60) << 21,
    32'(8) | 32'(30) << 4,
    32'h0080_6AE5
  };

  int channel_compared;
  int channel_errors;

  function automatic void channel_expect(bit condition, string text);
    channel_compared++;
    if (!condition) begin
      channel_errors++;
      $display("[%0t] channel check: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // Register service
  // ==========================================================================

  // Register accesses of these phases go through one process. Verilator
  // inlines a task at every call, and each inlined bus transfer lengthens the
  // bench build.
  logic [11:0] service_address;
  logic        service_write;
  logic [31:0] service_data;
  logic [31:0] service_read_data;
  bit          service_busy;

  initial begin
    service_busy = 1'b0;
    forever begin
      int response;
      wait (service_busy);
      ahb.transfer(service_address, service_write, HSIZE_WORD, service_data, service_read_data,
                   response);
      reg_accesses++;
      if (response != RESP_OKAY) begin
        reg_errors++;
        $display("[%0t] %s 0x%03h: %s", $time, service_write ? "write" : "read",
                 service_address, resp_name(response));
      end
      service_busy = 1'b0;
    end
  end

  task automatic service_access(logic [11:0] address, bit write, logic [31:0] data,
                                output logic [31:0] read_data);
    service_address = address;
    service_write   = write;
    service_data    = data;
    service_busy    = 1'b1;
    wait (!service_busy);
    read_data = service_read_data;
  endtask

  task automatic service_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    service_access(address, 1'b1, data, unused);
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_decoder_idle(int limit);
    for (int i = 0; i < limit && dec.waiting() > 0; i++)
      @(posedge clk);
    channel_expect(dec.waiting() == 0, "decoder still holds pages");

    // result stage and status crossing
    repeat (20)
      @(posedge clk);
  endtask

  // outcome check, events cleared
  task automatic expect_outcome(logic [31:0] lock, logic [2:0] events, string what);
    logic [31:0] data;
    service_access(REG_FRAME_LOCK, 1'b0, '0, data);
    channel_expect(data == lock, $sformatf("%s: FRAME_LOCK %08h, expected %08h", what, data,
                                           lock));
    service_access(REG_IRQ_STATUS, 1'b0, '0, data);
    channel_expect(data == {29'b0, events}, $sformatf("%s: IRQ_STATUS %08h, expected %08h", what,
                                                      data, events));
    service_write_word(REG_IRQ_STATUS, 32'h7);
  endtask

  // Dumps of one channel after another, each taken by an idle lane. The
  // dumps of a channel are taken 12 and 13 cycles apart, so that its slots
  // meet both phases of any flag that toggles. The count is read and the
  // next dump pushed at falling edges, clear of the driver's rising edge.
  task automatic probe_dumps(int count);
    for (int c = 0; c < 32; c++)
      for (int k = 0; k < count; k++) begin
        int taken;
        taken = dump.taken;
        @(negedge clk);
        dump.push({2'b00, 1'b0, 5'(c), 16'($urandom), 16'($urandom), 16'($urandom),
                   16'($urandom)});
        while (dump.taken == taken)
          @(negedge clk);
        repeat (9 + k)
          @(negedge clk);
      end
  endtask

  // ==========================================================================
  // Crafted CRC words on every channel
  // ==========================================================================

  typedef bit page_bits_t[$];

  page_bits_t word_first[32];
  page_bits_t word_second[32];

  // A valid I/NAV word for every channel, one bit of its second page
  // optionally flipped. With high_remainder the parity bits are offset by
  // x^-1 mod G (the generator shifted right by one), which leaves the
  // remainder x^23 alone, zero in every bit but the top one.
  localparam logic [23:0] X_INVERSE = 24'hC3267D;

  function automatic void craft_words(int flip_position, bit high_remainder = 1'b0);
    for (int c = 0; c < 32; c++) begin
      craft_pair(word_first[c], word_second[c]);
      if (flip_position >= 0)
        word_second[c][flip_position] = !word_second[c][flip_position];
      if (high_remainder) begin
        for (int i = 0; i < 24; i++)
          word_second[c][PARITY_START + i] ^= X_INVERSE[23 - i];
        channel_expect(crc24q_page(crc24q_page(24'h0, word_first[c], CRC_FIRST), word_second[c],
                                   CRC_SECOND) == 24'h80_0000,
                       "crafted word does not leave the remainder x^23");
      end
    end
  endfunction

  // All first pages go before all second pages, so that other channels'
  // bits pass between the two halves of every word.
  function automatic void send_words(bit first_pages, bit second_pages);
    if (first_pages)
      for (int c = 0; c < 32; c++)
        dec.send(c, word_first[c]);
    if (second_pages)
      for (int c = 0; c < 32; c++)
        dec.send(c, word_second[c]);
  endfunction

  typedef enum int {
    WORD_FIRST_ALONE,
    WORD_PROBED,
    WORD_HIGH_REMAINDER,
    WORD_WHILE_HALTED,
    WORD_AFTER_SEARCH_REJECT,
    WORD_AFTER_TOGGLE,
    WORD_DATA_FLIPPED,
    WORD_AFTER_DISABLE
  } word_step_t;

  task automatic crc_sweep();
    logic [31:0] data;
    logic [31:0] lock;
    logic [2:0]  events;
    word_step_t  kind;
    int          flip;
    bit          high;
    bit          first_pages;
    bit          second_pages;
    bit          probe_before;
    bit          probe_between;
    logic [31:0] enables[$];

    channel_compared = 0;
    channel_errors   = 0;
    for (int c = 0; c < 32; c++)
      for (int k = 0; k < 5; k++)
        service_write_word(chan_addr(c, 4 * k), INAV_REGISTERS[k]);

    for (int step = WORD_FIRST_ALONE; step <= WORD_AFTER_DISABLE; step++) begin
      kind          = word_step_t'(step);
      lock          = ALL_CHANNELS;
      events        = IRQ_CONFIRM;
      flip          = -1;
      high          = 1'b0;
      first_pages   = 1'b1;
      second_pages  = 1'b1;
      probe_before  = 1'b0;
      probe_between = 1'b0;
      enables.delete();
      case (kind)
        // First pages alone. The enable write of the next step flushes them.
        WORD_FIRST_ALONE: begin
          second_pages = 1'b0;
          lock         = '0;
          events       = '0;
        end

        // Slots of every channel between the halves of its word, at odd and
        // even spacing. A lane that read a verdict flag here would flush.
        WORD_PROBED: begin
          enables.push_back(ALL_CHANNELS);
          probe_between = 1'b1;
        end

        // remainder x^23 alone
        WORD_HIGH_REMAINDER: begin
          high   = 1'b1;
          lock   = '0;
          events = IRQ_REJECT;
        end

        // A rejected channel ignores words until a flush.
        WORD_WHILE_HALTED: begin
          lock   = '0;
          events = '0;
        end

        // A reject read by the lane in the search state changes no state but
        // still flushes the CRC.
        WORD_AFTER_SEARCH_REJECT: begin
          probe_before = 1'b1;
        end

        WORD_AFTER_TOGGLE: begin
          enables.push_back('0);
          enables.push_back(ALL_CHANNELS);
        end

        WORD_DATA_FLIPPED: begin
          flip   = 40;
          lock   = '0;
          events = IRQ_REJECT;
        end

        WORD_AFTER_DISABLE: begin
          enables.push_back('0);
        end
      endcase

      // flushes, slots and words
      foreach (enables[i])
        service_write_word(REG_CHAN_ENABLE, enables[i]);
      if (probe_before)
        probe_dumps(1);
      repeat (100)
        @(posedge clk);
      craft_words(flip, high);
      for (int half = 0; half < 2; half++) begin
        send_words(half == 0 && first_pages, half == 1 && second_pages);
        wait_decoder_idle(100000);
        if (half == 0 && probe_between)
          probe_dumps(3);
      end
      expect_outcome(lock, events, kind.name());

      if (kind == WORD_PROBED)
        for (int c = 0; c < 32; c++) begin
          service_access(chan_addr(c, CHAN_STATUS), 1'b0, '0, data);
          channel_expect(data[STATUS_LOCK] && data[STATUS_ENABLE],
                         $sformatf("channel %0d STATUS %08h after a valid word", c, data));
        end

      // two intermediate checks
      if (kind == WORD_WHILE_HALTED || kind == WORD_AFTER_SEARCH_REJECT) begin
        check((kind == WORD_WHILE_HALTED) ? "crc_every_channel" : "reject_in_search",
              channel_compared, channel_errors);
        channel_compared = 0;
        channel_errors   = 0;
      end
    end
    check("crc_flush_every_channel", channel_compared, channel_errors);
  endtask

  // ==========================================================================
  // Stale pages on every channel
  // ==========================================================================

  // Every channel is disabled once two of its pages are out and none has
  // come back, so that two or three pages are stale at the decoder. Their
  // decoded bits are valid words and must confirm nothing.
  task automatic stale_sweep();
    logic [31:0] enables;

    for (int c = 0; c < 32; c++)
      dec.held[c] = 1'b1;
    enables = ALL_CHANNELS;
    for (int i = 0; i < 400000 && enables != '0; i++) begin
      logic [31:0] done;
      done = '0;
      for (int c = 0; c < 32; c++)
        if (enables[c] && sym.next_page[c] >= 2 && !sym.open[c])
          done[c] = 1'b1;
      if (done != '0) begin
        enables &= ~done;
        service_write_word(REG_CHAN_ENABLE, enables);
      end else begin
        @(posedge clk);
      end
    end
    channel_expect(enables == '0, $sformatf("channels %08h never sent two pages", enables));
    dump.flush();

    // release held decoder pages
    for (int i = 0; i < 20000 && sym.any_open(); i++)
      @(posedge clk);
    repeat (400)
      @(posedge clk);
    for (int c = 0; c < 32; c++) begin
      channel_expect(dec.waiting(c) >= 2, $sformatf("channel %0d holds %0d pages", c,
                                                    dec.waiting(c)));
      dec.held[c] = 1'b0;
    end
    wait_decoder_idle(200000);
    expect_outcome('0, '0, "stale pages");
  endtask

  // ==========================================================================
  // Overrun on every channel
  // ==========================================================================

  // sym_ready is held low from the start until every channel has dropped a
  // page. The two pages each channel holds must then come out unchanged.
  task automatic overrun_sweep();
    logic [31:0] data;
    int          short_channels;

    for (int c = 0; c < 32; c++) begin
      sym.set_mode(c, MODE_TRACK);
      sym.pages_tracked[c] = 0;
    end
    data = '0;
    for (int i = 0; i < 400 && data != ALL_CHANNELS; i++) begin
      repeat (200)
        @(posedge hclk);
      service_access(REG_OVERRUN, 1'b0, '0, data);
    end
    channel_expect(data == ALL_CHANNELS, $sformatf("OVERRUN %08h with sym_ready low", data));
    service_access(REG_IRQ_STATUS, 1'b0, '0, data);
    channel_expect(data[0], $sformatf("IRQ_STATUS %08h after overruns", data));

    sym.hold_low = 1'b0;
    drain(400000, "overrun_every_channel");
    short_channels = 0;
    for (int c = 0; c < 32; c++) begin
      if (sym.pages_tracked[c] < 2) begin
        short_channels++;
        $display("channel %0d: %0d pages unchanged after the overrun, expected 2 or more", c,
                 sym.pages_tracked[c]);
      end
      sym.set_mode(c, MODE_EXACT);
    end
    channel_expect(short_channels == 0, "buffered pages lost or changed by an overrun");
  endtask

  // ==========================================================================
  // Channel phases of the flow run
  // ==========================================================================

  typedef enum int {
    CHANNELS_PLAYED,
    CHANNELS_WORDS,
    CHANNELS_STALE,
    CHANNELS_OVERRUN,
    CHANNELS_NARROW
  } channel_phase_t;

  task automatic channel_phases();
    nsd_case source;
    nsd_case narrow;

    source = load_cases(CHANNELS_CASE);
    narrow = load_cases(NARROW_CASE);
    if (source == null || narrow == null)
      return;

    for (int phase = CHANNELS_PLAYED; phase <= CHANNELS_NARROW; phase++) begin
      channel_compared = 0;
      channel_errors   = 0;
      core_reset(RESET_MIN);
      wait_core_ready();
      dump.gap_percent  = 0;
      sym.ready_percent = 100;
      dec.latency_min   = 2;
      dec.latency_max   = 40;
      dec.gap_percent   = 0;
      case (phase)
        // whole case under back-pressure
        CHANNELS_PLAYED: begin
          dump.gap_percent  = 30;
          sym.ready_percent = 60;
          dec.latency_max   = 80;
          dec.gap_percent   = 20;
          play_case(source, "channels");

          // Locked channels take a few more dumps. No verdict is pending,
          // so every channel must stay locked.
          dump.gap_percent = 0;
          probe_dumps(3);
          repeat (100)
            @(posedge clk);
          for (int c = 0; c < 32; c++) begin
            logic [31:0] data;
            service_access(chan_addr(c, CHAN_STATUS), 1'b0, '0, data);
            channel_expect(data[4:2] == 3'b110,
                           $sformatf("channel %0d STATUS %08h after dumps while locked", c, data));
          end
          check("locked_every_channel", channel_compared, channel_errors);

          // Every page of the case has come back, so both counts of every
          // channel are at zero, and a word sent after a flush is checked.
          channel_compared = 0;
          channel_errors   = 0;
          wait_decoder_idle(100000);
          service_write_word(REG_CHAN_ENABLE, '0);
          for (int c = 0; c < 32; c++)
            for (int k = 0; k < 5; k++)
              service_write_word(chan_addr(c, 4 * k), INAV_REGISTERS[k]);
          service_write_word(REG_CHAN_ENABLE, ALL_CHANNELS);
          service_write_word(REG_IRQ_STATUS, 32'h7);
          repeat (100)
            @(posedge clk);
          craft_words(-1);
          for (int half = 0; half < 2; half++) begin
            send_words(half == 0, half == 1);
            wait_decoder_idle(100000);
          end
          expect_outcome(ALL_CHANNELS, IRQ_CONFIRM, "word after the case's pages");
          check("counts_back_every_channel", channel_compared, channel_errors);
        end

        CHANNELS_WORDS: begin
          crc_sweep();
        end

        // Pages of one and three transfers are read on quiet lanes, and each
        // is taken and released with no byte in flight.
        CHANNELS_NARROW: begin
          play_case(narrow, "narrow");
        end

        default: begin
          apply_config(source);
          sym.hold_low = (phase == CHANNELS_OVERRUN);
          start_traffic(source);
          if (phase == CHANNELS_STALE) begin
            stale_sweep();
            check("stale_every_channel", channel_compared, channel_errors);
          end else begin
            overrun_sweep();
            check("overrun_every_channel", channel_compared, channel_errors);
          end
        end
      endcase
    end
  endtask
