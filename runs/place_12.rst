.. ============================================================================
.. place_12.rst : placement with the review's edge-track rule
.. ============================================================================

=============================================================
place_12: placement with the review's edge-track rule
=============================================================

The flow of 23c766e placed the design again with the edge-track rule of
review findings F15 and F16: the met4 track outside an SRAM edge pin either
overlaps the pin (up to 0.12 um out) or stands at least 0.465 um clear, and
is never a reserved track. Everything else is as in place_11. The run was
made in a separate checkout and build folder at 8 threads, from synthesis
on, while the repair stage of place_11's route ran beside it at lower
priority.

1. Floorplan
============

The banks return to the x positions of signoff_04, and the context SRAMs
move 0.02 um east of place_11's. The floorplan check passes edges on all
592 used met4 edge pins and access at 1.030 um. The floorplan log gives
these positions.

=========================  ============  ==========  ===================
SRAMs                      x (um)        Clearance   Edge track gaps
                                         (um)        west / east (um)
=========================  ============  ==========  ===================
Context, lanes 0 and 1     125.70        1.040       0.120 / 0.740
Context, lanes 0 and 1     663.90        1.038       0.120 / 0.740
Banks 0 and 2              1,827.69      1.029       0.110 / 0.110
Banks 1 and 3              2,384.29      1.028       0.110 / 0.110
=========================  ============  ==========  ===================

A first attempt (38ce98e) also lifted the south context SRAMs by 3.40 um,
so that their inner ends would stand 1.77 um past a routing cell edge. The
power grid stage stopped on it (PDN-0233), because their outer supply bars
left the met5 bar straps that the row's outer ends share. The lift was
taken out again (23c766e).

2. Placement, tree and global routing
=====================================

The table compares the stages with those of place_11.

======================================  ===============  ===============
Figure                                  place_11         place_12
======================================  ===============  ===============
HPWL after legalization (um)            3,073,440        3,184,068
Tree stage setup WNS / TNS (ns)         -0.42 / -1.18    -0.42 / -1.51
Tree stage hold WHS (ns)                0.03             0.05
First global route, overflow            0                0
First global route, usage               31.93%           33.23%
First global route setup WNS (ns)       -1.02            -1.16
First global route setup TNS (ns)       -58.04           -47.11
First global route hold WHS (ns)        -0.11            -0.04
End of stage setup WNS / TNS (ns)       -0.40 / -1.36    -0.55 / -3.21
Antenna diodes at global routing        9,941            9,370
======================================  ===============  ===============

The SRAMs moved by less than 0.35 um, yet the placer's result has 3.6% more
wire length, so the two placements differ by more than the floorplan. The
first route needed no more than its 100 rounds, and the trunk router put
784 trunk nets on met4 and met5 with 731 routing cells over the trunks'
capacity.
