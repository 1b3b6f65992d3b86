// ============================================================================
// nsd_lane.sv : engine lane, context loop and symbol forming
// ============================================================================

module nsd_lane
  import nsd_pkg::*;
  import nsd_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // queue
  input  logic                    push,
  input  logic                    head_valid,
  input  dump_t                   head_data,
  output logic                    pop,

  // enables
  input  logic                    enable_write,
  input  logic [CHANNELS-1:0]     chan_enable,
  input  logic [CHANNELS-1:0]     chan_enable_rise,

  // configuration
  output logic [CHAN_BITS-1:0]    cfg_channel,
  input  lane_cfg_t               cfg,

  // verdicts
  output logic [CHAN_BITS-1:0]    verdict_channel,
  input  logic                    verdict_confirm,
  input  logic                    verdict_reject,
  output logic                    verdict_take,

  // flush
  output logic                    flush_valid,
  output logic [CHAN_BITS-1:0]    flush_channel,

  // deinterleaver
  output logic                    byte_valid,
  output byte_req_t               byte_req,
  input  logic                    byte_ready,

  // status
  output logic [CHANNELS-1:0]     sync_lock,
  output logic [2*CHANNELS-1:0]   frame_state
);

  localparam int WRITE_STEP = 5;

  // ================================================================ slot control

  logic [LOCAL_W-1:0]   head_local;
  logic                 head_enabled;
  logic                 lane_busy;
  logic                 slot_start;
  logic [STEPS:1]       step;

  assign head_local   = LOCAL_W'(head_data.channel / CHAN_BITS'(LANES));
  assign head_enabled = chan_enable[head_data.channel];
  assign lane_busy    = |step[SLOT_CYCLES-1:1];
  assign slot_start   = head_valid && head_enabled && !lane_busy;

  // A dump of a disabled channel is dropped at once, even while busy.
  assign pop = head_valid && (!head_enabled || !lane_busy);

  assign cfg_channel     = head_data.channel;
  assign verdict_channel = head_data.channel;
  assign verdict_take    = slot_start;

  // ================================================================ root clock gate

  // All lane registers but this enable flop run on the gated clock. A slot
  // can start at the edge after a push into an empty queue, and an enable
  // rise clears the flags one cycle after its register write, so the enable
  // flop also takes the push and the enable write.
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      gate_enable <= 1'b0;
    else
      gate_enable <= push || head_valid || enable_write || (|step[STEPS-1:1]) || byte_valid;

  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      step <= '0;
    else
      step <= {step[STEPS-1:1], slot_start};

  // ================================================================ valid flags

  logic [LANE_CHANNELS-1:0] enable_rise_local;
  logic [LANE_CHANNELS-1:0] context_valid;
  logic                     head_clean;

  for (genvar l = 0; l < LANE_CHANNELS; l++) begin : g_valid
    localparam int CHANNEL = l * LANES + LANE;

    if (CHANNEL < CHANNELS) begin : g_used
      assign enable_rise_local[l] = chan_enable_rise[CHANNEL];
    end else begin : g_unused
      assign enable_rise_local[l] = 1'b0;
    end

    always_ff @(posedge gated_clk or negedge rst_n)
      if (!rst_n)
        context_valid[l] <= 1'b0;
      else if (slot_start && head_local == LOCAL_W'(l))
        context_valid[l] <= 1'b1;
      else if (enable_rise_local[l])
        context_valid[l] <= 1'b0;
  end

  assign head_clean = !context_valid[head_local] || head_data.start || enable_rise_local[head_local];

  // ================================================================ slot registers

  dump_t                slot_dump;
  lane_cfg_t            slot_cfg;
  logic [LOCAL_W-1:0]   slot_local;
  logic                 slot_clean;
  logic                 slot_confirm;
  logic                 slot_reject;

  always_ff @(posedge gated_clk)
    if (slot_start) begin
      slot_dump    <= head_data;
      slot_cfg     <= cfg;
      slot_local   <= head_local;
      slot_clean   <= head_clean;
      slot_confirm <= verdict_confirm;
      slot_reject  <= verdict_reject;
    end

  // ================================================================ context read

  logic                     read_enable;
  logic [2:0]               read_beat;
  logic [CTX_ADDR_W-1:0]    read_address;
  logic [31:0]              read_low;
  logic [31:0]              read_high;
  logic [WORD_W-1:0]        read_word;
  logic [WORD_W-1:0]        context_word;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_beat   <= '0;
    end else if (slot_start) begin
      read_enable <= 1'b1;
      read_beat   <= '0;
    end else if (step[BEATS]) begin
      read_enable <= 1'b0;
    end else if (read_enable) begin
      read_beat   <= read_beat + 1'b1;
    end

  assign read_address = context_row(slot_local, read_beat);

  // Read data follows the falling edge, so it goes straight into a flop.
  always_ff @(posedge gated_clk)
    read_word <= {read_high, read_low};

  assign context_word = slot_clean ? '0 : read_word;

  // ================================================================ beat 0: counters

  // Limits for the counter updates, taken from the configuration one edge
  // ahead so that beat 0 meets only short compares.
  logic [4:0]               chip_limit;
  logic [4:0]               fill_limit;
  logic [4:0]               bin_limit;

  always_ff @(posedge gated_clk)
    if (step[1]) begin
      chip_limit <= (slot_cfg.sec_length == '0) ? '0 : slot_cfg.sec_length - 1'b1;
      fill_limit <= slot_cfg.sec_length;
      bin_limit  <= (slot_cfg.dumps_per_symbol == '0) ? '0 : slot_cfg.dumps_per_symbol - 1'b1;
    end

  counter_fields_t          counter_read;
  counter_fields_t          counter_update;
  logic                     pilot_negative;
  logic                     data_negative;
  logic                     transition;

  counter_fields_t          counter_next;
  logic [4:0]               chip_count_read;
  logic [4:0]               hist_idx_read;
  logic                     prev_valid_read;
  logic                     fill_reached;
  logic [HIST_BINS-1:0]     bump;

  assign counter_read   = counter_fields_t'(context_word[COUNTER_W-1:0]);
  assign pilot_negative = slot_dump.pilot_i[SAMPLE_W-1];
  assign data_negative  = slot_dump.data_i[SAMPLE_W-1];
  assign transition     = !slot_cfg.pilot && counter_read.prev_valid && (data_negative != counter_read.prev_sign);

  always_comb begin
    counter_update = counter_read;

    if (slot_cfg.pilot) begin
      for (int i = 0; i < SEC_CHIPS; i++)
        if (counter_read.chip_count == 5'(i))
          counter_update.sign_buf[i] = pilot_negative;

      if (counter_read.chip_count >= chip_limit)
        counter_update.chip_count = '0;
      else
        counter_update.chip_count = counter_read.chip_count + 1'b1;

      if (counter_read.sign_fill >= fill_limit)
        counter_update.sign_fill = fill_limit;
      else
        counter_update.sign_fill = counter_read.sign_fill + 1'b1;
    end else begin
      if (counter_read.hist_idx >= bin_limit)
        counter_update.hist_idx = '0;
      else
        counter_update.hist_idx = counter_read.hist_idx + 1'b1;

      counter_update.prev_sign  = data_negative;
      counter_update.prev_valid = 1'b1;
    end
  end

  // The fill counting this dump reaches L exactly when the fill read has
  // reached L - 1.
  always_ff @(posedge gated_clk)
    if (step[3]) begin
      counter_next    <= counter_update;
      chip_count_read <= counter_read.chip_count;
      hist_idx_read   <= counter_read.hist_idx;
      prev_valid_read <= counter_read.prev_valid;
      fill_reached    <= counter_read.sign_fill >= chip_limit;
      bump            <= transition ? HIST_BINS'(1) << counter_read.hist_idx : '0;
    end

  // ================================================================ late slot copies

  // The next slot can reload the slot registers at edge 11, so the late
  // write-back and request stages take the channel from here.
  logic [LOCAL_W-1:0]    late_local;
  logic [CHAN_BITS-1:0]  late_channel;

  always_ff @(posedge gated_clk)
    if (step[4]) begin
      late_local   <= slot_local;
      late_channel <= slot_dump.channel;
    end

  // ================================================================ secondary code and histogram

  logic [2*SEC_CHIPS-1:0] doubled_code;
  logic                   code_found;
  logic [4:0]             code_offset;
  candidate_t             edge_best;
  bin_fields_t            bins_low_next;
  bin_fields_t            bins_high_next;
  sync_fields_t           sync_read;

  assign sync_read = sync_fields_t'(context_word[SYNC_W-1:0]);

  nsd_lane_seccorr u_seccorr (
    .clk           (gated_clk),
    .step          (step),
    .sec_length    (slot_cfg.sec_length),
    .sec_code      (slot_cfg.sec_code),
    .sec_threshold (slot_cfg.sec_threshold),
    .sign_buf      (counter_next.sign_buf),
    .doubled_code  (doubled_code),
    .code_found    (code_found),
    .code_offset   (code_offset)
  );

  nsd_lane_hist u_hist (
    .clk              (gated_clk),
    .step             (step),
    .dumps_per_symbol (slot_cfg.dumps_per_symbol),
    .bump             (bump),
    .bins_read        (bin_fields_t'(context_word[BINS_W-1:0])),
    .sync_lock_read   (sync_read.sync_lock),
    .low_next         (bins_low_next),
    .high_next        (bins_high_next),
    .best             (edge_best)
  );

  // ================================================================ symbol forming

  sync_fields_t                 sync_next;
  logic signed [SOFT_W-1:0]     soft_symbol;
  logic                         symbol_done;

  nsd_lane_symbol u_symbol (
    .clk              (gated_clk),
    .step             (step),
    .data_i           (slot_dump.data_i),
    .data_q           (slot_dump.data_q),
    .pilot_i          (slot_dump.pilot_i),
    .pilot_q          (slot_dump.pilot_q),
    .pilot            (slot_cfg.pilot),
    .dumps_per_symbol (slot_cfg.dumps_per_symbol),
    .soft_shift       (slot_cfg.soft_shift),
    .sec_length       (slot_cfg.sec_length),
    .hist_threshold   (slot_cfg.hist_threshold),
    .chip_count       (chip_count_read),
    .hist_idx         (hist_idx_read),
    .fill_reached     (fill_reached),
    .prev_valid       (prev_valid_read),
    .sync_read        (sync_read),
    .doubled_code     (doubled_code),
    .code_found       (code_found),
    .code_offset      (code_offset),
    .edge_best        (edge_best),
    .sync_next        (sync_next),
    .soft_symbol      (soft_symbol),
    .symbol_done      (symbol_done)
  );

  // ================================================================ preamble and frame

  window_fields_t   window_next;
  logic             match_positive;
  logic             match_negative;
  logic             corr_negative;
  frame_fields_t    frame_next;

  nsd_lane_preamble u_preamble (
    .clk            (gated_clk),
    .step           (step),
    .pre_pattern    (slot_cfg.pre_pattern),
    .pre_length     (slot_cfg.pre_length),
    .pre_threshold  (slot_cfg.pre_threshold),
    .window_read    (window_fields_t'(context_word)),
    .soft_symbol    (soft_symbol),
    .symbol_done    (symbol_done),
    .window_next    (window_next),
    .match_positive (match_positive),
    .match_negative (match_negative),
    .corr_negative  (corr_negative)
  );

  nsd_lane_frame u_frame (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .step           (step),
    .channel        (late_channel),
    .start          (slot_dump.start),
    .confirm        (slot_confirm),
    .reject         (slot_reject),
    .pilot          (slot_cfg.pilot),
    .pre_length     (slot_cfg.pre_length),
    .rows           (slot_cfg.rows),
    .cols           (slot_cfg.cols),
    .frame_read     (frame_fields_t'(context_word[FRAME_W-1:0])),
    .soft_symbol    (soft_symbol),
    .symbol_done    (symbol_done),
    .match_positive (match_positive),
    .match_negative (match_negative),
    .corr_negative  (corr_negative),
    .frame_next     (frame_next),
    .flush_valid    (flush_valid),
    .flush_channel  (flush_channel),
    .byte_valid     (byte_valid),
    .byte_req       (byte_req),
    .byte_ready     (byte_ready)
  );

  // ================================================================ context write

  logic                     write_enable;
  logic [CTX_ADDR_W-1:0]    write_address;
  logic [WORD_W-1:0]        write_word;
  logic [2:0]               write_beat_next;
  logic [WORD_W-1:0]        write_word_next;

  always_comb begin
    write_beat_next = '0;
    for (int k = 0; k < BEATS; k++)
      if (step[WRITE_STEP + k])
        write_beat_next = 3'(k);

    write_word_next = '0;
    if (step[WRITE_STEP])
      write_word_next = WORD_W'(counter_next);
    if (step[WRITE_STEP + 1])
      write_word_next = WORD_W'(bins_low_next);
    if (step[WRITE_STEP + 2])
      write_word_next = WORD_W'(bins_high_next);
    if (step[WRITE_STEP + 3])
      write_word_next = WORD_W'(sync_next);
    if (step[WRITE_STEP + 4])
      write_word_next = window_next;
    if (step[WRITE_STEP + 5])
      write_word_next = WORD_W'(frame_next);
  end

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= |step[WRITE_STEP + BEATS - 1:WRITE_STEP];

  always_ff @(posedge gated_clk) begin
    write_address <= context_row(late_local, write_beat_next);
    write_word    <= write_word_next;
  end

  nsd_ctx_ram u_ctx_lo (
    .clk        (clk),
    .write_en   (write_enable),
    .write_addr (write_address),
    .write_data (write_word[31:0]),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_low)
  );

  nsd_ctx_ram u_ctx_hi (
    .clk        (clk),
    .write_en   (write_enable),
    .write_addr (write_address),
    .write_data (write_word[63:32]),
    .read_en    (read_enable),
    .read_addr  (read_address),
    .read_data  (read_high)
  );

  // ================================================================ status

  sync_fields_t             sync_written;
  frame_fields_t            frame_written;
  logic [LANE_CHANNELS-1:0] lock_status;
  logic [1:0]               frame_status [LANE_CHANNELS];

  assign sync_written  = sync_fields_t'(write_word[SYNC_W-1:0]);
  assign frame_written = frame_fields_t'(write_word[FRAME_W-1:0]);

  for (genvar l = 0; l < LANE_CHANNELS; l++) begin : g_status
    always_ff @(posedge gated_clk or negedge rst_n)
      if (!rst_n) begin
        lock_status[l]  <= 1'b0;
        frame_status[l] <= FRAME_SEARCH;
      end else if (enable_rise_local[l]) begin
        lock_status[l]  <= 1'b0;
        frame_status[l] <= FRAME_SEARCH;
      end else begin
        // beat 3 and beat 5 on their way to the macros
        if (step[WRITE_STEP + 4] && late_local == LOCAL_W'(l))
          lock_status[l] <= sync_written.sync_lock;
        if (step[WRITE_STEP + 6] && late_local == LOCAL_W'(l))
          frame_status[l] <= frame_written.frame_state;
      end
  end

  always_comb begin
    sync_lock   = '0;
    frame_state = '0;
    for (int l = 0; l < LANE_CHANNELS; l++)
      if (l * LANES + LANE < CHANNELS) begin
        sync_lock[l * LANES + LANE]              = lock_status[l];
        frame_state[2 * (l * LANES + LANE) +: 2] = frame_status[l];
      end
  end

  // ================================================================ checks

  // The slot history is the reset step register, so that no check looks
  // back across a core reset.
  logic [CTX_ADDR_W-1:0] bound_row [1:STEPS];

  always_ff @(posedge clk) begin
    bound_row[1] <= context_row(head_local, 3'd7);
    for (int k = 2; k <= STEPS; k++)
      bound_row[k] <= bound_row[k-1];
  end

  slot_writeback_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    !step[STEPS] || (write_enable && write_address == bound_row[STEPS])
  );

  context_write_window : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_enable == $past(|step[WRITE_STEP + BEATS - 1:WRITE_STEP])
  );

  slot_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !slot_start || !(|step[SLOT_CYCLES-1:1])
  );

endmodule
