// ============================================================================
// nsd_bound_monitor.sv : dump latency to context write-back
// ============================================================================

`timescale 1ns/1ps

module nsd_bound_monitor
  import nsd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        dump_valid,
  input logic        dump_ready,
  input logic [71:0] dump_data
);

  localparam int MACROS = 2;
  localparam int WRITES = MACROS * BEATS;

  typedef struct {
    int                channel;
    longint            port_edge;
    bit                idle;
    longint            accept_edge;
    bit [WRITES-1:0]   written;
  } dump_record_t;

  // ================================================================ probes

  dump_t port_dump;

  assign port_dump = dump_t'(dump_data[$bits(dump_t)-1:0]);

  // The lanes are reached by name from the bound instance, so the design
  // carries no port for the monitor.
  logic                   slot_start   [LANES];
  logic                   pop          [LANES];
  logic [CHAN_BITS-1:0]   head_channel [LANES];
  logic                   write_strobe [LANES][MACROS];
  logic [CTX_ADDR_W-1:0]  write_row    [LANES][MACROS];

  for (genvar n = 0; n < LANES; n++) begin : g_probe
    assign slot_start[n]      = g_lane[n].u_lane.slot_start;
    assign pop[n]             = g_lane[n].u_lane.pop;
    assign head_channel[n]    = g_lane[n].u_lane.head_data.channel;
    assign write_strobe[n][0] = !g_lane[n].u_lane.u_ctx_lo.u_ram.csb0 && !g_lane[n].u_lane.u_ctx_lo.u_ram.web0;
    assign write_row[n][0]    = g_lane[n].u_lane.u_ctx_lo.u_ram.addr0;
    assign write_strobe[n][1] = !g_lane[n].u_lane.u_ctx_hi.u_ram.csb0 && !g_lane[n].u_lane.u_ctx_hi.u_ram.web0;
    assign write_row[n][1]    = g_lane[n].u_lane.u_ctx_hi.u_ram.addr0;
  end

  // ================================================================ bookkeeping

  dump_record_t queued    [LANES][$];
  dump_record_t in_flight [LANES][$];
  longint       edge_number;
  longint       dumps_taken;
  longint       dumps_done;
  bit           in_reset;

  initial begin
    edge_number = 0;
    dumps_taken = 0;
    dumps_done  = 0;
    in_reset    = 1'b0;
  end

  function automatic void complain(int lane, string text);
    $display("BOUND error edge=%0d lane=%0d %s", edge_number, lane, text);
  endfunction

  // A beat belongs to the oldest slot of its channel still waiting for it,
  // since two slots of one channel can overlap.
  function automatic void record_write(int lane, int macro, int row);
    int local_channel = row / BEATS;
    int beat          = row % BEATS;
    int bit_index     = macro * BEATS + beat;

    foreach (in_flight[lane][i])
      if (in_flight[lane][i].channel / LANES == local_channel && !in_flight[lane][i].written[bit_index]) begin
        in_flight[lane][i].written[bit_index] = 1'b1;
        return;
      end
    complain(lane, $sformatf("write to row %0d of macro %0d with no slot waiting", row, macro));
  endfunction

  function automatic void retire(int lane);
    for (int i = 0; i < in_flight[lane].size(); i++)
      if (&in_flight[lane][i].written) begin
        $display("BOUND dump lane=%0d channel=%0d port=%0d accept=%0d done=%0d accept_cycles=%0d port_cycles=%0d idle=%0d",
                 lane, in_flight[lane][i].channel, in_flight[lane][i].port_edge,
                 in_flight[lane][i].accept_edge, edge_number,
                 edge_number - in_flight[lane][i].accept_edge,
                 edge_number - in_flight[lane][i].port_edge, in_flight[lane][i].idle);
        dumps_done++;
        in_flight[lane].delete(i);
        i--;
      end
  endfunction

  function automatic void take_head(int lane);
    dump_record_t head;

    if (queued[lane].size() == 0) begin
      complain(lane, "queue pop with no dump taken at the port");
      return;
    end
    head = queued[lane].pop_front();
    if (head.channel != int'(head_channel[lane]))
      complain(lane, $sformatf("queue head is channel %0d, port order gives %0d",
                               head_channel[lane], head.channel));

    if (slot_start[lane]) begin
      head.accept_edge = edge_number;
      head.written     = '0;
      in_flight[lane].push_back(head);
    end else begin
      $display("BOUND drop lane=%0d channel=%0d port=%0d edge=%0d",
               lane, head.channel, head.port_edge, edge_number);
    end
  endfunction

  // ================================================================ sampling

  // Everything is sampled at the rising edge of clk, as the macros sample
  // their write port. A dump finds its queue empty and its lane idle when no
  // earlier dump of the lane is queued or waiting for its write-back after
  // this edge.
  always @(posedge clk) begin
    edge_number++;

    if (!rst_n) begin
      if (!in_reset) begin
        int queued_count;
        int flight_count;

        queued_count = 0;
        flight_count = 0;
        for (int n = 0; n < LANES; n++) begin
          queued_count += queued[n].size();
          flight_count += in_flight[n].size();
        end
        $display("BOUND reset edge=%0d queued=%0d in_flight=%0d", edge_number, queued_count, flight_count);
      end
      in_reset = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        queued[n].delete();
        in_flight[n].delete();
      end
    end else begin
      in_reset = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        for (int m = 0; m < MACROS; m++)
          if (write_strobe[n][m])
            record_write(n, m, int'(write_row[n][m]));
        retire(n);

        if (pop[n])
          take_head(n);
        else if (slot_start[n])
          complain(n, "slot start without a queue pop");

        if (dump_valid && dump_ready && int'(port_dump.channel) % LANES == n) begin
          dump_record_t taken;
          taken.channel     = int'(port_dump.channel);
          taken.port_edge   = edge_number;
          taken.idle        = queued[n].size() == 0 && in_flight[n].size() == 0;
          taken.accept_edge = -1;
          taken.written     = '0;
          queued[n].push_back(taken);
          dumps_taken++;
        end
      end
    end
  end

  // ================================================================ end of run

  final begin
    int open_count;

    open_count = 0;
    for (int n = 0; n < LANES; n++) begin
      foreach (in_flight[n][i]) begin
        $display("BOUND open lane=%0d channel=%0d accept=%0d age=%0d written=%0h",
                 n, in_flight[n][i].channel, in_flight[n][i].accept_edge,
                 edge_number - in_flight[n][i].accept_edge, in_flight[n][i].written);
        open_count++;
      end
      foreach (queued[n][i]) begin
        $display("BOUND queued lane=%0d channel=%0d port=%0d age=%0d idle=%0d",
                 n, queued[n][i].channel, queued[n][i].port_edge,
                 edge_number - queued[n][i].port_edge, queued[n][i].idle);
        open_count++;
      end
    end
    $display("BOUND end edge=%0d taken=%0d dumps=%0d open=%0d", edge_number, dumps_taken, dumps_done, open_count);
  end

endmodule
