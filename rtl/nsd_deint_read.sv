// ============================================================================
// nsd_deint_read.sv : column read through the transpose buffer
// ============================================================================

module nsd_deint_read
  import nsd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clock_enable,

  // page queue
  input  logic                    queue_valid,
  input  logic [4:0]              queue_channel,
  input  logic                    queue_buffer,
  output logic                    queue_pop,

  // page geometry
  output logic [4:0]              geometry_channel,
  output logic                    geometry_buffer,
  input  logic [1:0]              geometry_last_pair,
  input  logic [5:0]              geometry_last_column,

  // buffer state events
  output logic                    start_valid,
  output logic [4:0]              start_channel,
  output logic                    start_buffer,
  output logic                    start_single,
  output logic                    finish_valid,
  output logic [4:0]              finish_channel,
  output logic                    finish_buffer,
  output logic                    finish_single,

  // bank read ports
  output logic                    bank_read_en   [4],
  output logic [DEINT_ADDR_W-1:0] bank_read_addr [4],
  input  logic [31:0]             bank_read_data [4],

  // transfers to the skid buffer
  output logic                    send_valid,
  output logic [7:0]              send_data,
  output logic [4:0]              send_channel,
  output logic                    send_first,
  output logic                    send_last,
  input  logic                    send_ready,

  output logic                    busy
);

  // ---------------------------------------------------------------- half states
  localparam logic [1:0] HALF_EMPTY   = 2'd0;
  localparam logic [1:0] HALF_LOADING = 2'd1;
  localparam logic [1:0] HALF_FULL    = 2'd2;

  // ---------------------------------------------------------------- declarations
  logic        fetch_valid_q;
  logic [4:0]  fetch_channel_q;
  logic        fetch_buffer_q;
  logic        page_load;

  logic        page_valid_q;
  logic [4:0]  page_channel_q;
  logic        page_buffer_q;
  logic [1:0]  page_last_pair_q;
  logic [5:0]  page_last_column_q;
  logic [2:0]  group_q;
  logic        step_q;
  logic        load_half_q;

  logic        page_wide;
  logic        page_single;
  logic        group_last;
  logic        step_last;
  logic        issue;

  logic        tag_valid_q    [3];
  logic        tag_half_q     [3];
  logic        tag_step_q     [3];
  logic [1:0]  tag_group_q    [3];
  logic        tag_final_q    [3];

  logic [31:0] capture_q      [4];
  logic [31:0] rotated        [4];
  logic [31:0] transpose_q    [2][8];

  logic [1:0]  half_state_q   [2];
  logic [4:0]  half_channel_q [2];
  logic [1:0]  half_pair_q    [2];
  logic [2:0]  half_column_q  [2];
  logic        half_first_q   [2];
  logic        half_last_q    [2];
  logic        half_buffer_q  [2];
  logic        half_single_q  [2];

  logic        send_half_q;
  logic [2:0]  column_q;
  logic [1:0]  pair_q;
  logic        pair_end;
  logic        column_end;
  logic        send;

  // ---------------------------------------------------------------- fetch
  // The queue pops only while the gate is open, because the gated fetch
  // register must take the entry at the same edge.
  assign queue_pop = clock_enable & queue_valid & !fetch_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else if (queue_pop) begin
      fetch_valid_q <= 1'b1;
    end else if (page_load) begin
      fetch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fetch_channel_q <= queue_channel;
      fetch_buffer_q  <= queue_buffer;
    end
  end

  // ---------------------------------------------------------------- page start
  assign page_load        = fetch_valid_q & !page_valid_q;
  assign geometry_channel = fetch_channel_q;
  assign geometry_buffer  = fetch_buffer_q;

  assign start_valid   = page_load;
  assign start_channel = fetch_channel_q;
  assign start_buffer  = fetch_buffer_q;
  assign start_single  = geometry_last_column[5] & geometry_last_pair[1];

  always_ff @(posedge clk) begin
    if (page_load) begin
      page_channel_q     <= fetch_channel_q;
      page_buffer_q      <= fetch_buffer_q;
      page_last_pair_q   <= geometry_last_pair;
      page_last_column_q <= geometry_last_column;
    end
  end

  // ---------------------------------------------------------------- group loads
  // Rows r and r+4 share a bank, so six or eight rows take a second step.
  assign page_wide   = page_last_column_q[5];
  assign page_single = page_wide & page_last_pair_q[1];
  assign group_last  = group_q == page_last_column_q[5:3];
  assign step_last   = step_q | !page_last_pair_q[1];
  assign issue       = page_valid_q & (step_q | (half_state_q[load_half_q] == HALF_EMPTY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid_q <= 1'b0;
      group_q      <= '0;
      step_q       <= 1'b0;
      load_half_q  <= 1'b0;
    end else if (page_load) begin
      page_valid_q <= 1'b1;
      group_q      <= '0;
      step_q       <= 1'b0;
    end else if (issue) begin
      if (!step_last) begin
        step_q <= 1'b1;
      end else begin
        step_q      <= 1'b0;
        load_half_q <= !load_half_q;
        if (group_last) begin
          page_valid_q <= 1'b0;
        end else begin
          group_q <= group_q + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank addresses
  // row held by each bank
  for (genvar k = 0; k < 4; k++) begin : g_address
    logic [1:0] position;
    logic [2:0] row;
    logic       row_valid;
    logic [3:0] offset;

    assign position  = 2'(k) - group_q[1:0];
    assign row       = {step_q, position};
    assign row_valid = row <= {page_last_pair_q, 1'b1};
    assign offset    = page_wide ? {row[2] | page_buffer_q, row[1:0], group_q[2]} : {page_buffer_q, row};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_en[k] <= 1'b0;
      end else begin
        bank_read_en[k] <= issue & row_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        bank_read_addr[k] <= {page_channel_q, offset};
      end
    end
  end

  // ---------------------------------------------------------------- load tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        tag_valid_q[t] <= 1'b0;
      end
    end else begin
      tag_valid_q[0] <= issue;
      tag_valid_q[1] <= tag_valid_q[0];
      tag_valid_q[2] <= tag_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_half_q[0]  <= load_half_q;
      tag_step_q[0]  <= step_q;
      tag_group_q[0] <= group_q[1:0];
      tag_final_q[0] <= step_last;
    end
    for (int t = 1; t < 3; t++) begin
      if (tag_valid_q[t-1]) begin
        tag_half_q[t]  <= tag_half_q[t-1];
        tag_step_q[t]  <= tag_step_q[t-1];
        tag_group_q[t] <= tag_group_q[t-1];
        tag_final_q[t] <= tag_final_q[t-1];
      end
    end
  end

  // ---------------------------------------------------------------- read capture
  // The macro drives its data after the falling edge, so these flops take it
  // straight from the pins with no enable.
  for (genvar k = 0; k < 4; k++) begin : g_capture
    always_ff @(posedge clk) begin
      capture_q[k] <= bank_read_data[k];
    end
  end

  // ---------------------------------------------------------------- transpose load
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = capture_q[2'(i) + tag_group_q[2]];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar i = 0; i < 8; i++) begin : g_row
      always_ff @(posedge clk) begin
        if (tag_valid_q[2] && tag_half_q[2] == 1'(h) && tag_step_q[2] == 1'(i / 4)) begin
          transpose_q[h][i] <= rotated[i % 4];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state_q[h] <= HALF_EMPTY;
      end else if (issue && !step_q && load_half_q == 1'(h)) begin
        half_state_q[h] <= HALF_LOADING;
      end else if (tag_valid_q[2] && tag_final_q[2] && tag_half_q[2] == 1'(h)) begin
        half_state_q[h] <= HALF_FULL;
      end else if (send && pair_end && column_end && send_half_q == 1'(h)) begin
        half_state_q[h] <= HALF_EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (issue && !step_q && load_half_q == 1'(h)) begin
        half_channel_q[h] <= page_channel_q;
        half_pair_q[h]    <= page_last_pair_q;
        half_column_q[h]  <= group_last ? page_last_column_q[2:0] : 3'd7;
        half_first_q[h]   <= group_q == '0;
        half_last_q[h]    <= group_last;
        half_buffer_q[h]  <= page_buffer_q;
        half_single_q[h]  <= page_single;
      end
    end
  end

  // ---------------------------------------------------------------- column send
  assign pair_end   = pair_q == half_pair_q[send_half_q];
  assign column_end = column_q == half_column_q[send_half_q];

  assign send_valid   = half_state_q[send_half_q] == HALF_FULL;
  assign send_data    = {transpose_q[send_half_q][{pair_q, 1'b1}][4*column_q +: 4],
                         transpose_q[send_half_q][{pair_q, 1'b0}][4*column_q +: 4]};
  assign send_channel = half_channel_q[send_half_q];
  assign send_first   = half_first_q[send_half_q] & (column_q == '0) & (pair_q == '0);
  assign send_last    = half_last_q[send_half_q] & column_end & pair_end;
  assign send         = send_valid & send_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_half_q <= 1'b0;
      column_q    <= '0;
      pair_q      <= '0;
    end else if (send) begin
      if (!pair_end) begin
        pair_q <= pair_q + 1'b1;
      end else begin
        pair_q <= '0;
        if (!column_end) begin
          column_q <= column_q + 1'b1;
        end else begin
          column_q    <= '0;
          send_half_q <= !send_half_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------- buffer release
  assign finish_valid   = send & send_last;
  assign finish_channel = half_channel_q[send_half_q];
  assign finish_buffer  = half_buffer_q[send_half_q];
  assign finish_single  = half_single_q[send_half_q];

  // ---------------------------------------------------------------- activity
  assign busy = fetch_valid_q | page_valid_q
              | tag_valid_q[0] | tag_valid_q[1] | tag_valid_q[2]
              | (half_state_q[0] != HALF_EMPTY) | (half_state_q[1] != HALF_EMPTY);

endmodule
