// ============================================================================
// nsd_ctx_ram.sv : lane context memory wrapper
// ============================================================================

module nsd_ctx_ram (
  input  logic        clk,

  // port 0, write
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // port 1, read
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
