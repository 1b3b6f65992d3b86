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

  // ---------------------------------------------------------------- declarations
  logic [2:0] outstanding_q;
  logic [2:0] stale_q;
  logic [2:0] outstanding_added;
  logic [2:0] outstanding_next;
  logic [2:0] stale_next;

  // ---------------------------------------------------------------- counts
  // completion counted before a flush
  assign outstanding_added = (page_done && outstanding_q != 3'd7) ? outstanding_q + 3'd1 : outstanding_q;
  assign outstanding_next  = (page_end && outstanding_added != 3'd0) ? outstanding_added - 3'd1 : outstanding_added;
  assign stale_next        = (page_end && stale_q != 3'd0) ? stale_q - 3'd1 : stale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      stale_q       <= '0;
    end else begin
      outstanding_q <= outstanding_next;
      stale_q       <= flush ? outstanding_next : stale_next;
    end
  end

  assign stale = stale_q != 3'd0;

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    stale_within_outstanding : assert (stale_q <= outstanding_q);
  end

endmodule
