// ============================================================================
// nsd_deint_write.sv : deinterleaver write arbiter and page bookkeeping
// ============================================================================

module nsd_deint_write
  import nsd_pkg::*;
(
  input  logic                    clk,
  input  logic                    book_clk,
  input  logic                    rst_n,

  // lane byte requests
  input  logic                    byte_valid [LANES],
  input  byte_req_t               byte_req   [LANES],
  output logic                    byte_ready [LANES],

  // bank write ports
  output logic                    bank_write_en   [4],
  output logic [DEINT_ADDR_W-1:0] bank_write_addr [4],
  output logic [3:0]              bank_write_mask [4],
  output logic [7:0]              bank_write_byte [4],

  // completed and refused pages
  output logic                    done_valid,
  output logic [4:0]              done_channel,
  output logic                    done_buffer,
  output logic                    overrun_valid,
  output logic [4:0]              overrun_channel,

  // page taken by the read side
  input  logic                    start_valid,
  input  logic [4:0]              start_channel,
  input  logic                    start_buffer,
  input  logic                    start_single,

  // page finished by the read side
  input  logic                    finish_valid,
  input  logic [4:0]              finish_channel,
  input  logic                    finish_buffer,
  input  logic                    finish_single,

  // geometry of a stored page
  input  logic [4:0]              geometry_channel,
  input  logic                    geometry_buffer,
  output logic [1:0]              geometry_last_pair,
  output logic [5:0]              geometry_last_column,

  // activity, for the bookkeeping clock gate
  output logic                    accept_busy,
  output logic                    book_event
);

  // ---------------------------------------------------------------- buffer states
  localparam logic [1:0] BUFFER_FREE    = 2'd0;
  localparam logic [1:0] BUFFER_WRITING = 2'd1;
  localparam logic [1:0] BUFFER_FULL    = 2'd2;
  localparam logic [1:0] BUFFER_READING = 2'd3;

  // ---------------------------------------------------------------- declarations
  logic            accept_valid_q   [LANES];
  byte_req_t       accept_q         [LANES];

  logic [1:0]      buffer_state_q   [CHANNELS][2];
  logic            next_buffer_q    [CHANNELS];
  logic            current_buffer_q [CHANNELS];
  logic            dropping_q       [CHANNELS];
  logic            wide_q           [CHANNELS];
  logic            single_q         [CHANNELS];
  logic [1:0]      last_pair_q      [CHANNELS][2];
  logic [5:0]      last_column_q    [CHANNELS][2];

  logic [1:0]      request_bank     [LANES];
  logic [4:0]      lane_channel     [LANES];
  logic [1:0]      lane_state       [LANES][2];
  logic            lane_next        [LANES];
  logic            lane_current     [LANES];
  logic            lane_dropping    [LANES];
  logic            lane_page_wide   [LANES];
  logic            lane_page_single [LANES];

  logic [6:0]      request_columns  [LANES];
  logic [2:0]      request_pairs    [LANES];
  logic [1:0]      request_pair     [LANES];
  logic [5:0]      request_column   [LANES];
  logic            request_wide     [LANES];
  logic            request_single   [LANES];
  logic            target_buffer    [LANES];
  logic            room             [LANES];

  logic            lane_open        [LANES];
  logic            lane_refuse      [LANES];
  logic            lane_write       [LANES];
  logic            lane_close       [LANES];
  logic            lane_buffer      [LANES];
  logic            lane_wide        [LANES];
  logic            lane_single      [LANES];
  logic [1:0]      lane_bank        [LANES];
  logic [3:0]      lane_offset      [LANES];

  logic            pending_valid_q   [LANES];
  logic [4:0]      pending_channel_q [LANES];
  logic            pending_buffer_q  [LANES];
  logic            candidate_valid   [LANES];
  logic [4:0]      candidate_channel [LANES];
  logic            candidate_buffer  [LANES];
  logic            grant             [LANES];

  // ---------------------------------------------------------------- arbitration
  // same-bank check, lower lane first
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_bank[l] = byte_req[l].byte_index[3:2] + byte_req[l].row[1:0];
    end
    for (int l = 0; l < LANES; l++) begin
      byte_ready[l] = 1'b1;
      for (int k = 0; k < l; k++) begin
        if (byte_valid[k] && request_bank[k] == request_bank[l]) begin
          byte_ready[l] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- accept stage
  for (genvar l = 0; l < LANES; l++) begin : g_accept
    always_ff @(posedge book_clk or negedge rst_n) begin
      if (!rst_n) begin
        accept_valid_q[l] <= 1'b0;
      end else begin
        accept_valid_q[l] <= byte_valid[l] & byte_ready[l];
      end
    end

    always_ff @(posedge book_clk) begin
      if (byte_valid[l] && byte_ready[l]) begin
        accept_q[l] <= byte_req[l];
      end
    end
  end

  // ---------------------------------------------------------------- channel lookup
  // A lane carries only its own channels, so the index keeps the lane number
  // and each multiplexer has LANE_CHANNELS inputs.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_channel[l]     = 5'((32'(accept_q[l].channel) / LANES) * LANES + l);
      lane_state[l][0]    = buffer_state_q[lane_channel[l]][0];
      lane_state[l][1]    = buffer_state_q[lane_channel[l]][1];
      lane_next[l]        = next_buffer_q[lane_channel[l]];
      lane_current[l]     = current_buffer_q[lane_channel[l]];
      lane_dropping[l]    = dropping_q[lane_channel[l]];
      lane_page_wide[l]   = wide_q[lane_channel[l]];
      lane_page_single[l] = single_q[lane_channel[l]];
    end
  end

  // ---------------------------------------------------------------- page decision
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_columns[l] = accept_q[l].cols - 7'd1;
      request_pairs[l]   = accept_q[l].rows[3:1] - 3'd1;
      request_column[l]  = request_columns[l][5:0];
      request_pair[l]    = request_pairs[l][1:0];
      request_wide[l]    = request_column[l][5];
      request_single[l]  = request_wide[l] & request_pair[l][1];
      target_buffer[l]   = request_single[l] ? 1'b0 : lane_next[l];

      // free or writing, bit 1 clear
      if (request_single[l]) begin
        room[l] = !lane_state[l][0][1] && !lane_state[l][1][1];
      end else begin
        room[l] = !lane_state[l][target_buffer[l]][1];
      end

      if (accept_q[l].first) begin
        lane_open[l]   = accept_valid_q[l] & room[l];
        lane_refuse[l] = accept_valid_q[l] & !room[l];
        lane_write[l]  = lane_open[l];
        lane_buffer[l] = target_buffer[l];
        lane_wide[l]   = request_wide[l];
        lane_single[l] = request_single[l];
      end else begin
        lane_open[l]   = 1'b0;
        lane_refuse[l] = 1'b0;
        lane_write[l]  = accept_valid_q[l] && !lane_dropping[l] && lane_state[l][lane_current[l]] == BUFFER_WRITING;
        lane_buffer[l] = lane_current[l];
        lane_wide[l]   = lane_page_wide[l];
        lane_single[l] = lane_page_single[l];
      end
      lane_close[l] = lane_write[l] & accept_q[l].last;

      // bank and word offset
      lane_bank[l] = accept_q[l].byte_index[3:2] + accept_q[l].row[1:0];
      if (lane_wide[l]) begin
        lane_offset[l] = {accept_q[l].row[2] | lane_buffer[l], accept_q[l].row[1:0], accept_q[l].byte_index[4]};
      end else begin
        lane_offset[l] = {lane_buffer[l], accept_q[l].row};
      end
    end
  end

  // ---------------------------------------------------------------- channel state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int LANE = c % LANES;

    logic hit;
    logic open;
    logic refuse;
    logic close;
    logic start_hit;
    logic finish_hit;

    assign hit        = accept_q[LANE].channel == 5'(c);
    assign open       = hit & lane_open[LANE];
    assign refuse     = hit & lane_refuse[LANE];
    assign close      = hit & lane_close[LANE];
    assign start_hit  = start_valid & (start_channel == 5'(c));
    assign finish_hit = finish_valid & (finish_channel == 5'(c));

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic write_touch;
      logic start_touch;
      logic finish_touch;

      assign write_touch  = (open | close) & (lane_single[LANE] | (lane_buffer[LANE] == 1'(b)));
      assign start_touch  = start_hit & (start_single | (start_buffer == 1'(b)));
      assign finish_touch = finish_hit & (finish_single | (finish_buffer == 1'(b)));

      always_ff @(posedge book_clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer_state_q[c][b] <= BUFFER_FREE;
        end else if (write_touch) begin
          buffer_state_q[c][b] <= close ? BUFFER_FULL : BUFFER_WRITING;
        end else if (finish_touch) begin
          buffer_state_q[c][b] <= BUFFER_FREE;
        end else if (start_touch) begin
          buffer_state_q[c][b] <= BUFFER_READING;
        end
      end

      always_ff @(posedge book_clk) begin
        if (open && lane_buffer[LANE] == 1'(b)) begin
          last_pair_q[c][b]   <= request_pair[LANE];
          last_column_q[c][b] <= request_column[LANE];
        end
      end
    end

    always_ff @(posedge book_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_buffer_q[c]    <= 1'b0;
        current_buffer_q[c] <= 1'b0;
        dropping_q[c]       <= 1'b0;
        wide_q[c]           <= 1'b0;
        single_q[c]         <= 1'b0;
      end else begin
        if (open) begin
          current_buffer_q[c] <= lane_buffer[LANE];
          wide_q[c]           <= lane_wide[LANE];
          single_q[c]         <= lane_single[LANE];
          dropping_q[c]       <= 1'b0;
        end
        if (refuse) begin
          dropping_q[c] <= 1'b1;
        end
        if (close) begin
          next_buffer_q[c] <= !lane_buffer[LANE];
        end
      end
    end
  end

  // ---------------------------------------------------------------- bookkeeping activity
  always_comb begin
    accept_busy = 1'b0;
    book_event  = start_valid | finish_valid;
    for (int l = 0; l < LANES; l++) begin
      accept_busy = accept_busy | accept_valid_q[l];
      book_event  = book_event | lane_open[l] | lane_refuse[l] | lane_close[l];
    end
  end

  assign geometry_last_pair   = last_pair_q[geometry_channel][geometry_buffer];
  assign geometry_last_column = last_column_q[geometry_channel][geometry_buffer];

  // ---------------------------------------------------------------- bank crossbar
  // The arbiter never lets two lanes into one bank, so each bank takes the
  // OR of the lanes that address it.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic                    select_any;
    logic [DEINT_ADDR_W-1:0] select_addr;
    logic [3:0]              select_mask;
    logic [7:0]              select_byte;

    always_comb begin
      select_any  = 1'b0;
      select_addr = '0;
      select_mask = '0;
      select_byte = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_write[l] && lane_bank[l] == 2'(k)) begin
          select_any  = 1'b1;
          select_addr = select_addr | {accept_q[l].channel, lane_offset[l]};
          select_mask = select_mask | (4'b0001 << accept_q[l].byte_index[1:0]);
          select_byte = select_byte | accept_q[l].data;
        end
      end
    end

    always_ff @(posedge book_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_write_en[k] <= 1'b0;
      end else begin
        bank_write_en[k] <= select_any;
      end
    end

    always_ff @(posedge book_clk) begin
      if (select_any) begin
        bank_write_addr[k] <= select_addr;
        bank_write_mask[k] <= select_mask;
        bank_write_byte[k] <= select_byte;
      end
    end
  end

  // ---------------------------------------------------------------- completion order
  // Lanes whose pages end in different banks can complete in one cycle. The
  // lowest lane goes first and the others wait in their pending registers.
  always_comb begin
    logic granted;
    granted = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      candidate_valid[l]   = pending_valid_q[l] | lane_close[l];
      candidate_channel[l] = pending_valid_q[l] ? pending_channel_q[l] : accept_q[l].channel;
      candidate_buffer[l]  = pending_valid_q[l] ? pending_buffer_q[l] : lane_buffer[l];
      grant[l]             = candidate_valid[l] & !granted;
      granted              = granted | candidate_valid[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_pending
    always_ff @(posedge book_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid_q[l] <= 1'b0;
      end else begin
        pending_valid_q[l] <= candidate_valid[l] & !grant[l];
      end
    end

    always_ff @(posedge book_clk) begin
      if (lane_close[l] && !pending_valid_q[l]) begin
        pending_channel_q[l] <= accept_q[l].channel;
        pending_buffer_q[l]  <= lane_buffer[l];
      end
    end
  end

  always_ff @(posedge book_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid    <= 1'b0;
      done_channel  <= '0;
      done_buffer   <= 1'b0;
      overrun_valid <= 1'b0;
    end else begin
      done_valid    <= 1'b0;
      overrun_valid <= 1'b0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (grant[l]) begin
          done_valid   <= 1'b1;
          done_channel <= candidate_channel[l];
          done_buffer  <= candidate_buffer[l];
        end
        if (lane_refuse[l]) begin
          overrun_valid <= 1'b1;
        end
      end
    end
  end

  // First bytes all land in bank 0, so at most one lane can refuse a page in
  // a cycle.
  always_ff @(posedge book_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_channel <= '0;
    end else begin
      for (int l = LANES - 1; l >= 0; l--) begin
        if (lane_refuse[l]) begin
          overrun_channel <= accept_q[l].channel;
        end
      end
    end
  end

  // ---------------------------------------------------------------- checks
  for (genvar l = 0; l < LANES; l++) begin : g_check
    always_ff @(posedge clk) begin
      if (accept_valid_q[l]) begin
        lane_match : assert (32'(accept_q[l].channel) % LANES == l);
      end
      if (lane_close[l]) begin
        completion_kept : assert (!pending_valid_q[l]);
      end
    end

    for (genvar k = 0; k < l; k++) begin : g_pair
      always_ff @(posedge clk) begin
        if (lane_write[k] && lane_write[l]) begin
          banks_apart : assert (lane_bank[k] != lane_bank[l]);
        end
        single_refusal : assert (!(lane_refuse[k] && lane_refuse[l]));
      end
    end
  end

endmodule
