// ============================================================================
// nsd_crc24q_account.sv : outstanding and stale page counts of a channel
// ============================================================================

module nsd_crc24q_account (
  input  logic clk,
  input  logic rst_n,
  input  logic page_done,
  input  logic page_end,
  input  logic flush,
  output logic stale
);

  // Eight pages at most can be outstanding (design specification, section
  // 7.4), so four bits never wrap. An overflow is an assertion failure.
  localparam int COUNT_W = 4;

  // ---------------------------------------------------------------- declarations
  logic [COUNT_W-1:0] outstanding_q;
  logic [COUNT_W-1:0] stale_q;
  logic [COUNT_W-1:0] outstanding_added;
  logic [COUNT_W-1:0] outstanding_next;
  logic [COUNT_W-1:0] stale_next;

  // ---------------------------------------------------------------- counts
  // completion counted before a flush
  assign outstanding_added = page_done ? outstanding_q + 1'b1 : outstanding_q;
  assign outstanding_next  = (page_end && outstanding_added != '0) ? outstanding_added - 1'b1 : outstanding_added;
  assign stale_next        = (page_end && stale_q != '0) ? stale_q - 1'b1 : stale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      stale_q       <= '0;
    end else begin
      outstanding_q <= outstanding_next;
      stale_q       <= flush ? outstanding_next : stale_next;
    end
  end

  assign stale = stale_q != '0;

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      outstanding_kept         : assert (!(page_done && outstanding_q == '1));
      stale_within_outstanding : assert (stale_q <= outstanding_q);
    end
  end

endmodule
