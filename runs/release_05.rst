.. ============================================================================
.. release_05.rst : release run of release 1.0
.. ============================================================================

=======================================
release_05: release run of release 1.0
=======================================

``signoff run signoff/guarana_nsd.toml --release -j 8 --out
build/signoff_release/guarana_nsd`` ran on a clean checkout of commit
95e24b5 from 19:18 to 19:52 UTC. 95e24b5 holds the flow of 1e0f448 and
the records of the recording run signoff_12, which ran just before it on
the same final database (``runs/signoff_12.rst``). The own checks of the
same ``make signoff`` ran beside it. The tool's verdict was::

   SIGNOFF PASS guarana_nsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

1. Design and build
===================

The build folder began empty at 14:47 UTC. ``make signoff`` started at
commit 2b9bf48 and built synthesis, floorplan, placement, the tree stage,
global route, route and the repair stage; it was stopped as the final
stage began, the checkout was moved to 1e0f448, which adds the fix stage
and records and no input of the earlier stages, and ``make signoff`` ran
again: its content keys left the earlier stages as they were, and it ran
the fix stage, the final stage, the recording run signoff_12 and the own
checks. The placed, routed and repaired databases were byte for byte those
of place_13, route_08 and eco_15 in the separate checkout (MD5 of
3_place.odb, 4_cts.odb, 5_route.odb and 5_eco.odb).

The fix stage's first pass made eight drivers stronger and put 31 hold
cells in, and the block routed without a violation; its three antenna
rounds left 2 nets. The second pass made three drivers stronger, put a
buf_4 at bank 1's dout1[22] and two hold cells in, and after six more
antenna rounds no net broke the rule. On the stage's extraction setup was
+0.03 ns at ss, hold +0.03 ns, and no slew or capacitance pin was over.

2. Results
==========

The groups that passed are lock, design, size, structure, bench,
crossings, equiv, grid, antenna, placement, coverage, parasitics,
electrical, slack, corners, macros, power, exceptions, clocks,
constrained, sdc, gatesim, ir, routing, lvs, mutants, rtl, drc, goals and
record. The record group compared the run's figures with runs/signoff.csv
of signoff_12 and passed (22 of 22). The figures are those of signoff_12,
given in this table.

=====================================  ==============================================
Figure                                 signoff_12 and release_05
=====================================  ==============================================
Setup WNS, func, ss / tt / ff          +0.042 / 0.946 / 1.280 ns
Setup WNS, shift, ss / tt / ff         5.622 / 8.656 / 9.938 ns
Hold WHS, func, ss / tt / ff           0.123 / 0.092 / 0.031 ns
Hold WHS, shift, ss / tt / ff          0.243 / 0.092 / 0.031 ns
Slew / capacitance pins over           0 / 0
Antenna nets                           0
Static IR drop, VDD / VSS              0.66% / 0.60% (limit 3%)
DRC, LVS, routing                      pass (3 of 3, 11 of 11, 6 of 6)
Gate-level simulation, RTL next state  24 of 24, 7 of 7
Synthesized cells                      63,346
Power, func, typical                   136.1 mW
=====================================  ==============================================

3. Own checks
=============

The own checks of the same ``make signoff`` gave the results in this
table, on the same final database and signoff_12's parasitics.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
floorplan    pass
utilization  pass    46.31% at the floorplan, 51.78% at the end
clock        open    clk skew / insertion 1.105 / 4.171 ns at ss, 0.611 / 2.272
                     at tt, 0.395 / 1.492 at ff, both modes
tracks       pass    no met4 wire or via on a reserved track
layers       open    4,479 trunk wires below met4 over 2 um from a pin (worst
                     517.57 um)
padding      pass
scan         pass    eight chains of 2,090 to 2,091 flops and 109, flushed
xprop        pass
power        open    idle 20.69% of full load (8.655 / 41.836 mW), gated flops
                     98.40%
bound        pass    13 cycles from acceptance, 14 from the port
views        pass    LEF pins, sides and the 636 open reserved tracks against
                     the database; 682 Liberty arcs per corner within 0.05 ps
                     of the flat analysis; netlists against 6_final.v
===========  ======  ===========================================================

The three open checks stand in signoff/pending with their causes. The
hand-off views that ``make handoff`` built for the views check, under
build/handoff, are given in this table with their sizes in bytes.

=====================================  ============
View                                   Size
=====================================  ============
gds/guarana_nsd.gds                    165,307,990
lef/guarana_nsd.lef                    177,747
lib/guarana_nsd_ss_100C_1v60.lib       147,616
lib/guarana_nsd_tt_025C_1v80.lib       147,618
lib/guarana_nsd_ff_n40C_1v95.lib       147,632
netlist/guarana_nsd.v                  18,190,011
netlist/guarana_nsd.pg.v               23,193,415
spef/ss_100C_1v60.spef                 117,329,195
spef/tt_025C_1v80.spef                 115,873,061
spef/ff_n40C_1v95.spef                 114,680,695
sdc/func.sdc                           6,101
sdc/shift.sdc                          5,049
=====================================  ============

Each own check then ran on its bad input, and each failed as planted: the
layout checks (layers, padding, trunks and the others of
``check-layout-bad``), the scan flush and four-state simulations on
broken netlists, the latency bound on mutated RTL, the idle-power check on
an activity file with the gated clocks' activity set to the free-running
clock's (CHECK idle_power FAIL, 95.53%), the views check on planted faults,
and the diode legalization test (good case passes, bad case fails on
FLW-0964). ``make signoff`` ended at 20:25 UTC with exit status 0, the three
open own checks judged against their rows in signoff/pending.
