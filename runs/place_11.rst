.. ============================================================================
.. place_11.rst : queue head registers, edge tracks and density 0.50
.. ============================================================================

=====================================================================
place_11: queue head registers, edge tracks and density 0.50
=====================================================================

This placement carries every change that needed a new one after
signoff_04: the dump queue's head registers (40751f4, reason in
signoff_04's setup misses by kind), SRAM x positions that keep the met4
track outside each edge pin clear of the pins, a target density of 0.50,
and antenna diodes legalized with the padding (a2c07ff). It was built in
the product build folder at 8 threads from synthesis on, and its global
route took three attempts (grt_19 to grt_21, the last on b4a2f5c).

1. Floorplan
============

Every SRAM moved left by 0.33 or 0.34 um against signoff_04, and every
used met4 edge pin now passes the floorplan check's edge rule (592 pins,
none failing, against 592 failing on signoff_04's placement). The
floorplan log gives these positions.

=========================  ============  ==========  ===================  ============
SRAMs                      x (um)        Clearance   Edge track gaps      Orientation
                                         (um)        west / east (um)
=========================  ============  ==========  ===================  ============
Context, lane 0 and 1      125.68        1.020       0.100 / 0.760        R270, MXR90
Context, lane 0 and 1      663.88        1.018       0.100 / 0.760        MYR90, R90
Banks 0 and 2              1,827.35      0.689       0.690 / 0.450        R270, MXR90
Banks 1 and 3              2,383.95      0.688       0.690 / 0.450        MYR90, R90
=========================  ============  ==========  ===================  ============

2. Placement and tree
=====================

The table compares the stages with those of route_05's placement
(density 0.62) and place_10 (density 0.50, RTL of signoff_04).

======================================  ===============  ===============  ===============
Figure                                  Density 0.62     place_10         place_11
======================================  ===============  ===============  ===============
HPWL after legalization (um)            3,010,298        3,083,198        3,073,440
Tree stage setup WNS / TNS (ns)         -0.54 / -1.86    -0.47 / -8.58    -0.42 / -1.18
First global route, overflow            0                0                0 (100 rounds)
First global route setup WNS (ns)       -3.74            -1.26            -1.02
First global route setup TNS (ns)       -481.5           -93.7            -58.04
First global route hold WHS (ns)        -0.75            -0.07            -0.11
End of stage setup WNS / TNS (ns)       -3.52 / -91.35   not reached      -0.40 / -1.36
Antenna diodes at global routing        7,586            not reached      9,941
======================================  ===============  ===============  ===============

The tree stage reports slack after its own repair with margins of 0.1 ns
(setup) and 0.05 ns (hold). Slack at the first global route and at the end
of the stage is from the global router's parasitics at ss_100C_1v60.

3. Global routing attempts
==========================

grt_19 ran without the detailed router's access points (a2c07ff). The
first route ended with one overflow after 30 rounds::

   met2            635557        243515           38.32%             0 /  1 /  1
   violation type: Vertical congestion  srcs: net:net2990
   comment: capacity:0 usage:1 overflow:1
   bbox = (938.4000, 517.5000) - (945.3000, 524.4000)

Net2990 joins ``g_lane[1].u_lane/read_beat[1]`` to ``addr1[1]`` of lane 1's
``u_ctx_lo`` SRAM, a met3 pin on the SRAM's north end at y = 522.77 um. That
end stands 5.27 um past the routing cell edge at 517.5 um, so the SRAM
covers most of the pin's routing cell. In a copy routed with congestion
allowed, the net ran west on met3 along that cell row and turned up on met2
through an edge without capacity. grt_20 loaded the access points again and
kept the same single overflow. grt_21 gave the first route 100 rounds, as
the route before the antenna repair already had, and ended without
overflow::

   Total          2077977        663452           31.93%             0 /  0 /  0

The timing repair of the stage resized cells and swapped pins only, to stay
clear of DRT-9419. Five antenna rounds found 1,549, 423, 189, 93 and 49 nets
and placed 9,941 diodes. The trunk router put 860 trunk nets on met4 and
met5, with 713 routing cells over the trunks' capacity, and no signal or
leaf net kept a met5 guide.

4. Weakness
===========

The floorplan rule lets an end that faces up stand up to 5.6 um past a
routing cell edge. The south context SRAMs' inner ends stand 5.27 um past
one, and their read-end pins reach the central band only along one
routing cell row with little capacity. This run passed with 100 rounds,
but the margin there is small. Lifting those two SRAMs by 3.40 um (five
met3 pitches) would put the ends 1.77 um past the edge. That needs a new
placement and was not run.
