.. ============================================================================
.. grt_01.rst : global routing of the clock tree database
.. ============================================================================

==================================================
grt_01: global routing of the clock tree database
==================================================

``make grt`` ran on the clock tree database of run cts_01 (run 5), first
with the flow's own stage and then with the project's stage script
``flow/scripts/global_route.tcl``. Signals were limited to met1 to met4
and the trunks to met4 and met5, with capacity adjustments of 0.45, 0.35,
0.2, 0.15 and 0.15 on met1 to met5.

1. Cause and fix
================

The first run ended with overflow in 18 routing cells::

    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Vertical congestion
        srcs: net:g_lane\[0\].u_lane/read_beat\[1\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (931.5000, 1932.0000) - (938.4000, 1938.9000) on Layer -

Every one had a capacity of 0. Twelve lay at the top edge of the north
macros, where the read-port pins ``addr1[1]`` to ``addr1[3]`` and ``csb1``
of each macro lie 1 um below the core edge, facing the die edge and not the
lane logic. The routing cell that holds such a pin lies inside the macro.
The other six lay just above the south lane macros, whose top edge enters
the routing cell above by 0.76 um and takes all of its vertical capacity,
so the flops placed there could not be reached.

Allowing congestion in the flow's stage got through the first routing,
but its incremental steps refuse any overflow (GRT-0232 after repair, and
GRT-0116 even with the repair skipped). Placement blockages over the part
of each routing cell beside a macro's inner edge moved the flops out of the
cells over the south macros. They must go again before the placement check
because fixed taps stand under them (DPL-0004 on 119 taps). A routing grid
origin of 6.6 um puts a cell edge 0.76 um below the north macros' top edge.
The 14 cells that were left all hold the north read-port pins, which the
detailed router reaches from the strip between core and die edge. The stage
script allows the overflow in every step, repairs design and timing with
incremental routing, and repairs antennas.

2. Results
==========

The table gives the runs, with the overflow of the first routing.

=====  ===========================================  =========  ===========  ========================
Run    Setting                                      Overflow   3D overflow  End
                                                    cells      (edges)
=====  ===========================================  =========  ===========  ========================
1      flow stage                                   18         3,412        GRT-0116
2      flow stage, congestion allowed               18         3,412        GRT-0232 after repair
3      grid origin 6.6 um, blockages                n/a        n/a          DPL-0004, taps
4      blockages removed after routing              14         3,365        GRT-0116
5      congestion allowed, no incremental repair    14         3,365        GRT-0116, incremental
6      stage script, repair at global routing       14         3,365        GRT-0029 in repair_design
7      stage script, antennas without allowance     14         3,365        GRT-0232 in antennas
8      antennas with congestion allowed             14         3,365        DPL-0011, 16 diodes
9      diodes legalized again with padding          14         3,365        5_1_grt.odb written
=====  ===========================================  =========  ===========  ========================

The 3D overflow of run 4 lay on met1 (1,505), met3 (1,000), met5 (617),
met4 (223) and met2 (20), at most 8 tracks on any edge, against usages of
28% on met1 and 5.5% on met5.

In run 6 repair_design, working on global-route parasitics, stopped on a
buffer that it had just inserted (GRT-0029, no pin shape of
``u_deint/u_bank_2/wire14180/X`` below met4), so the stage does no timing
repair. Run 9 is the one that went on to detailed routing. Its global-route
parasitics gave a worst setup slack of -1.12 ns (TNS -101.41 ns) and a
worst hold slack of -0.03 ns, against -0.19 ns and 0.00 ns estimated from
the placement after the tree. Antenna repair, with a 30% margin on the
ratios, found 1,524 nets and inserted 8,608 diodes in five rounds (5,118,
1,806, 1,013, 442 and 229), and left 46 nets that it could not repair.

3. Not checked
==============

The floorplan that faces the north macros' read-port pins to the die edge
has not been changed, because that needs a new floorplan and placement. The setup
paths behind the -1.12 ns were not read at this stage, and no timing repair
ran after global routing.
