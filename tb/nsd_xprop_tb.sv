// ============================================================================
// nsd_xprop_tb.sv : four-state reset run on the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module nsd_xprop_tb;

  localparam realtime CLK_PERIOD  = 12.219;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam int      SETTLE      = 4;
  localparam int      HANG_CYCLES = 64;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Netlist
  // ==========================================================================

  logic        rst_n;
  logic        hresetn;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  wire         dump_ready;
  wire         sym_valid;
  wire  [7:0]  sym_data;
  wire  [4:0]  sym_channel;
  wire         sym_first;
  wire         sym_last;
  wire         dec_ready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  // The design is the only slave on the bus, so HREADY is its own HREADYOUT.
  guarana_nsd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dump_valid    (1'b0),
    .dump_ready    (dump_ready),
    .dump_data     (72'd0),
    .sym_valid     (sym_valid),
    .sym_ready     (1'b1),
    .sym_data      (sym_data),
    .sym_channel   (sym_channel),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .dec_valid     (1'b0),
    .dec_ready     (dec_ready),
    .dec_bit       (1'b0),
    .dec_channel   (5'd0),
    .dec_last      (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Output watch
  // ==========================================================================

  localparam int PORTS = 12;

  logic    watch = 1'b0;
  int      checked [PORTS];
  int      unknown [PORTS];
  realtime first   [PORTS];

  function automatic string port_name(int index);
    case (index)
      0       : return "dump_ready";
      1       : return "sym_valid";
      2       : return "sym_first";
      3       : return "sym_last";
      4       : return "dec_ready";
      5       : return "ahb_hreadyout";
      6       : return "ahb_hresp";
      7       : return "irq";
      8       : return "scan_out";
      9       : return "sym_data";
      10      : return "sym_channel";
      default : return "ahb_hrdata";
    endcase
  endfunction

  task automatic judge(int index, logic is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        first[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // Every rising edge of either clock is a sample point. Flops change 1 ns
  // after the edge, so each sample sees the settled state of the cycle.
  always @(posedge clk or posedge hclk) begin
    if (watch) begin
      judge(0,  $isunknown(dump_ready));
      judge(1,  $isunknown(sym_valid));
      judge(2,  $isunknown(sym_first));
      judge(3,  $isunknown(sym_last));
      judge(4,  $isunknown(dec_ready));
      judge(5,  $isunknown(ahb_hreadyout));
      judge(6,  $isunknown(ahb_hresp));
      judge(7,  $isunknown(irq));
      judge(8,  $isunknown(scan_out));
      judge(9,  $isunknown(sym_data));
      judge(10, $isunknown(sym_channel));
      judge(11, $isunknown(ahb_hrdata));
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change on the falling edge of hclk, half a period from any
  // sampling edge.
  task automatic access(input logic write, input logic [11:0] address,
                        input logic [31:0] write_data, input logic [31:0] expected);
    int          waits;
    logic [31:0] data;
    logic        error;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;

    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < HANG_CYCLES);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'd0;

    waits = 0;
    do begin
      @(posedge hclk);
      data  = ahb_hrdata;
      error = ahb_hresp;
      if (ahb_hreadyout !== 1'b1)
        waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < HANG_CYCLES);

    $display("XPROP access %0s 0x%03h data %h resp %b ready %b waits %0d expect %h",
             write ? "write" : "read", address, write ? write_data : data, error,
             ahb_hreadyout, waits, expected);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       skip;
    realtime     reset_ns;
    int          cycles;
    logic [31:0] id_value;
    realtime     asserted;
    realtime     core_release;
    realtime     ahb_release;

    skip = "none";
    void'($value$plusargs("skip_reset=%s", skip));
    if (!$value$plusargs("reset_ns=%f", reset_ns) ||
        !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("id_value=%h", id_value)) begin
      $display("XPROP error reset_ns, cycles and id_value must be given");
      $finish;
    end

    // reset, both domains together
    rst_n    = (skip == "core" || skip == "both");
    hresetn  = (skip == "ahb" || skip == "both");
    asserted = $realtime;
    #(reset_ns);
    fork
      begin
        @(negedge clk);
        rst_n        = 1'b1;
        core_release = $realtime;
      end
      begin
        // hresetn on an hclk edge
        @(negedge hclk);
        hresetn     = 1'b1;
        ahb_release = $realtime;
      end
    join
    $display("XPROP reset core %0s %.3f ns ahb %0s %.3f ns",
             (skip == "core" || skip == "both") ? "skipped" : "held", core_release - asserted,
             (skip == "ahb" || skip == "both") ? "skipped" : "held", ahb_release - asserted);

    // synchronizers settle
    repeat (SETTLE) @(posedge clk);
    repeat (SETTLE) @(posedge hclk);
    watch = 1'b1;

    fork
      repeat (cycles) @(posedge clk);
      begin
        repeat (8) @(posedge hclk);
        access(1'b0, 12'h000, 32'd0, id_value);
        access(1'b0, 12'h004, 32'd0, 32'd0);
        access(1'b0, 12'h008, 32'd0, 32'd0);
        access(1'b0, 12'h00C, 32'd0, 32'd0);
        access(1'b0, 12'h010, 32'd0, 32'd0);
        access(1'b0, 12'h014, 32'd0, 32'd0);
        access(1'b0, 12'h018, 32'd0, 32'd0);
        access(1'b0, 12'h100, 32'd0, 32'd0);
        access(1'b0, 12'h114, 32'd0, 32'd0);
        access(1'b0, 12'h4F4, 32'd0, 32'd0);
        access(1'b0, 12'h800, 32'd0, 32'd0);
        access(1'b1, 12'h00C, 32'h0000_0007, 32'h0000_0007);
        access(1'b0, 12'h00C, 32'd0, 32'h0000_0007);
        access(1'b1, 12'h00C, 32'd0, 32'd0);
        access(1'b0, 12'h00C, 32'd0, 32'd0);
      end
    join
    watch = 1'b0;

    for (int index = 0; index < PORTS; index++) begin
      if (unknown[index] != 0)
        $display("XPROP port %0s checked %0d unknown %0d first %.3f ns",
                 port_name(index), checked[index], unknown[index], first[index]);
      else
        $display("XPROP port %0s checked %0d unknown 0", port_name(index), checked[index]);
    end
    $display("XPROP last dump_ready=%b sym_valid=%b sym_first=%b sym_last=%b dec_ready=%b",
             dump_ready, sym_valid, sym_first, sym_last, dec_ready);
    $display("XPROP last ahb_hreadyout=%b ahb_hresp=%b irq=%b scan_out=%b",
             ahb_hreadyout, ahb_hresp, irq, scan_out);
    $display("XPROP last sym_data=%b sym_channel=%b ahb_hrdata=%b",
             sym_data, sym_channel, ahb_hrdata);
    $display("XPROP done");
    $finish;
  end

endmodule
