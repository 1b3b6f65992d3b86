// ============================================================================
// nsd_dump_queue.sv : per-lane dump FIFO with gated storage
// ============================================================================

module nsd_dump_queue
  import nsd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // write side
  input  logic                               push,
  input  dump_t                              push_data,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]   count,
  output logic                               full_next,

  // read side
  output logic                               head_valid,
  output dump_t                              head_data,
  input  logic                               pop
);

  // The newest entry waits one cycle in the input register, which runs on the
  // free clock, so that the storage gate can open from a flop before the entry
  // is written. The input register counts as one of the QUEUE_DEPTH entries.
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_W   = $clog2(STORE_DEPTH);
  localparam int STORED_W    = $clog2(STORE_DEPTH + 1);
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------- declarations
  logic                 pending_valid_q;
  dump_t                pending_data_q;
  logic [COUNT_W-1:0]   count_q;
  logic [COUNT_W-1:0]   count_next;
  logic                 gate_enable_q;
  logic                 gated_clk;

  dump_t                storage_q [STORE_DEPTH];
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [STORED_W-1:0]  stored_q;
  logic                 stored_any_q;
  dump_t                stored_head_q;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [STORED_W-1:0]  stored_next;
  dump_t                stored_after_head;

  logic                 stored_any;
  logic                 pop_stored;
  logic                 pop_pending;
  logic                 store_room;
  logic                 move;
  logic                 store_write;
  logic                 pending_hold;

  // ---------------------------------------------------------------- head
  // The oldest stored entry and the stored-entry flag come from registers,
  // so that the head reaches the lane through one 2:1 multiplexer.
  assign stored_any = stored_any_q;
  assign head_valid = stored_any | pending_valid_q;
  assign head_data  = stored_any ? stored_head_q : pending_data_q;

  // ---------------------------------------------------------------- entry movement
  assign pop_stored   = pop & stored_any;
  assign pop_pending  = pop & ~stored_any;
  // A full store takes no entry in the cycle of a pop. The input register
  // then holds its entry for one cycle, while dump_ready is low. The store
  // write enables then depend on registers alone.
  assign store_room   = stored_q != STORED_W'(STORE_DEPTH);
  assign move         = pending_valid_q & ~pop_pending & store_room;
  assign pending_hold = pending_valid_q & ~pop_pending & ~store_room;

  // ---------------------------------------------------------------- occupancy
  // full_next includes this cycle's push and pop, so that dump_ready can be
  // registered from it without losing a cycle.
  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);
  assign full_next  = count_next == COUNT_W'(QUEUE_DEPTH);
  assign count      = count_q;

  // The gate stays open through reset, so that the gated registers see clock
  // edges while rst_n is low even where simulation gives them no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q       <= '0;
      gate_enable_q <= 1'b1;
    end else begin
      count_q       <= count_next;
      gate_enable_q <= count_next != '0;
    end
  end

  // ---------------------------------------------------------------- input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_data_q  <= '0;
    end else begin
      pending_valid_q <= push | pending_hold;
      if (push) begin
        pending_data_q <= push_data;
      end
    end
  end

  // ---------------------------------------------------------------- storage gate
  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- pointers
  assign read_pointer_next = (read_pointer_q == POINTER_W'(STORE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
  assign stored_next       = stored_q + STORED_W'(move) - STORED_W'(pop_stored);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q  <= '0;
      write_pointer_q <= '0;
      stored_q        <= '0;
      stored_any_q    <= 1'b0;
    end else begin
      if (pop_stored) begin
        read_pointer_q <= read_pointer_next;
      end
      if (move) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      stored_q     <= stored_next;
      stored_any_q <= stored_next != '0;
    end
  end

  // ---------------------------------------------------------------- head register
  // stored_head_q holds storage_q[read_pointer_q] whenever an entry is
  // stored. After a pop the head is the next entry, read from the registers
  // ahead of the pop. An entry written in the same cycle into the slot that
  // becomes the head is taken from the input register.
  assign stored_after_head = storage_q[read_pointer_next];

  always_ff @(posedge gated_clk) begin
    if (move && write_pointer_q == (pop_stored ? read_pointer_next : read_pointer_q)) begin
      stored_head_q <= pending_data_q;
    end else if (pop_stored) begin
      stored_head_q <= stored_after_head;
    end
  end

  // ---------------------------------------------------------------- storage
  // The free slot at the write pointer takes the input register's entry
  // whether or not the entry moves in this cycle.
  assign store_write = pending_valid_q & store_room;

  always_ff @(posedge gated_clk) begin
    if (store_write) begin
      storage_q[write_pointer_q] <= pending_data_q;
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (push) begin
      lane_match : assert (32'(push_data.channel) % LANES == LANE);
      no_overflow : assert (!pending_hold);
    end
    if (pop) begin
      pop_with_head : assert (head_valid);
    end
    if (move | pop_stored | store_write) begin
      gate_open : assert (gate_enable_q | test_mode);
    end
    if (rst_n) begin
      stored_flag : assert (stored_any_q == (stored_q != '0));
      if (stored_any_q) begin
        head_register : assert (stored_head_q == storage_q[read_pointer_q]);
      end
    end
  end

endmodule
