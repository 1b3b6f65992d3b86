// ============================================================================
// nsd_tb_dump.sv : dump stream driver and port throughput record
// ============================================================================

module nsd_tb_dump (
  input  logic        clk,

  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [71:0] dump_data
);

  // ==========================================================================
  // Driver state
  // ==========================================================================

  logic [71:0] pending[$];
  int          gap_percent;

  longint      cycle;
  int          taken;
  int          hold_checks;
  int          hold_errors;

  // first refused offer
  bit          stall_seen;
  longint      stall_first_cycle;
  int          stall_first_taken;
  realtime     stall_first_time;

  // marked dump taken
  int          mark_taken;
  longint      mark_cycle;
  realtime     mark_time;

  // start dump tracking
  int          start_channel;
  bit          start_waiting;
  longint      start_taken_cycle;

  initial begin
    dump_valid        = 1'b0;
    dump_data         = '0;
    gap_percent       = 0;
    cycle             = 0;
    taken             = 0;
    hold_checks       = 0;
    hold_errors       = 0;
    start_channel     = -1;
    start_waiting     = 1'b0;
    start_taken_cycle = -1;
    clear_record();
  end

  function automatic void clear_record();
    stall_seen        = 1'b0;
    stall_first_cycle = 0;
    stall_first_taken = 0;
    stall_first_time  = 0;
    mark_taken        = -1;
    mark_cycle        = -1;
    mark_time         = 0;
  endfunction

  // ==========================================================================
  // Queue control
  // ==========================================================================

  function automatic void load(logic [71:0] words[$]);
    foreach (words[i])
      pending.push_back(words[i]);
  endfunction

  function automatic void push(logic [71:0] word);
    pending.push_back(word);
  endfunction

  // Drops the dumps not yet offered. A dump already on the port stays there
  // until it is taken.
  function automatic void flush();
    if (dump_valid && pending.size() > 0)
      pending = pending[0:0];
    else
      pending.delete();
  endfunction

  function automatic int remaining();
    return pending.size();
  endfunction

  // Marks the next queued dump of a channel as a start dump and moves it to
  // the head, behind a dump already on the port.
  function automatic bit inject_start(int channel);
    int          first;
    logic [71:0] word;
    first = dump_valid ? 1 : 0;
    for (int i = first; i < pending.size(); i++) begin
      if (int'(pending[i][68:64]) == channel) begin
        word = pending[i];
        word[69] = 1'b1;
        pending.delete(i);
        pending.insert(first, word);
        start_channel     = channel;
        start_waiting     = 1'b1;
        start_taken_cycle = -1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;

    // dump taken by the port
    if (dump_valid && dump_ready) begin
      taken++;
      if (taken == mark_taken) begin
        mark_cycle = cycle;
        mark_time  = $realtime;
      end
      if (start_waiting && dump_data[69] && int'(dump_data[68:64]) == start_channel) begin
        start_waiting     = 1'b0;
        start_taken_cycle = cycle;
      end
      void'(pending.pop_front());
    end else if (dump_valid) begin
      if (!stall_seen) begin
        stall_seen        = 1'b1;
        stall_first_cycle = cycle;
        stall_first_taken = taken;
        stall_first_time  = $realtime;
      end
    end

    // offer, holding a refused word
    if (dump_valid && !dump_ready) begin
      hold_checks++;
      if (pending.size() == 0 || dump_data != pending[0]) begin
        hold_errors++;
        $display("[%0t] DUMP: offered word changed before it was taken", $time);
      end
    end else if (pending.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      dump_valid <= 1'b1;
      dump_data  <= pending[0];
    end else begin
      dump_valid <= 1'b0;
      dump_data  <= {6'($urandom), $urandom, $urandom};
    end
  end

  task automatic wait_empty();
    while (pending.size() > 0)
      @(posedge clk);
  endtask

endmodule
