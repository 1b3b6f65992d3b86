.. ============================================================================
.. trunk_01.rst : trunk routing trials on the release database
.. ============================================================================

======================================================
trunk_01: trunk routing trials on the release database
======================================================

The own layer check of release 1.0 finds 4,479 trunk wires below met4 more
than 2 um from a pin of their net (worst 517.57 um). These trials routed
the 755 trunk nets of the release build's fix-stage database (5_fix.odb of
signoff_12's build) again in scratch sessions, outside the flow, at 6 or 8
threads with the router's seed 1, to find which routing keeps them on met4
and met5. Each result was judged by the own layer check
(scripts/check_rules.sh --checks layers) and by the length of trunk wire on
met1 to met3, summed over the wires of the trunk nets.

1. Cause
========

Two causes were found. First, 26 trunk nets carried 8.4 mm of guides on
met1 to met3 longer than one routing cell. The incremental global routes
of the repair and fix stages take a trunk net that ends on a gate as a
signal (the global router keeps the clock layer range only for nets that
clock no register), so a trunk net that one of them reroutes loses its met4
and met5 guides. The longest lower-layer trunk wires follow those guides
(for example 424 um of met3 on clock_trunk_clk_h3_47_clock at y = 1,906 um,
along a met3 guide from x = 124 to 545 um). Second, the detailed router
uses met1 to met3 near the pins and at turns wherever its layer range
allows it, also with no other net routed.

2. Trials
=========

The trials are listed in this table. "Alone" means that every other net
had its guides removed, so that only the trunk nets were routed.

===  ===================================================  ======================  ===================  =========
No.  Trial                                                Router result           Over 2 um (worst)    Met1-met3
===  ===================================================  ======================  ===================  =========
--   Release 1.0, routed with the signals                 0 violations            4,479 (517.57 um)    39.1 mm
1    Trunks on met4 and met5, other wires kept            every net rerouted      --                   --
2    Trunks on met4 and met5, other nets fixed shapes     19,387 at iteration 4   --                   --
3    Trunks alone on met4 and met5                        8,346 at iteration 3    --                   --
4    Trunks alone, met1 to met5                           0 violations            4,118 (424.36 um)    34.8 mm
5    Trunks alone, met3 to met5                           0 violations            2,477 (424.36 um)    29.1 mm
6    Trunks alone, met1 to met5, guides made again        0 violations            4,010 (292.93 um)    28.0 mm
7    Trunks alone, met3 to met5, guides made again        0 violations            2,406 (292.93 um)    23.6 mm
===  ===================================================  ======================  ===================  =========

Trials 1 to 3 were stopped. Trial 1 showed that a new session of the detailed router routes every net
that has guides again (track assignment took 370,682 vertical wires), so
the trunks cannot be routed on their own layers inside the block's own
route. In trial 2 the 69,351 other nets were made special, their 1,319,702
wire shapes copied as special wires. In trials 2 and 3 the via stacks at
the trunk cells' pins must meet a free met4 track, and most violations were
shorts and spacing faults on met4 against the supply straps and the
reserved tracks' blockages. A trunk route with the other nets made special
ended with a segmentation fault as the router wrote its access points
(dbITerm::setAccessPoint). Removing the other nets' guides, without making
them special, avoided it.

"Guides made again" means that clock_guides.tcl, the global-route stage's
trunk guide script, was run on the database before the route. The
remaining wires over 2 um in trial 7 are met3 jogs of about 3 to 16 um at
turns and near clusters of pins (the worst, 292.93 um from a pin, is a
3.06 um met3 wire of clock_trunk_g_lane1_u_lane_u_gate_u_cell_h2_10_clock).

3. Signals around the trunks
============================

For trial 4 the signals were then routed in a new session with the trunk
wires copied in and the trunk nets' guides removed. The router kept the
trunk wires and routed the other nets from their guides: 44,145, 12,226,
9,011, 1,480, 729, 641 and 591 violations in its first seven iterations.
The run was stopped there, because 328 of the violations were min-area
faults of met3 patches on trunk nets. The copy had taken each patch's
offsets from dbWire::getShape, which returns an empty shape for a patch.
The flow's copy (flow/scripts/trunk_route.tcl) reads the offsets from the
wire's data after the patch's opcode. On trial 4's wires its copy had the
same opcodes and data as the source in all 755 nets, where the first copy
differed in 322.

4. What follows
===============

The fix stage now gives every trunk net its met4 and met5 guides again
after its incremental global route, routes the trunk nets alone on met3 to
met5 in a session of their own (flow/scripts/trunk_route_alone.tcl), copies
their wires in and routes the signals around them (runs fix_18 and fix_19).
None of the trials reached the layer rule: trial 7 leaves 2,406 wires over
2 um. The timing of the trials' trunks was not measured, since their leaf
and signal nets had no wires.
