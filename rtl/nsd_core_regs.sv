// ============================================================================
// nsd_core_regs.sv : core-domain register map and interrupt status
// ============================================================================

module nsd_core_regs
  import nsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register access from the handshake
  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] write_data,
  output logic        response_valid,
  output logic [31:0] read_data,
  output logic        response_error,

  // configuration table
  output logic        cfg_write,
  output logic [4:0]  cfg_write_channel,
  output logic [2:0]  cfg_write_index,
  output logic [31:0] cfg_write_data,
  output logic [3:0]  cfg_write_strobe,
  output logic        enable_write,
  output logic [31:0] enable_write_data,
  output logic [3:0]  enable_write_strobe,
  output logic [4:0]  reg_read_channel,
  output logic [2:0]  reg_read_index,
  input  logic [31:0] reg_read_data,
  input  logic [31:0] chan_enable,

  // status
  input  logic [31:0] sync_lock,
  input  logic [63:0] frame_state,
  input  logic [31:0] frame_lock,
  input  logic        overrun_valid,
  input  logic [4:0]  overrun_channel,
  input  logic        confirm_event,
  input  logic        reject_event,
  output logic        irq_level
);

  // ---------------------------------------------------------------- map
  localparam logic [9:0]  ID_WORD          = 10'h000;
  localparam logic [9:0]  CHAN_ENABLE_WORD = 10'h001;
  localparam logic [9:0]  IRQ_STATUS_WORD  = 10'h002;
  localparam logic [9:0]  IRQ_ENABLE_WORD  = 10'h003;
  localparam logic [9:0]  OVERRUN_WORD     = 10'h004;
  localparam logic [9:0]  FRAME_LOCK_WORD  = 10'h005;
  localparam logic [9:0]  SYNC_LOCK_WORD   = 10'h006;

  localparam logic [6:0]  CHANNEL_FIRST    = 7'd8;
  localparam logic [6:0]  CHANNEL_LAST     = 7'd39;
  localparam logic [2:0]  CRC_INDEX        = 3'd4;
  localparam logic [2:0]  STATUS_INDEX     = 3'd5;

  localparam logic [31:0] ID_VALUE         = {16'h4E53, 8'h01, 8'(LANES)};

  localparam int          IRQ_BITS         = 3;

  // ---------------------------------------------------------------- declarations
  logic [9:0]          word;
  logic [6:0]          channel_row;
  logic [4:0]          channel;
  logic [2:0]          index;
  logic                channel_hit;
  logic                config_hit;
  logic                status_hit;
  logic                channel_enabled;
  logic                write_request;
  logic [31:0]         byte_mask;
  logic [31:0]         status_word;
  logic [31:0]         global_word;

  logic [IRQ_BITS-1:0] irq_status_q;
  logic [IRQ_BITS-1:0] irq_enable_q;
  logic [31:0]         overrun_q;
  logic                irq_level_q;

  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [31:0]         overrun_event;
  logic [31:0]         overrun_clear;

  // ---------------------------------------------------------------- register gate
  // The response, overrun, interrupt status and enable registers load only at
  // the edge after a request or a status event. Both come from flops of
  // other units, set in the cycle before that edge, so the gate takes their
  // OR directly. The response and interrupt level flops stay on the free
  // clock, since each also falls in the cycle after its cause.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = request | overrun_valid | confirm_event | reject_event;

  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- decode
  assign word            = address[11:2];
  assign channel_row     = address[11:5];
  assign channel         = 5'(channel_row - CHANNEL_FIRST);
  assign index           = address[4:2];
  assign channel_hit     = (channel_row >= CHANNEL_FIRST) && (channel_row <= CHANNEL_LAST);
  assign config_hit      = channel_hit && (index <= CRC_INDEX);
  assign status_hit      = channel_hit && (index == STATUS_INDEX);
  assign channel_enabled = chan_enable[channel];
  assign write_request   = request & write;

  for (genvar b = 0; b < 4; b++) begin : g_byte_mask
    assign byte_mask[8*b +: 8] = {8{strobe[b]}};
  end

  // ---------------------------------------------------------------- configuration table
  assign cfg_write           = write_request & config_hit & ~channel_enabled;
  assign cfg_write_channel   = channel;
  assign cfg_write_index     = index;
  assign cfg_write_data      = write_data;
  assign cfg_write_strobe    = strobe;

  assign enable_write        = write_request & (word == CHAN_ENABLE_WORD);
  assign enable_write_data   = write_data;
  assign enable_write_strobe = strobe;

  assign reg_read_channel    = channel;
  assign reg_read_index      = index;

  // ---------------------------------------------------------------- response
  assign status_word = {26'd0,
                        overrun_q[channel],
                        frame_lock[channel],
                        frame_state[2*channel +: 2],
                        sync_lock[channel],
                        chan_enable[channel]};

  always_comb begin
    case (word)
      ID_WORD          : global_word = ID_VALUE;
      CHAN_ENABLE_WORD : global_word = chan_enable;
      IRQ_STATUS_WORD  : global_word = {29'd0, irq_status_q};
      IRQ_ENABLE_WORD  : global_word = {29'd0, irq_enable_q};
      OVERRUN_WORD     : global_word = overrun_q;
      FRAME_LOCK_WORD  : global_word = frame_lock;
      SYNC_LOCK_WORD   : global_word = sync_lock;
      default          : global_word = '0;
    endcase
  end

  // The response is registered in two parts, so that the 32-channel read
  // multiplexers and the final select each take a cycle of their own.
  logic        response_valid_q;
  logic        response_error_q;
  logic        config_hit_q;
  logic        status_hit_q;
  logic [31:0] config_word_q;
  logic [31:0] status_word_q;
  logic [31:0] global_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request) begin
      response_error_q <= write & config_hit & channel_enabled;
      config_hit_q     <= config_hit;
      status_hit_q     <= status_hit;
      config_word_q    <= reg_read_data;
      status_word_q    <= status_word;
      global_word_q    <= global_word;
    end
  end

  assign read_data      = config_hit_q ? config_word_q :
                          status_hit_q ? status_word_q :
                          global_word_q;
  assign response_error = response_error_q;
  assign response_valid = response_valid_q;

  // ---------------------------------------------------------------- interrupt status
  // A new event wins over a write-one-to-clear of the same bit.
  assign irq_event     = {reject_event, confirm_event, overrun_valid};
  assign irq_clear     = (write_request && word == IRQ_STATUS_WORD) ? write_data[IRQ_BITS-1:0] & byte_mask[IRQ_BITS-1:0] : '0;
  assign overrun_event = overrun_valid ? 32'd1 << overrun_channel : '0;
  assign overrun_clear = (write_request && word == OVERRUN_WORD) ? write_data & byte_mask : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if (|irq_event || |irq_clear) begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= '0;
    end else if (overrun_valid || |overrun_clear) begin
      overrun_q <= (overrun_q & ~overrun_clear) | overrun_event;
    end
  end

  // ---------------------------------------------------------------- interrupt enables
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_request && word == IRQ_ENABLE_WORD && strobe[0]) begin
      irq_enable_q <= write_data[IRQ_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------- interrupt level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level_q <= 1'b0;
    end else begin
      irq_level_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq_level = irq_level_q;

endmodule
