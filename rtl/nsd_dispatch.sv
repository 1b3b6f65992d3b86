// ============================================================================
// nsd_dispatch.sv : dump port, lane steering and back-pressure
// ============================================================================

module nsd_dispatch
  import nsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // dump port
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [71:0] dump_data,

  // lane queues
  output logic        push [LANES],
  output dump_t       push_data,
  input  logic        full_next [LANES]
);

  logic                 dump_ready_q;
  logic                 take;
  logic [CHAN_BITS-1:0] lane_select;
  logic [LANES-1:0]     lane_full;

  // ---------------------------------------------------------------- steering
  // Dumps of disabled channels are queued and dropped by the lane at the
  // queue head. Looking up the enable here put a 32-way multiplexer on the
  // path from the port to dump_ready.
  assign push_data       = dump_t'(dump_data[$bits(dump_t)-1:0]);
  assign take            = dump_valid & dump_ready_q;
  assign lane_select     = push_data.channel % CHAN_BITS'(LANES);

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign push[n]      = take & (lane_select == CHAN_BITS'(n));
    assign lane_full[n] = full_next[n];
  end

  // ---------------------------------------------------------------- ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready_q <= 1'b0;
    end else begin
      dump_ready_q <= ~|lane_full;
    end
  end

  assign dump_ready = dump_ready_q;

endmodule
