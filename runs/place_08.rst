.. ============================================================================
.. place_08.rst : placement and tree with macro ends off the routing cell edges
.. ============================================================================

==============================================================================
place_08: placement and tree with macro ends off the routing cell edges
==============================================================================

``make grt`` ran synthesis (unchanged), the floorplan of bc3f373, placement,
the clock tree stage and global routing in one call, with 8 threads. The
floorplan differs from place_07 only in the macros' heights: every end that
faces up stands 1.3 um past a routing cell edge (grt_11), and the bands grew
to 31.82 um (south) and 33.66 um (north). Global routing is recorded in
grt_13.

1. Results
==========

The table compares the two placements and their clock trees. Slack is the
flow's own after detailed placement (ideal clocks, slow corner). Skew and
insertion delay are the own clock check's, with placement parasitics, mode
func.

======================================  ===============  ===============
Figure                                  place_07         place_08
======================================  ===============  ===============
Commit                                  24fb39a          bc3f373
Setup WNS / TNS after placement (ns)    -0.084 / -0.244  -0.206 / -0.237
Global placement time                   37 min           36 min
Trunk / cluster / leaf buffers          380 / 216 /      368 / 214 /
                                        2,022            2,029
Gate clones / delay cells               313 / 335        344 / 308
clk skew, ss / tt / ff (ns)             0.390 / 0.224    0.360 / 0.209
                                        / 0.154          / 0.141
clk insertion, ss / tt / ff (ns)        3.252 / 1.839    3.221 / 1.820
                                        / 1.257          / 1.244
======================================  ===============  ===============

The CI floorplan check and its ten planted faults passed on the CI placement
of this floorplan (834770b).
