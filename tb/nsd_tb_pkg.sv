// ============================================================================
// nsd_tb_pkg.sv : testbench register map, case files and CRC
// ============================================================================

package nsd_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CHAN_ENABLE = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_OVERRUN     = 12'h010;
  localparam logic [11:0] REG_FRAME_LOCK  = 12'h014;
  localparam logic [11:0] REG_SYNC_LOCK   = 12'h018;

  localparam int          CHAN_BASE       = 'h100;
  localparam int          CHAN_STRIDE     = 'h020;
  localparam int          CHAN_END        = CHAN_BASE + 32 * CHAN_STRIDE;

  localparam int          CFG_SYNC        = 'h00;
  localparam int          CFG_SEC_CODE    = 'h04;
  localparam int          CFG_PREAMBLE    = 'h08;
  localparam int          CFG_PAGE        = 'h0C;
  localparam int          CFG_CRC         = 'h10;
  localparam int          CHAN_STATUS     = 'h14;

  localparam logic [15:0] ID_TAG          = 16'h4E53;
  localparam logic [7:0]  ID_VERSION      = 8'h01;

  localparam logic [2:0]  IRQ_OVERRUN     = 3'b001;
  localparam logic [2:0]  IRQ_CONFIRM     = 3'b010;
  localparam logic [2:0]  IRQ_REJECT      = 3'b100;

  // channel STATUS fields
  localparam int          STATUS_ENABLE   = 0;
  localparam int          STATUS_LOCK     = 4;
  localparam int          STATUS_OVERRUN  = 5;

  // ==========================================================================
  // AHB-Lite encodings and outcomes
  // ==========================================================================

  localparam logic [1:0]  HTRANS_IDLE     = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY     = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ   = 2'b10;

  localparam logic [2:0]  HSIZE_BYTE      = 3'd0;
  localparam logic [2:0]  HSIZE_HALF      = 3'd1;
  localparam logic [2:0]  HSIZE_WORD      = 3'd2;

  localparam int          RESP_OKAY       = 0;
  localparam int          RESP_ERROR      = 1;
  localparam int          RESP_ABORT      = 2;
  localparam int          RESP_HANG       = 3;

  function automatic string resp_name(int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "ABORTED";
      default:    return "HANG";
    endcase
  endfunction

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  function automatic logic [11:0] chan_addr(int channel, int offset);
    return 12'(CHAN_BASE + CHAN_STRIDE * channel + offset);
  endfunction

  function automatic bit is_chan_addr(logic [11:0] address);
    return address >= CHAN_BASE && address < CHAN_END;
  endfunction

  function automatic int addr_channel(logic [11:0] address);
    return (int'(address) - CHAN_BASE) / CHAN_STRIDE;
  endfunction

  // writable configuration bits
  function automatic logic [31:0] config_mask(int offset);
    case (offset)
      CFG_SYNC:     return 32'h0FFF_FFFF;
      CFG_SEC_CODE: return 32'h01FF_FFFF;
      CFG_PREAMBLE: return 32'h1FFF_FFFF;
      CFG_PAGE:     return 32'h0000_07FF;
      CFG_CRC:      return 32'h00FF_FFFF;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] lane_mask(logic [3:0] lanes);
    return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
  endfunction

  // ==========================================================================
  // CRC-24Q
  // ==========================================================================

  localparam logic [23:0] CRC24Q_POLY = 24'h864CFB;

  function automatic logic [23:0] crc24q_shift(logic [23:0] state, bit data_bit);
    bit feedback;
    feedback = state[23] ^ data_bit;
    state = {state[22:0], 1'b0};
    if (feedback)
      state = state ^ CRC24Q_POLY;
    return state;
  endfunction

  // CRC of a page prefix
  function automatic logic [23:0] crc24q_page(logic [23:0] state, bit bits[$], int covered);
    for (int i = 0; i < covered; i++)
      state = crc24q_shift(state, bits[i]);
    return state;
  endfunction

  // ==========================================================================
  // Pages between the symbol receiver and the decoder
  // ==========================================================================

  // channel scoreboard modes
  localparam int MODE_EXACT = 0;
  localparam int MODE_TRACK = 1;
  localparam int MODE_FREE  = 2;

  class dec_page;
    int channel;
    bit bits[$];
    int tag;
  endclass

  // A page received on sym_*. The page field holds the case page it matched,
  // or -1. The cycles are those of its first and last transfers, and the
  // hard decisions the sign bits of its symbols in transfer order, the lower
  // row of each transfer first.
  class page_note;
    int      channel;
    int      page;
    longint  cycle;
    longint  first_cycle;
    bit      hard[$];
  endclass

  class page_link;
    page_note notes[$];
    int       returned[32];
  endclass

  // ==========================================================================
  // Test case folder
  // ==========================================================================

  class nsd_case;
    string        name;
    string        problem;
    int unsigned  meta[7];

    logic [47:0]  reg_init[$];
    logic [71:0]  dumps[$];
    logic [15:0]  sym_words[$];
    logic [7:0]   dec_words[$];
    logic [79:0]  reg_final[$];

    // per source channel
    bit           used[32];
    logic [71:0]  chan_dumps[32][$];
    logic [9:0]   chan_sym[32][$];
    int           sym_page_start[32][$];
    bit           chan_dec[32][$];
    bit           dec_last_flags[32][$];
    int           dec_page_start[32][$];

    function new(string case_name);
      name = case_name;
      problem = "";
    endfunction

    // Reads hex words, skipping '//' comments and blank lines.
    function automatic int read_hex(string path, ref logic [79:0] words[$]);
      int          fd;
      string       line;
      logic [79:0] value;
      words.delete();
      fd = $fopen(path, "r");
      if (fd == 0)
        return -1;
      while ($fgets(line, fd) != 0) begin
        for (int i = 0; i + 1 < line.len(); i++) begin
          if (line.getc(i) == "/" && line.getc(i + 1) == "/") begin
            line = (i == 0) ? "" : line.substr(0, i - 1);
            break;
          end
        end
        value = '0;
        if ($sscanf(line, "%h", value) == 1)
          words.push_back(value);
      end
      $fclose(fd);
      return words.size();
    endfunction

    function automatic bit load(string folder);
      logic [79:0] words[$];
      string       path;

      // case metadata
      path = {folder, "/meta.hex"};
      if (read_hex(path, words) < 7) begin
        problem = {"cannot read ", path};
        return 0;
      end
      foreach (meta[i])
        meta[i] = words[i][31:0];

      // register writes
      path = {folder, "/regs_init.hex"};
      if (read_hex(path, words) != int'(meta[0])) begin
        problem = $sformatf("%s holds %0d words, meta says %0d", path, words.size(), meta[0]);
        return 0;
      end
      foreach (words[i]) begin
        if (words[i][47:44] != 4'h1) begin
          problem = $sformatf("%s word %0d is not a word write", path, i);
          return 0;
        end
        reg_init.push_back(words[i][47:0]);
      end

      // dump words
      path = {folder, "/dumps.hex"};
      if (read_hex(path, words) != int'(meta[1])) begin
        problem = $sformatf("%s holds %0d words, meta says %0d", path, words.size(), meta[1]);
        return 0;
      end
      foreach (words[i])
        dumps.push_back(words[i][71:0]);

      // expected symbols
      path = {folder, "/sym_expect.hex"};
      if (read_hex(path, words) != int'(meta[2])) begin
        problem = $sformatf("%s holds %0d words, meta says %0d", path, words.size(), meta[2]);
        return 0;
      end
      foreach (words[i])
        sym_words.push_back(words[i][15:0]);

      // decoded bits
      path = {folder, "/dec_return.hex"};
      if (read_hex(path, words) != int'(meta[3])) begin
        problem = $sformatf("%s holds %0d words, meta says %0d", path, words.size(), meta[3]);
        return 0;
      end
      foreach (words[i])
        dec_words.push_back(words[i][7:0]);

      // final registers
      path = {folder, "/regs_final.hex"};
      if (read_hex(path, words) != int'(meta[4])) begin
        problem = $sformatf("%s holds %0d words, meta says %0d", path, words.size(), meta[4]);
        return 0;
      end
      foreach (words[i]) begin
        if (words[i][79:76] != 4'h2) begin
          problem = $sformatf("%s word %0d has no check tag", path, i);
          return 0;
        end
        reg_final.push_back(words[i]);
      end

      return split();
    endfunction

    // per-channel streams and pages
    function automatic bit split();
      foreach (dumps[i]) begin
        int channel;
        channel = int'(dumps[i][68:64]);
        used[channel] = 1'b1;
        chan_dumps[channel].push_back(dumps[i]);
      end

      foreach (sym_words[i]) begin
        int channel;
        bit first;
        bit open_page;
        channel = int'(sym_words[i][14:10]);
        first = sym_words[i][9];
        open_page = chan_sym[channel].size() > 0 && !chan_sym[channel][$][8];
        if (first && open_page) begin
          problem = $sformatf("sym_expect word %0d starts a page inside another", i);
          return 0;
        end
        if (!first && !open_page) begin
          problem = $sformatf("sym_expect word %0d continues no page", i);
          return 0;
        end
        if (first)
          sym_page_start[channel].push_back(chan_sym[channel].size());
        chan_sym[channel].push_back(sym_words[i][9:0]);
      end

      foreach (dec_words[i]) begin
        int channel;
        channel = int'(dec_words[i][6:2]);
        if (chan_dec[channel].size() == 0 || dec_last_at(channel, chan_dec[channel].size() - 1))
          dec_page_start[channel].push_back(chan_dec[channel].size());
        chan_dec[channel].push_back(dec_words[i][0]);
        dec_last_flags[channel].push_back(dec_words[i][1]);
      end

      for (int c = 0; c < 32; c++) begin
        if (chan_sym[c].size() > 0 && !chan_sym[c][$][8]) begin
          problem = $sformatf("channel %0d: last expected page has no sym_last", c);
          return 0;
        end
        if (chan_dec[c].size() > 0 && !dec_last_flags[c][$]) begin
          problem = $sformatf("channel %0d: last decoded page has no dec_last", c);
          return 0;
        end
        if (sym_page_start[c].size() != dec_page_start[c].size()) begin
          problem = $sformatf("channel %0d: %0d expected pages but %0d decoded pages",
                              c, sym_page_start[c].size(), dec_page_start[c].size());
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic bit dec_last_at(int channel, int index);
      return dec_last_flags[channel][index];
    endfunction

    // ------------------------------------------------------------ page access
    function automatic int pages(int channel);
      return sym_page_start[channel].size();
    endfunction

    function automatic int page_length(int channel, int page);
      int stop;
      stop = (page + 1 < sym_page_start[channel].size()) ? sym_page_start[channel][page + 1]
                                                         : chan_sym[channel].size();
      return stop - sym_page_start[channel][page];
    endfunction

    function automatic logic [9:0] page_word(int channel, int page, int index);
      return chan_sym[channel][sym_page_start[channel][page] + index];
    endfunction

    function automatic dec_page decoded(int channel, int page);
      dec_page result;
      int      start;
      int      stop;
      result = new;
      start = dec_page_start[channel][page];
      stop = (page + 1 < dec_page_start[channel].size()) ? dec_page_start[channel][page + 1]
                                                         : chan_dec[channel].size();
      for (int i = start; i < stop; i++)
        result.bits.push_back(chan_dec[channel][i]);
      return result;
    endfunction

    // ------------------------------------------------------------ merging
    function automatic bit owns(int channel);
      foreach (reg_init[i])
        if (is_chan_addr(reg_init[i][43:32]) && addr_channel(reg_init[i][43:32]) == channel)
          return 1'b1;
      return 1'b0;
    endfunction

    // Takes in another case on separate channels. Dumps are interleaved one
    // for one, and the enables of both are written last.
    function automatic bit absorb(nsd_case other);
      logic [47:0] writes[$];
      logic [71:0] mixed[$];
      logic [79:0] checks[$];
      logic [31:0] enables;
      logic [31:0] irq_enables;
      int          mine;
      int          theirs;
      bit          mine_owned[32];
      bit          other_owned[32];

      for (int c = 0; c < 32; c++) begin
        mine_owned[c]  = owns(c);
        other_owned[c] = other.owns(c);
        if ((used[c] || mine_owned[c]) && (other.used[c] || other_owned[c])) begin
          problem = $sformatf("%s and %s share channel %0d", name, other.name, c);
          return 0;
        end
      end

      // register writes, enables last
      enables     = '0;
      irq_enables = '0;
      foreach (reg_init[i]) begin
        if (reg_init[i][43:32] == REG_CHAN_ENABLE)
          enables |= reg_init[i][31:0];
        else if (reg_init[i][43:32] == REG_IRQ_ENABLE)
          irq_enables |= reg_init[i][31:0];
        else
          writes.push_back(reg_init[i]);
      end
      foreach (other.reg_init[i]) begin
        if (other.reg_init[i][43:32] == REG_CHAN_ENABLE)
          enables |= other.reg_init[i][31:0];
        else if (other.reg_init[i][43:32] == REG_IRQ_ENABLE)
          irq_enables |= other.reg_init[i][31:0];
        else
          writes.push_back(other.reg_init[i]);
      end
      writes.push_back({4'h1, REG_IRQ_ENABLE, irq_enables});
      writes.push_back({4'h1, REG_CHAN_ENABLE, enables});
      reg_init = writes;

      // interleaved dumps
      mine   = 0;
      theirs = 0;
      while (mine < dumps.size() || theirs < other.dumps.size()) begin
        if (mine < dumps.size())
          mixed.push_back(dumps[mine++]);
        if (theirs < other.dumps.size())
          mixed.push_back(other.dumps[theirs++]);
      end
      dumps = mixed;

      // expected streams
      for (int c = 0; c < 32; c++) begin
        if (!other.used[c] && other.chan_sym[c].size() == 0)
          continue;
        used[c]           = other.used[c];
        chan_dumps[c]     = other.chan_dumps[c];
        chan_sym[c]       = other.chan_sym[c];
        sym_page_start[c] = other.sym_page_start[c];
        chan_dec[c]       = other.chan_dec[c];
        dec_last_flags[c] = other.dec_last_flags[c];
        dec_page_start[c] = other.dec_page_start[c];
      end

      // Shared registers take the OR of the expected bits and masks of both cases.
      foreach (reg_final[i]) begin
        logic [11:0] address;
        address = reg_final[i][75:64];
        if (!is_chan_addr(address) || !other_owned[addr_channel(address)])
          checks.push_back(merged_check(reg_final[i], other));
      end
      foreach (other.reg_final[i]) begin
        logic [11:0] address;
        address = other.reg_final[i][75:64];
        if (is_chan_addr(address) ? !mine_owned[addr_channel(address)] : !has_check(address))
          checks.push_back(other.reg_final[i]);
      end
      reg_final = checks;
      name = {name, "+", other.name};
      return 1;
    endfunction

    function automatic bit has_check(logic [11:0] address);
      foreach (reg_final[i])
        if (reg_final[i][75:64] == address)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic logic [79:0] merged_check(logic [79:0] check, nsd_case other);
      logic [11:0] address;
      address = check[75:64];
      if (is_chan_addr(address) || address == REG_ID)
        return check;
      foreach (other.reg_final[i]) begin
        if (other.reg_final[i][75:64] == address) begin
          check[63:32] = check[63:32] | other.reg_final[i][63:32];
          check[31:0]  = check[31:0] | other.reg_final[i][31:0];
        end
      end
      return check;
    endfunction
  endclass

endpackage
