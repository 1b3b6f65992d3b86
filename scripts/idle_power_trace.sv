// ============================================================================
// idle_power_trace.sv : workload run traced to SAIF up to a set time
// ============================================================================

`timescale 1ns / 1ps

module idle_power_trace;

  guarana_nsd_tb bench ();

  string saif_file;
  real   end_ns;

  // ---------------------------------------------------------------- trace

  // SAIF time runs from zero whenever the dump is opened, so every trace
  // starts at zero and a window is the difference of two traces.
  // Without +power_saif the bench runs untouched.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      if (!$value$plusargs("power_end_ns=%f", end_ns))
        $fatal(1, "power_end_ns missing");
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(end_ns);
      $display("POWER TRACE END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
