{
  "top": "guarana_nsd",
  "files": [
    "rtl/nsd_pkg.sv",
    "rtl/nsd_lane_pkg.sv",
    "rtl/guarana_nsd.sv",
    "rtl/nsd_ahb_regs.sv",
    "rtl/nsd_cdc_handshake.sv",
    "rtl/nsd_chan_cfg.sv",
    "rtl/nsd_clock_gate.sv",
    "rtl/nsd_core_regs.sv",
    "rtl/nsd_crc24q.sv",
    "rtl/nsd_crc24q_account.sv",
    "rtl/nsd_ctx_ram.sv",
    "rtl/nsd_deint.sv",
    "rtl/nsd_deint_queue.sv",
    "rtl/nsd_deint_ram.sv",
    "rtl/nsd_deint_read.sv",
    "rtl/nsd_deint_skid.sv",
    "rtl/nsd_deint_write.sv",
    "rtl/nsd_dispatch.sv",
    "rtl/nsd_dump_queue.sv",
    "rtl/nsd_lane.sv",
    "rtl/nsd_lane_argmax.sv",
    "rtl/nsd_lane_frame.sv",
    "rtl/nsd_lane_hist.sv",
    "rtl/nsd_lane_preamble.sv",
    "rtl/nsd_lane_seccorr.sv",
    "rtl/nsd_lane_symbol.sv",
    "rtl/nsd_reset_sync.sv",
    "rtl/nsd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.219,
      "target_ns": 12.219
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guarana_nsd_tb",
    "files": [
      "tb/nsd_tb_pkg.sv",
      "tb/nsd_tb_ahb.sv",
      "tb/nsd_tb_dump.sv",
      "tb/nsd_tb_sym.sv",
      "tb/nsd_tb_dec.sv",
      "tb/guarana_nsd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +case=e1b_ref +seed=2",
      "+test=cases +case=pilotless +seed=3",
      "+test=cases +case=page_8x61 +seed=4",
      "+test=cases +case=widths +seed=5",
      "+test=cases +case=false_preamble +seed=6",
      "+test=cases +case=odd_first +seed=7",
      "+test=cases +case=crc_reject +seed=8",
      "+test=mixed +seed=9",
      "+test=resets +seed=10",
      "+test=flow +seed=11",
      "+test=ahb +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nsd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
