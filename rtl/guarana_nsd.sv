// ============================================================================
// guarana_nsd.sv : Guarana-NSD top level
// ============================================================================

module guarana_nsd
  import nsd_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // dump stream
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [71:0] dump_data,

  // soft symbols
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [7:0]  sym_data,
  output logic [4:0]  sym_channel,
  output logic        sym_first,
  output logic        sym_last,

  // decoded bits
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic        dec_bit,
  input  logic [4:0]  dec_channel,
  input  logic        dec_last,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // interrupt
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  nsd_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // channel enables
  logic [31:0]  chan_enable;
  logic [31:0]  chan_enable_rise;
  logic [31:0]  chan_enable_change;

  // dispatch to queues
  logic         push [LANES];
  dump_t        push_data;
  logic         full_next [LANES];

  // queues to lanes
  logic         head_valid [LANES];
  dump_t        head_data [LANES];
  logic         pop [LANES];

  // lane configuration
  logic [4:0]   lane_cfg_channel [LANES];
  lane_cfg_t    lane_cfg [LANES];

  // verdicts and flushes
  logic [4:0]   verdict_channel [LANES];
  logic         verdict_confirm [LANES];
  logic         verdict_reject [LANES];
  logic         verdict_take [LANES];
  logic         flush_valid [LANES];
  logic [4:0]   flush_channel [LANES];

  // lanes to deinterleaver
  logic         byte_valid [LANES];
  byte_req_t    byte_req [LANES];
  logic         byte_ready [LANES];

  // lane status
  logic [31:0]  lane_sync_lock [LANES];
  logic [63:0]  lane_frame_state [LANES];
  logic [31:0]  sync_lock;
  logic [63:0]  frame_state;

  // deinterleaver to CRC and registers
  logic         page_done_valid;
  logic [4:0]   page_done_channel;
  logic         overrun_valid;
  logic [4:0]   overrun_channel;

  // CRC
  logic [4:0]   crc_cfg_channel;
  crc_cfg_t     crc_cfg;
  logic [31:0]  frame_lock;
  logic         confirm_event;
  logic         reject_event;

  // register block
  logic         cfg_write;
  logic [4:0]   cfg_write_channel;
  logic [2:0]   cfg_write_index;
  logic [31:0]  cfg_write_data;
  logic [3:0]   cfg_write_strobe;
  logic         enable_write;
  logic [31:0]  enable_write_data;
  logic [3:0]   enable_write_strobe;
  logic [4:0]   reg_read_channel;
  logic [2:0]   reg_read_index;
  logic [31:0]  reg_read_data;
  logic         irq_level;

  // handshake, core side
  logic         request;
  logic [11:0]  request_address;
  logic         request_write;
  logic [3:0]   request_strobe;
  logic [31:0]  request_write_data;
  logic         response_valid;
  logic [31:0]  response_read_data;
  logic         response_error;

  // handshake, AHB side
  logic         core_ready;
  logic         host_start;
  logic [11:0]  host_address;
  logic         host_write;
  logic [3:0]   host_strobe;
  logic [31:0]  host_write_data;
  logic         host_idle;
  logic         host_done;
  logic [31:0]  host_read_data;
  logic         host_error;

  // ==========================================================================
  // Dump input
  // ==========================================================================

  nsd_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .dump_valid  (dump_valid),
    .dump_ready  (dump_ready),
    .dump_data   (dump_data),
    .push        (push),
    .push_data   (push_data),
    .full_next   (full_next)
  );

  // ==========================================================================
  // Queues and engine lanes
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

    nsd_dump_queue #(
      .LANE (n)
    ) u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .push       (push[n]),
      .push_data  (push_data),
      .count      (queue_count),
      .full_next  (full_next[n]),
      .head_valid (head_valid[n]),
      .head_data  (head_data[n]),
      .pop        (pop[n])
    );

    nsd_lane #(
      .LANE (n)
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .push             (push[n]),
      .head_valid       (head_valid[n]),
      .head_data        (head_data[n]),
      .pop              (pop[n]),
      .enable_write     (enable_write),
      .chan_enable      (chan_enable),
      .chan_enable_rise (chan_enable_rise),
      .cfg_channel      (lane_cfg_channel[n]),
      .cfg              (lane_cfg[n]),
      .verdict_channel  (verdict_channel[n]),
      .verdict_confirm  (verdict_confirm[n]),
      .verdict_reject   (verdict_reject[n]),
      .verdict_take     (verdict_take[n]),
      .flush_valid      (flush_valid[n]),
      .flush_channel    (flush_channel[n]),
      .byte_valid       (byte_valid[n]),
      .byte_req         (byte_req[n]),
      .byte_ready       (byte_ready[n]),
      .sync_lock        (lane_sync_lock[n]),
      .frame_state      (lane_frame_state[n])
    );
  end

  // lanes report only their own channels
  always_comb begin
    sync_lock   = '0;
    frame_state = '0;
    for (int n = 0; n < LANES; n++) begin
      sync_lock   = sync_lock | lane_sync_lock[n];
      frame_state = frame_state | lane_frame_state[n];
    end
  end

  // ==========================================================================
  // Deinterleaver
  // ==========================================================================

  nsd_deint u_deint (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .byte_valid        (byte_valid),
    .byte_req          (byte_req),
    .byte_ready        (byte_ready),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .sym_channel       (sym_channel),
    .sym_first         (sym_first),
    .sym_last          (sym_last),
    .sym_ready         (sym_ready),
    .page_done_valid   (page_done_valid),
    .page_done_channel (page_done_channel),
    .overrun_valid     (overrun_valid),
    .overrun_channel   (overrun_channel)
  );

  // ==========================================================================
  // CRC and frame lock
  // ==========================================================================

  nsd_crc24q u_crc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_bit           (dec_bit),
    .dec_channel       (dec_channel),
    .dec_last          (dec_last),
    .cfg_channel       (crc_cfg_channel),
    .cfg               (crc_cfg),
    .page_done_valid   (page_done_valid),
    .page_done_channel (page_done_channel),
    .flush_valid       (flush_valid),
    .flush_channel     (flush_channel),
    .flush_mask        (chan_enable_change),
    .verdict_channel   (verdict_channel),
    .verdict_confirm   (verdict_confirm),
    .verdict_reject    (verdict_reject),
    .verdict_take      (verdict_take),
    .frame_lock        (frame_lock),
    .confirm_event     (confirm_event),
    .reject_event      (reject_event)
  );

  // ==========================================================================
  // Configuration and registers
  // ==========================================================================

  nsd_chan_cfg u_cfg (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cfg_write           (cfg_write),
    .cfg_write_channel   (cfg_write_channel),
    .cfg_write_index     (cfg_write_index),
    .cfg_write_data      (cfg_write_data),
    .cfg_write_strobe    (cfg_write_strobe),
    .enable_write        (enable_write),
    .enable_write_data   (enable_write_data),
    .enable_write_strobe (enable_write_strobe),
    .chan_enable         (chan_enable),
    .chan_enable_rise    (chan_enable_rise),
    .chan_enable_change  (chan_enable_change),
    .lane_cfg_channel    (lane_cfg_channel),
    .lane_cfg            (lane_cfg),
    .crc_cfg_channel     (crc_cfg_channel),
    .crc_cfg             (crc_cfg),
    .reg_read_channel    (reg_read_channel),
    .reg_read_index      (reg_read_index),
    .reg_read_data       (reg_read_data)
  );

  nsd_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .request             (request),
    .address             (request_address),
    .write               (request_write),
    .strobe              (request_strobe),
    .write_data          (request_write_data),
    .response_valid      (response_valid),
    .read_data           (response_read_data),
    .response_error      (response_error),
    .cfg_write           (cfg_write),
    .cfg_write_channel   (cfg_write_channel),
    .cfg_write_index     (cfg_write_index),
    .cfg_write_data      (cfg_write_data),
    .cfg_write_strobe    (cfg_write_strobe),
    .enable_write        (enable_write),
    .enable_write_data   (enable_write_data),
    .enable_write_strobe (enable_write_strobe),
    .reg_read_channel    (reg_read_channel),
    .reg_read_index      (reg_read_index),
    .reg_read_data       (reg_read_data),
    .chan_enable         (chan_enable),
    .sync_lock           (sync_lock),
    .frame_state         (frame_state),
    .frame_lock          (frame_lock),
    .overrun_valid       (overrun_valid),
    .overrun_channel     (overrun_channel),
    .confirm_event       (confirm_event),
    .reject_event        (reject_event),
    .irq_level           (irq_level)
  );

  // ==========================================================================
  // Register handshake and AHB slave
  // ==========================================================================

  nsd_cdc_handshake u_handshake (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_ready      (core_ready),
    .host_start      (host_start),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_strobe     (host_strobe),
    .host_write_data (host_write_data),
    .host_idle       (host_idle),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .host_error      (host_error),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .address         (request_address),
    .write           (request_write),
    .strobe          (request_strobe),
    .write_data      (request_write_data),
    .response_valid  (response_valid),
    .read_data       (response_read_data),
    .response_error  (response_error)
  );

  nsd_ahb_regs u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq_level       (irq_level),
    .irq             (irq),
    .core_reset_n    (rst_n),
    .core_ready      (core_ready),
    .host_start      (host_start),
    .host_address    (host_address),
    .host_write      (host_write),
    .host_strobe     (host_strobe),
    .host_write_data (host_write_data),
    .host_idle       (host_idle),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .host_error      (host_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
