// ============================================================================
// nsd_scan_flush_tb.sv : scan chain flush on the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module nsd_scan_flush_tb;

  localparam int          CHAINS       = 8;
  localparam int          HCLK_CHAIN   = 7;
  localparam int          SHOWN_ERRORS = 5;
  localparam realtime     SHIFT_PERIOD = 40.0;
  localparam int          MARKER_BITS  = 16;
  localparam logic [15:0] HEAD         = 16'b1111_1111_1111_1110;
  localparam logic [15:0] TAIL         = 16'b0000_0000_0000_0001;

  // ==========================================================================
  // Clocks and mode
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // hclk lags clk by a quarter period, so that no edge of one chain meets an
  // edge of another.
  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) hclk = ~hclk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  wire        dump_ready;
  wire        sym_valid;
  wire [7:0]  sym_data;
  wire [4:0]  sym_channel;
  wire        sym_first;
  wire        sym_last;
  wire        dec_ready;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;

  guarana_nsd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .dump_valid    (1'b0),
    .dump_ready    (dump_ready),
    .dump_data     (72'd0),
    .sym_valid     (sym_valid),
    .sym_ready     (1'b0),
    .sym_data      (sym_data),
    .sym_channel   (sym_channel),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .dec_valid     (1'b0),
    .dec_ready     (dec_ready),
    .dec_bit       (1'b0),
    .dec_channel   (5'd0),
    .dec_last      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern sizes and time limit
  // ==========================================================================

  int   pattern [CHAINS];
  int   limit   [CHAINS];
  logic ready = 1'b0;
  logic [CHAINS-1:0] done = '0;

  initial begin
    int given;
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("pattern%0d=%%d", c), given) || given < 1) begin
        $display("FLUSH error no pattern length for chain %0d", c);
        $finish;
      end
      pattern[c] = given;
      if (!$value$plusargs($sformatf("limit%0d=%%d", c), given) || given < 1) begin
        $display("FLUSH error no search limit for chain %0d", c);
        $finish;
      end
      limit[c] = given;
      if (limit[c] + pattern[c] > longest)
        longest = limit[c] + pattern[c];
    end
    ready = 1'b1;

    #((longest + 4 * MARKER_BITS + 8) * SHIFT_PERIOD);
    $display("FLUSH timeout");
    $finish;
  end

  initial begin
    wait (&done);
    $display("FLUSH done");
    $finish;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // The stream is the head marker, a 31-bit LFSR sequence longer than the
  // chain and the tail marker. Every flop starts unknown, so the first
  // window at scan_out that equals the head marks the chain length.
  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire shift_clock = (c == HCLK_CHAIN) ? hclk : clk;

    initial begin : run
      logic        stream [];
      logic [30:0] state;
      logic [15:0] window;
      int          bits;
      int          length;
      int          shifts;
      int          checked;
      int          errors;
      int          unknown;
      int          n;

      wait (ready);
      bits  = 2 * MARKER_BITS + pattern[c];
      state = 31'h2545_F491 ^ (31'h0137_9C25 * (c + 1));
      stream = new[bits];
      for (int k = 0; k < bits; k++) begin
        if (k < MARKER_BITS)
          stream[k] = HEAD[MARKER_BITS - 1 - k];
        else if (k >= bits - MARKER_BITS)
          stream[k] = TAIL[bits - 1 - k];
        else begin
          stream[k] = state[30];
          state     = advance(state);
        end
      end

      // Bit k is driven before rising edge k + 1 and reaches scan_out
      // after edge k + length, so it is sampled at the falling edge after.
      length  = -1;
      checked = 0;
      errors  = 0;
      unknown = 0;
      window  = 'x;
      n       = 0;
      forever begin
        @(negedge shift_clock);
        if (length < 0) begin
          window = {window[14:0], scan_out[c]};
          if (n >= limit[c] + MARKER_BITS - bits && $isunknown(scan_out[c]))
            unknown++;
          if (window === HEAD) begin
            length  = n + 1 - MARKER_BITS;
            checked = MARKER_BITS;
          end else if (n >= limit[c] + MARKER_BITS - 1)
            break;
        end else begin
          checked++;
          if ($isunknown(scan_out[c]))
            unknown++;
          if (scan_out[c] !== stream[n - length]) begin
            errors++;
            if (errors <= SHOWN_ERRORS)
              $display("FLUSH chain %0d mismatch bit %0d expected %b got %b",
                       c, n - length, stream[n - length], scan_out[c]);
          end
          if (n - length == bits - 1)
            break;
        end
        scan_in[c] = (n < bits) ? stream[n] : 1'b0;
        n++;
      end
      shifts = n;

      $display("FLUSH chain %0d clock %0s length %0d shifts %0d bits %0d checked %0d errors %0d unknown %0d",
               c, (c == HCLK_CHAIN) ? "hclk" : "clk", length, shifts, bits, checked, errors,
               unknown);
      done[c] = 1'b1;
    end
  end

endmodule
