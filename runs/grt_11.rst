.. ============================================================================
.. grt_11.rst : global routing of the first new floorplan
.. ============================================================================

=================================================
grt_11: global routing of the first new floorplan
=================================================

``make grt`` ran the global routing stage (``flow/scripts/global_route.tcl``)
twice on the clock tree database of cts_02, built on the placement of
place_07 (commit 24fb39a and the routing stages of dd49d60). Global routing
no longer allows overflow, so both runs stopped at the first step, before
repair.

1. Cause and fix
================

Run grt_11 ended with GRT-0116 after 30 extra iterations. Its congestion
report lists 31 routing cells, each with capacity 0 and usage 1, in two
rows::

   Vertical congestion  capacity:0 usage:1 overflow:1  (331.2, 1904.4) - (338.1, 1911.3)
   Vertical congestion  capacity:0 usage:1 overflow:1  (1966.5, 717.6) - (1973.4, 724.5)

The first row lies under the north macros' outer ends (y = 1911.0 um), the
second under the south banks' inner ends (y = 724.2 um). Both are ends that
face up, and both lay exactly on a routing cell edge of the floorplan's
grid, so the pins along them fell into routing cells that the macros cover
whole. The ends that face down on a cell edge (south outer ends, north
banks' inner ends) left no overflow.

The report's boxes are multiples of 6.9 um from the origin, although the
stage passed a grid origin of (0, 6.6) um. Run grt_12 moved that origin to
(0, 5.1) um, which would have put every end 1.5 um or 5.4 um into its
routing cell. It gave the same overflow and the same wirelength
(6,118,713 um) to the last digit, so the option does not move the routing
cells in this version of the router. The floorplan of bc3f373 now places
every end that faces up 1.3 um past a routing cell edge from the origin, and
the origin settings are gone.

2. Results
==========

The table gives the final congestion report of both runs.

=====  ============  ================  ====================  ==============
Run    Grid origin   2D overflow       3D overflow (total)   Wirelength
=====  ============  ================  ====================  ==============
11     (0, 6.6) um   31 cells          11,187                6,118,713 um
12     (0, 5.1) um   31 cells          11,187                6,118,713 um
=====  ============  ================  ====================  ==============

Neither run reached repair, antenna repair or the outputs, so no timing
after global routing was measured on this placement.
