.. ============================================================================
.. route_01.rst : detailed routing of the full design
.. ============================================================================

==============================================
route_01: detailed routing of the full design
==============================================

``make route`` ran the flow's detailed router on the global routing of run
grt_01 (run 9), commit 90a5452, at 8 threads, with met1 to met5 open to
the router and the signal guides on met1 to met4. It took 48 minutes and
6.1 GB, and ended its last round (64) with 20 violations. Antenna repair after
detailed routing is off, because the flow's repair refuses the overflow
that global routing left at the north macros' pins.

1. Results
==========

The router's violation count fell as this table gives (rounds as the log
numbers them).

=========  ===========
Round      Violations
=========  ===========
0          46,118
1          14,290
3          1,431
4          303
10         171
20         101
43         36
64         20
=========  ===========

All 20 violations lie on macro pins. Twelve sit at the pin of
``read_beat[1]`` on the north lane-0 context macro and at a pin of the
bank-1 macro, on the macros' top edges, where the met4 and met5 grid rails
along the core edge cross the way out of the pin::

    Short met4 1001.2700 1938.6000 inst:g_lane\[0\].u_lane/u_ctx_lo/u_ram net:g_lane\[0\].u_lane/read_beat\[1\]
    Short met4 1001.2700 1932.8600 net:g_lane\[0\].u_lane/read_beat\[1\] net:VDD

The other eight are met4 shorts and spacing faults against the obstruction
and the vertical pin edges of the lane context macros (x = 124.5 to
126.0 um, 664.2 um and 1061.5 um). The checker after the last round found
123 nets with antenna violations (139 pins).

2. Cause
========

Every north macro has its read-port pins ``addr1[1]`` to ``addr1[3]`` and
``csb1`` on its top edge, 1 um below the core edge and under the grid's
rails there, so they face the die edge and not the lane logic, which the
specification requires. The floorplan has to turn or move these macros, so
that the read ports face the core, which means a new floorplan and
placement.

3. Not checked
==============

No ECO ran on the routed database, and the antenna violations were not
repaired after detailed routing.
