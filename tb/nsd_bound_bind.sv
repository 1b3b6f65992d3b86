// ============================================================================
// nsd_bound_bind.sv : latency monitor bound into the design
// ============================================================================

bind guarana_nsd nsd_bound_monitor u_bound_monitor (
  .clk        (clk),
  .rst_n      (core_rst_n),
  .dump_valid (dump_valid),
  .dump_ready (dump_ready),
  .dump_data  (dump_data)
);
