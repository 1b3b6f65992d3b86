// ============================================================================
// nsd_chan_cfg.sv : channel configuration table and channel enables
// ============================================================================

module nsd_chan_cfg
  import nsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // configuration writes
  input  logic        cfg_write,
  input  logic [4:0]  cfg_write_channel,
  input  logic [2:0]  cfg_write_index,
  input  logic [31:0] cfg_write_data,
  input  logic [3:0]  cfg_write_strobe,

  // channel enables
  input  logic        enable_write,
  input  logic [31:0] enable_write_data,
  input  logic [3:0]  enable_write_strobe,
  output logic [31:0] chan_enable,
  output logic [31:0] chan_enable_rise,
  output logic [31:0] chan_enable_change,

  // lane read ports
  input  logic [4:0]  lane_cfg_channel [LANES],
  output lane_cfg_t   lane_cfg [LANES],

  // CRC read port
  input  logic [4:0]  crc_cfg_channel,
  output crc_cfg_t    crc_cfg,

  // register read port
  input  logic [4:0]  reg_read_channel,
  input  logic [2:0]  reg_read_index,
  output logic [31:0] reg_read_data
);

  // ---------------------------------------------------------------- register words
  localparam int REGISTERS      = 5;
  localparam int LOCAL_W        = $clog2(LANE_CHANNELS);
  localparam int CFG_SYNC_INDEX = 0;
  localparam int SEC_CODE_INDEX = 1;
  localparam int PREAMBLE_INDEX = 2;
  localparam int PAGE_INDEX     = 3;
  localparam int CRC_INDEX      = 4;

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      CFG_SYNC_INDEX : field_mask = 32'h0FFF_FFFF;
      SEC_CODE_INDEX : field_mask = 32'h01FF_FFFF;
      PREAMBLE_INDEX : field_mask = 32'h1FFF_FFFF;
      PAGE_INDEX     : field_mask = 32'h0000_07FF;
      default        : field_mask = 32'h00FF_FFFF;
    endcase
  endfunction

  // ---------------------------------------------------------------- declarations
  logic        gate_enable_q;
  logic        cfg_pending_q;
  logic        enable_pending_q;
  logic        gated_clk;

  logic [31:0] table_q [CHANNELS][REGISTERS];
  logic [31:0] chan_enable_q;
  logic [31:0] enable_candidate;

  // ---------------------------------------------------------------- write staging
  // The table is written one cycle after the write pulse, once the gate has
  // opened from its flop. The write fields are read in that later cycle, which
  // relies on the register block holding them until its next request. The
  // gate stays open through reset, so that the table sees clock edges while
  // rst_n is low even where simulation gives it no reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q    <= 1'b1;
      cfg_pending_q    <= 1'b0;
      enable_pending_q <= 1'b0;
    end else begin
      gate_enable_q    <= cfg_write | enable_write;
      cfg_pending_q    <= cfg_write;
      enable_pending_q <= enable_write;
    end
  end

  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- configuration table
  logic [31:0] masked_write_data [REGISTERS];

  for (genvar k = 0; k < REGISTERS; k++) begin : g_mask
    assign masked_write_data[k] = cfg_write_data & field_mask(k);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < REGISTERS; k++) begin
          table_q[c][k] <= '0;
        end
      end
    end else if (cfg_pending_q) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < REGISTERS; k++) begin
          for (int b = 0; b < 4; b++) begin
            if (cfg_write_channel == 5'(c) && cfg_write_index == 3'(k) && cfg_write_strobe[b]) begin
              table_q[c][k][8*b +: 8] <= masked_write_data[k][8*b +: 8];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- channel enables
  for (genvar b = 0; b < 4; b++) begin : g_enable_byte
    assign enable_candidate[8*b +: 8] = enable_write_strobe[b] ? enable_write_data[8*b +: 8] : chan_enable_q[8*b +: 8];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable_q <= '0;
    end else if (enable_pending_q) begin
      chan_enable_q <= enable_candidate;
    end
  end

  // pulses fall in the cycle before the new enables show
  assign chan_enable        = chan_enable_q;
  assign chan_enable_rise   = enable_pending_q ? enable_candidate & ~chan_enable_q : '0;
  assign chan_enable_change = enable_pending_q ? enable_candidate ^ chan_enable_q : '0;

  // ---------------------------------------------------------------- lane read ports
  // A lane asks only for its own channels, so each port selects among the
  // LANE_CHANNELS channels c with c mod LANES equal to the lane number.
  function automatic lane_cfg_t lane_fields(input logic [27:0] sync_word,
                                            input logic [24:0] code_word,
                                            input logic [28:0] preamble_word,
                                            input logic [10:0] page_word);
    lane_fields.pilot            = sync_word[0];
    lane_fields.dumps_per_symbol = sync_word[5:1];
    lane_fields.soft_shift       = sync_word[11:6];
    lane_fields.sec_length       = sync_word[16:12];
    lane_fields.sec_threshold    = sync_word[21:17];
    lane_fields.hist_threshold   = sync_word[27:22];
    lane_fields.sec_code         = code_word[24:0];
    lane_fields.pre_pattern      = preamble_word[15:0];
    lane_fields.pre_length       = preamble_word[20:16];
    lane_fields.pre_threshold    = preamble_word[28:21];
    lane_fields.rows             = page_word[3:0];
    lane_fields.cols             = page_word[10:4];
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lane_port
    lane_cfg_t [LANE_CHANNELS-1:0] lane_view;
    logic [LOCAL_W-1:0]            local_index;

    for (genvar l = 0; l < LANE_CHANNELS; l++) begin : g_local
      if (l * LANES + n < CHANNELS) begin : g_present
        localparam int CHANNEL = l * LANES + n;

        assign lane_view[l] = lane_fields(table_q[CHANNEL][CFG_SYNC_INDEX][27:0],
                                          table_q[CHANNEL][SEC_CODE_INDEX][24:0],
                                          table_q[CHANNEL][PREAMBLE_INDEX][28:0],
                                          table_q[CHANNEL][PAGE_INDEX][10:0]);
      end else begin : g_absent
        assign lane_view[l] = '0;
      end
    end

    assign local_index = LOCAL_W'(lane_cfg_channel[n] / 5'(LANES));
    assign lane_cfg[n] = lane_view[local_index];
  end

  // ---------------------------------------------------------------- CRC read port
  logic [23:0] crc_word;

  assign crc_word               = table_q[crc_cfg_channel][CRC_INDEX][23:0];
  assign crc_cfg.two_pages      = crc_word[0];
  assign crc_cfg.first_bits     = crc_word[7:1];
  assign crc_cfg.second_bits    = crc_word[14:8];
  assign crc_cfg.mark_pos       = crc_word[21:15];
  assign crc_cfg.mark_value     = crc_word[22];
  assign crc_cfg.mark_check     = crc_word[23];

  // ---------------------------------------------------------------- register read port
  assign reg_read_data = (reg_read_index < 3'(REGISTERS)) ? table_q[reg_read_channel][reg_read_index] : '0;

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (cfg_pending_q | enable_pending_q) begin
      fields_held : assert (!(cfg_write | enable_write));
    end
  end

endmodule
