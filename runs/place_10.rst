.. ============================================================================
.. place_10.rst : placement at a target density of 0.50, judged at global route
.. ============================================================================

=======================================================================
place_10: placement at a target density of 0.50, judged at global route
=======================================================================

Route_05 lost its setup at ss to global-routing detours in the crowded
centre of the band, where the placer had packed the logic to its target
density of 0.62 while the core's utilization, as the placer counts it, is
31%. This run placed the same netlist with ``PLACE_DENSITY = 0.50`` and
nothing else changed (commit 424485e with that one setting, in a separate
checkout and build folder, 8 threads at low priority) and ran the tree and
global-route stages (grt_18).

1. Result
=========

The table compares the run with the stages of route_05 (grt_17).

===================================  ====================  ====================
Figure                               Density 0.62          Density 0.50
===================================  ====================  ====================
HPWL after legalization (um)         3,010,298             3,083,198
Tree stage setup WNS / TNS (ns)      -0.54 / -1.86         -0.47 / -8.58
First global route, overflow         0                     0
First global route, usage            32.23%                32.14%
First global route setup WNS (ns)    -3.74                 -1.26
First global route setup TNS (ns)    -481.5                -93.7
First global route hold WHS (ns)     -0.75                 -0.07
===================================  ====================  ====================

The spread placement costs 2.4% of wire length and cuts the global-route
setup misses to a fifth, which supports the detour as the cause of
route_05's setup result.

2. Failure
==========

The stage then stopped in ``repair_timing`` after the first route, inside
the parasitics update of the incremental global route::

   [ERROR DRT-9419] Inst g_lane\[1\].u_lane/rebuffer15686 not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: global_route.tcl, 47 DRT-9419

A buffer that the repair had just inserted was unknown to the pin-access
data of the router. The cause was not traced in this run. The setting is
not in the flow of the sign-off run signoff_04.
