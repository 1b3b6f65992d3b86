// ============================================================================
// nsd_deint_queue.sv : completed pages in order of completion
// ============================================================================

module nsd_deint_queue
  import nsd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [4:0] push_channel,
  input  logic       push_buffer,

  output logic       head_valid,
  output logic [4:0] head_channel,
  output logic       head_buffer,
  input  logic       pop
);

  // Every channel holds at most two full pages, one per buffer.
  localparam int DEPTH     = 2 * CHANNELS;
  localparam int POINTER_W = $clog2(DEPTH);

  // ---------------------------------------------------------------- declarations
  logic [4:0]           entry_channel_q [DEPTH];
  logic                 entry_buffer_q  [DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W:0]   count_q;

  // ---------------------------------------------------------------- head
  assign head_valid   = count_q != '0;
  assign head_channel = entry_channel_q[read_pointer_q];
  assign head_buffer  = entry_buffer_q[read_pointer_q];

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_channel_q[write_pointer_q] <= push_channel;
      entry_buffer_q[write_pointer_q]  <= push_buffer;
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (push) begin
      no_overflow : assert (count_q != (POINTER_W+1)'(DEPTH) || pop);
    end
    if (pop) begin
      pop_with_head : assert (head_valid);
    end
  end

endmodule
