// ============================================================================
// nsd_deint.sv : page deinterleaver, row writes and column reads
// ============================================================================

module nsd_deint
  import nsd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // lane byte requests
  input  logic       byte_valid [LANES],
  input  byte_req_t  byte_req   [LANES],
  output logic       byte_ready [LANES],

  // soft symbols
  output logic       sym_valid,
  output logic [7:0] sym_data,
  output logic [4:0] sym_channel,
  output logic       sym_first,
  output logic       sym_last,
  input  logic       sym_ready,

  // page events
  output logic       page_done_valid,
  output logic [4:0] page_done_channel,
  output logic       overrun_valid,
  output logic [4:0] overrun_channel
);

  // ---------------------------------------------------------------- declarations
  logic                    bank_write_en   [4];
  logic [DEINT_ADDR_W-1:0] bank_write_addr [4];
  logic [3:0]              bank_write_mask [4];
  logic [7:0]              bank_write_byte [4];
  logic                    bank_read_en    [4];
  logic [DEINT_ADDR_W-1:0] bank_read_addr  [4];
  logic [31:0]             bank_read_data  [4];

  logic                    done_buffer;
  logic                    queue_valid;
  logic [4:0]              queue_channel;
  logic                    queue_buffer;
  logic                    queue_pop;

  logic [4:0]              geometry_channel;
  logic                    geometry_buffer;
  logic [1:0]              geometry_last_pair;
  logic [5:0]              geometry_last_column;

  logic                    start_valid;
  logic [4:0]              start_channel;
  logic                    start_buffer;
  logic                    start_single;
  logic                    finish_valid;
  logic [4:0]              finish_channel;
  logic                    finish_buffer;
  logic                    finish_single;

  logic                    send_valid;
  logic [7:0]              send_data;
  logic [4:0]              send_channel;
  logic                    send_first;
  logic                    send_last;
  logic                    send_ready;

  logic                    read_busy;
  logic                    skid_busy;
  logic                    read_enable_q;
  logic                    read_clk;
  logic                    book_enable_q;
  logic                    book_gate_enable;
  logic                    book_clk;
  logic                    accept_busy;
  logic                    book_event;
  logic                    byte_offered;

  // ---------------------------------------------------------------- write side
  nsd_deint_write u_write (
    .clk                  (clk),
    .book_clk             (book_clk),
    .rst_n                (rst_n),
    .byte_valid           (byte_valid),
    .byte_req             (byte_req),
    .byte_ready           (byte_ready),
    .bank_write_en        (bank_write_en),
    .bank_write_addr      (bank_write_addr),
    .bank_write_mask      (bank_write_mask),
    .bank_write_byte      (bank_write_byte),
    .done_valid           (page_done_valid),
    .done_channel         (page_done_channel),
    .done_buffer          (done_buffer),
    .overrun_valid        (overrun_valid),
    .overrun_channel      (overrun_channel),
    .start_valid          (start_valid),
    .start_channel        (start_channel),
    .start_buffer         (start_buffer),
    .start_single         (start_single),
    .finish_valid         (finish_valid),
    .finish_channel       (finish_channel),
    .finish_buffer        (finish_buffer),
    .finish_single        (finish_single),
    .geometry_channel     (geometry_channel),
    .geometry_buffer      (geometry_buffer),
    .geometry_last_pair   (geometry_last_pair),
    .geometry_last_column (geometry_last_column),
    .accept_busy          (accept_busy),
    .book_event           (book_event)
  );

  // ---------------------------------------------------------------- bookkeeping gate
  // The write side and the page queue run on this clock. Their registers
  // change one cycle after a byte is accepted or a page completes, or when
  // the read side takes or releases a page, which needs the read gate open
  // too. A completion held for a higher lane is covered by the completion of
  // the cycle before.
  always_comb begin
    byte_offered = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      byte_offered = byte_offered | byte_valid[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      book_enable_q <= 1'b1;
    end else begin
      book_enable_q <= byte_offered | accept_busy | page_done_valid | queue_valid | read_busy | skid_busy;
    end
  end

  // The accept stage takes a byte at the first edge after it is offered, and
  // the lanes give no earlier notice. The lanes' byte_valid flops therefore
  // also open the gate directly, through one OR.
  assign book_gate_enable = book_enable_q | byte_offered;

  nsd_clock_gate u_book_gate (
    .clk         (clk),
    .enable      (book_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (book_clk)
  );

  nsd_deint_queue u_queue (
    .clk          (book_clk),
    .rst_n        (rst_n),
    .push         (page_done_valid),
    .push_channel (page_done_channel),
    .push_buffer  (done_buffer),
    .head_valid   (queue_valid),
    .head_channel (queue_channel),
    .head_buffer  (queue_buffer),
    .pop          (queue_pop)
  );

  // ---------------------------------------------------------------- banks
  nsd_deint_ram u_bank_0 (
    .clk        (clk),
    .write_en   (bank_write_en[0]),
    .write_addr (bank_write_addr[0]),
    .write_mask (bank_write_mask[0]),
    .write_data ({4{bank_write_byte[0]}}),
    .read_en    (bank_read_en[0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank_read_data[0])
  );

  nsd_deint_ram u_bank_1 (
    .clk        (clk),
    .write_en   (bank_write_en[1]),
    .write_addr (bank_write_addr[1]),
    .write_mask (bank_write_mask[1]),
    .write_data ({4{bank_write_byte[1]}}),
    .read_en    (bank_read_en[1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank_read_data[1])
  );

  nsd_deint_ram u_bank_2 (
    .clk        (clk),
    .write_en   (bank_write_en[2]),
    .write_addr (bank_write_addr[2]),
    .write_mask (bank_write_mask[2]),
    .write_data ({4{bank_write_byte[2]}}),
    .read_en    (bank_read_en[2]),
    .read_addr  (bank_read_addr[2]),
    .read_data  (bank_read_data[2])
  );

  nsd_deint_ram u_bank_3 (
    .clk        (clk),
    .write_en   (bank_write_en[3]),
    .write_addr (bank_write_addr[3]),
    .write_mask (bank_write_mask[3]),
    .write_data ({4{bank_write_byte[3]}}),
    .read_en    (bank_read_en[3]),
    .read_addr  (bank_read_addr[3]),
    .read_data  (bank_read_data[3])
  );

  // ---------------------------------------------------------------- read gate
  // The enable flop follows the queue and the read side one cycle late. Only
  // the queue pop starts work from idle, and it waits for this flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= queue_valid | read_busy | skid_busy;
    end
  end

  nsd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // ---------------------------------------------------------------- read side
  nsd_deint_read u_read (
    .clk                  (read_clk),
    .rst_n                (rst_n),
    .clock_enable         (read_enable_q),
    .queue_valid          (queue_valid),
    .queue_channel        (queue_channel),
    .queue_buffer         (queue_buffer),
    .queue_pop            (queue_pop),
    .geometry_channel     (geometry_channel),
    .geometry_buffer      (geometry_buffer),
    .geometry_last_pair   (geometry_last_pair),
    .geometry_last_column (geometry_last_column),
    .start_valid          (start_valid),
    .start_channel        (start_channel),
    .start_buffer         (start_buffer),
    .start_single         (start_single),
    .finish_valid         (finish_valid),
    .finish_channel       (finish_channel),
    .finish_buffer        (finish_buffer),
    .finish_single        (finish_single),
    .bank_read_en         (bank_read_en),
    .bank_read_addr       (bank_read_addr),
    .bank_read_data       (bank_read_data),
    .send_valid           (send_valid),
    .send_data            (send_data),
    .send_channel         (send_channel),
    .send_first           (send_first),
    .send_last            (send_last),
    .send_ready           (send_ready),
    .busy                 (read_busy)
  );

  nsd_deint_skid u_skid (
    .clk          (read_clk),
    .rst_n        (rst_n),
    .push_valid   (send_valid),
    .push_data    (send_data),
    .push_channel (send_channel),
    .push_first   (send_first),
    .push_last    (send_last),
    .push_ready   (send_ready),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_channel  (sym_channel),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_ready    (sym_ready),
    .busy         (skid_busy)
  );

  // ---------------------------------------------------------------- checks
  for (genvar k = 0; k < 4; k++) begin : g_check
    always_ff @(posedge clk) begin
      if (bank_write_en[k] && bank_read_en[k]) begin
        bank_no_collision : assert (bank_write_addr[k] != bank_read_addr[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (book_event || page_done_valid || queue_pop) begin
      book_gate_open : assert (book_gate_enable || test_mode);
    end
    if (read_busy || skid_busy) begin
      read_gate_open : assert (read_enable_q || test_mode);
    end
  end

endmodule
