// ============================================================================
// guarana_nsd_tb.sv : Guarana-NSD top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module guarana_nsd_tb;

  import nsd_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_MIN   = 60.0;

  logic    clk;
  logic    hclk;
  logic    rst_n;
  logic    hresetn;
  realtime clk_period;
  realtime clk_high;

  initial begin
    clk_period = 12.219;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %.3f ns", clk_period);
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(3.7);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        dump_valid;
  logic        dump_ready;
  logic [71:0] dump_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_data;
  logic [4:0]  sym_channel;
  logic        sym_first;
  logic        sym_last;
  logic        dec_valid;
  logic        dec_ready;
  logic        dec_bit;
  logic [4:0]  dec_channel;
  logic        dec_last;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  guarana_nsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_channel   (sym_channel),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_bit       (dec_bit),
    .dec_channel   (dec_channel),
    .dec_last      (dec_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Interface agents
  // ==========================================================================

  nsd_tb_dump dump (
    .clk        (clk),
    .dump_valid (dump_valid),
    .dump_ready (dump_ready),
    .dump_data  (dump_data)
  );

  nsd_tb_sym sym (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .sym_channel (sym_channel),
    .sym_first   (sym_first),
    .sym_last    (sym_last)
  );

  nsd_tb_dec dec (
    .clk         (clk),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_bit     (dec_bit),
    .dec_channel (dec_channel),
    .dec_last    (dec_last)
  );

  nsd_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  page_link link;

  // ==========================================================================
  // Check records
  // ==========================================================================

  string   failures[$];
  string   test_name;
  string   case_root;
  int      seed;
  realtime watchdog_ns = 4.0e6;

  function automatic void check(string name, longint compared, longint errors);
    $display("CHECK %s: %0d compared, %0d errors", name, compared, errors);
    if (compared == 0)
      failures.push_back({name, " compared nothing"});
    else if (errors != 0)
      failures.push_back($sformatf("%s has %0d errors", name, errors));
  endfunction

  function automatic void fail(string reason);
    $display("[%0t] FAIL: %s", $time, reason);
    failures.push_back(reason);
  endfunction

  // outputs in core reset
  int reset_checks;
  int reset_errors;

  initial begin
    reset_checks = 0;
    reset_errors = 0;
  end

  // Sampled mid-cycle, as rst_n may fall on a rising edge of clk. The fall of
  // clk at time 0 is its first assignment and races the reset's first action
  // in a netlist started from random flop values, so it is not sampled.
  always @(negedge clk) begin
    if (!rst_n && $realtime > 0.0) begin
      reset_checks++;
      if (dump_ready || dec_ready || sym_valid) begin
        reset_errors++;
        if (reset_errors <= 5)
          $display("[%0t] core reset: dump_ready %0b dec_ready %0b sym_valid %0b", $time,
                   dump_ready, dec_ready, sym_valid);
      end
    end
  end

  always @(negedge rst_n) begin
    #0.5;
    reset_checks++;
    if (dump_ready || dec_ready || sym_valid) begin
      reset_errors++;
      $display("[%0t] rst_n asserted: dump_ready %0b dec_ready %0b sym_valid %0b", $time,
               dump_ready, dec_ready, sym_valid);
    end
  end

  // interrupt level seen on hclk
  int irq_cycles;
  int irq_high_cycles;

  initial begin
    irq_cycles      = 0;
    irq_high_cycles = 0;
  end

  always @(posedge hclk) begin
    irq_cycles++;
    if (irq === 1'b1)
      irq_high_cycles++;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // hresetn is released on an hclk edge, rst_n at any time.
  task automatic power_on();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(100.0 + $urandom_range(0, 40));
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    wait_core_ready();
  endtask

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    dump.flush();
    dec.flush();
    #(length);
    sym.abandon();
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(realtime length);
    @(posedge hclk);
    hresetn <= 1'b0;
    #(length - 1.0);
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // The core answers with ERROR until two hclk edges after its reset.
  task automatic wait_core_ready();
    logic [31:0] data;
    int          response;
    for (int i = 0; i < 20; i++) begin
      ahb.read(REG_ID, data, response);
      if (response == RESP_OKAY)
        return;
    end
    fail("core never left reset for AHB accesses");
  endtask

  // ==========================================================================
  // Register access with expected response
  // ==========================================================================

  int reg_accesses;
  int reg_errors;

  initial begin
    reg_accesses = 0;
    reg_errors   = 0;
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data,
                           int expect_response = RESP_OKAY);
    int response;
    ahb.write(address, data, response);
    reg_accesses++;
    if (response != expect_response) begin
      reg_errors++;
      $display("[%0t] write 0x%03h = %08h: %s, expected %s", $time, address, data,
               resp_name(response), resp_name(expect_response));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data,
                          input int expect_response = RESP_OKAY);
    int response;
    ahb.read(address, data, response);
    reg_accesses++;
    if (response != expect_response) begin
      reg_errors++;
      $display("[%0t] read 0x%03h: %s, expected %s", $time, address, resp_name(response),
               resp_name(expect_response));
    end
  endtask

  // masked read check
  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            inout int compared, inout int errors, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    compared++;
    if ((data & mask) !== (expected & mask)) begin
      errors++;
      $display("[%0t] %s 0x%03h reads %08h, expected %08h under mask %08h", $time, what,
               address, data, expected, mask);
    end
  endtask

`include "nsd_tb_traffic.svh"
`include "nsd_tb_run_cases.svh"
`include "nsd_tb_run_flow.svh"
`include "nsd_tb_run_overrun.svh"
`include "nsd_tb_run_channels.svh"
`include "nsd_tb_run_resets.svh"
`include "nsd_tb_run_sweep.svh"
`include "nsd_tb_run_ahb.svh"
`include "nsd_tb_run_gates.svh"
`include "nsd_tb_run_align.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string case_name;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "e1b_ref";

    link     = new;
    sym.link = link;
    dec.link = link;
    $display("run %s seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "cases":    run_cases(case_name);
      "mixed": begin
        run_cases(MIXED_CASES);
        disabled_between_slots();
        gate_cases();
        run_mark_candidate();
        run_mark_lock();
      end
      "flow": begin
        run_flow();
        run_stale_pages();
      end
      "resets":   run_resets();
      "ahb":      run_ahb();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Each run sets its own limit in simulated time.
  initial begin
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog at %0t", $time));
    finish_run();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void finish_run();
    check("ahb_protocol", ahb.accesses, ahb.protocol_errors);
    check("ahb_idle_okay", ahb.idle_checks, ahb.idle_errors);
    check("ahb_response", reg_accesses, reg_errors);
    if (dump.taken > 0)
      check("dump_hold", dump.hold_checks + dump.taken, dump.hold_errors);
    if (sym.transfers > 0)
      check("sym_hold", sym.hold_checks + sym.transfers, sym.hold_errors);
    check("reset_outputs", reset_checks, reset_errors);
    $display("decoder: %0d pages returned, %0d crafted, %0d filler", dec.pages_returned,
             dec.pages_crafted, dec.pages_filler);
    if (failures.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (failures[i])
        $display("reason: %s", failures[i]);
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures.size());
    end
    $finish;
  endfunction

endmodule
