// ============================================================================
// guarana_nsd.sv : Guarana-NSD top level
// ============================================================================

module guarana_nsd
  import nsd_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // dump stream
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [71:0] dump_data,

  // soft symbols
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [7:0]  sym_data,
  output logic [4:0]  sym_channel,
  output logic        sym_first,
  output logic        sym_last,

  // decoded bits
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic        dec_bit,
  input  logic [4:0]  dec_channel,
  input  logic        dec_last,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // interrupt
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
