.. ============================================================================
.. grt_13.rst : global routing with no overflow, repair and antennas
.. ============================================================================

===================================================================
grt_13: global routing with no overflow, repair and antennas
===================================================================

The global routing stage (``flow/scripts/global_route.tcl`` of dd49d60, with
no grid origin since bc3f373) ran on the clock tree database of place_08
with 8 threads. No step allows overflow.

1. Results
==========

Global routing converged in 16 extra iterations with no overflow on any
layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            575929        173199           30.07%             0 /  0 /  0
   met4            279220         54856           19.65%             0 /  0 /  0
   met5            241806         26666           11.03%             0 /  0 /  0
   Total          2319219        638410           27.53%             0 /  0 /  0

Repair then ran on global-route parasitics, each step inside an incremental
routing step, with the platform's dont-use list applied (the probe cells of
GRT-0029 are on it). The table gives the flow's own figures, with both
corners loaded and the SDC's derates.

================================  =========  =========  =========  ==========
Step                              WNS (ns)   TNS (ns)   WHS (ns)   Changes
================================  =========  =========  =========  ==========
After global routing              -1.60      -83.52     -0.08
repair_design                                                      145 sized,
                                                                   56 buffers
repair_timing, setup and hold     -0.30      -5.87      -0.06      383 sized,
                                                                   61 buffers
================================  =========  =========  =========  ==========

The worst setup endpoint left is the ``scan_out[1]`` port, whose path the
flow times with ``scan_en`` free. Hold repair stopped 0.063 ns short of its
0.05 ns margin at ``u_deint/u_write/accept_q[0][4]``.

Antenna repair (5 rounds, 30% margin) inserted 7,325 diodes, with jumpers
first, and left 17 nets for the router's own repair after detailed routing.
Against grt_09 of the old floorplan (14 overflow cells allowed, WNS
-1.12 ns, no repair), the stage now ends without overflow and with repair.
