.. ============================================================================
.. route_02.rst : detailed routing of the new floorplan
.. ============================================================================

===============================================
route_02: detailed routing of the new floorplan
===============================================

``make route`` ran the flow's detailed routing (1 h 12 min) on the global routing of
grt_13, with 8 threads, the layer settings of ``route_detail.tcl`` and up to
three rounds of antenna repair after routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 3``). The first pass started from
48,003 violations and ended with 11. The three antenna rounds found 109, 16
and 6 nets and inserted 490, 109 and 52 diodes, and each rerouted the
block. The last pass ended with 28 violations and 3 antenna nets.

1. Results
==========

All 28 violations lie at the context macros' outer long edges (x = 126.01
and 1061.71 um), where four ``addr1`` met4 pins lie within 2.1 um of each
other. The router jogs out of them on met4 and meets the reserved-track
blockage 1.35 um from the edge::

   Short  obstruction  net:g_lane\[0\].u_lane/slot_dump\[68\]  (124.51, 1491.24) - (124.81, 1491.54) on met4
   NS Metal            net:g_lane\[1\].u_lane/u_ctx_hi/net12362  (126.01, 456.14) - (126.19, 456.33) on met4

The table compares the run with route_01 of the old floorplan.

==========================  ===============  ===============
Figure                      route_01         route_02
==========================  ===============  ===============
Overflow at the start       14, allowed      0
Router violations           20               28
Antenna nets after routing  123              3
Diodes                      8,608            7,976
==========================  ===============  ===============

The antenna repair after routing legalized its diodes without the padding,
which left 52 diodes beside padded cells (own padding check). The routed
layer check found 5,599 trunk wires below met4 and 2,802 met5 shapes on
signal and leaf clock nets, since the router's range reaches met5 for every
net.

2. Stopped
==========

The make call went on to the routed-database repair stage, which was
stopped before it began for lack of time, and the final stage read the
routed database.
