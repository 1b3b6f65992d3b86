.. ============================================================================
.. release_04.rst : release run on the design of eco_09
.. ============================================================================

===============================================
release_04: release run on the design of eco_09
===============================================

``signoff run signoff/guarana_nsd.toml --release`` (8 jobs) ran on a clean
checkout of commit ffa2618, which holds the flow of 257b94f and the record
of signoff_07, on the final database of eco_09. The recording run
signoff_07 had run alone on the same database just before it, so the
record group compared the release run's figures with runs/signoff.csv and
passed. The own checks ran beside the release run. The tool's verdict
was::

   SIGNOFF FAIL guarana_nsd (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

1. Design
=========

The design is place_12's placement, routed in route_07 and repaired on
the routed database in eco_09 (runs/eco_09.rst). The repair stage of
257b94f times with the kit's max and min extraction rules per corner, gives
a later clock to registers within 0.3 ns of missing setup that have time to
spare at their outputs, and mends hold with the smallest cell that covers
the miss. The attempts between release_03 and this run are eco_07 (stopped
by signal 11, runs/eco_07.rst) and eco_08 (worse than release_03 on its own
figures, runs/eco_08.rst).

2. Results
==========

The groups that passed are lock, design, size, structure, bench, equiv,
placement, antenna, coverage, grid, crossings, macros, parasitics,
corners, gatesim, power, mutants, ir, exceptions, clocks, constrained,
sdc, rtl, routing, lvs, drc, goals and record. The
figures of slack and electrical were the same as signoff_07's
(runs/signoff_07.rst), and the main ones are given in this table beside
release_03's.

=======================================  =====================  =====================
Figure                                   release_03             release_04
=======================================  =====================  =====================
Groups passed                            26                     28
Setup WNS func, ss (ns, endpoints)       -0.811 (11)            -0.409 (6)
Setup TNS func, ss (ns)                  -4.10                  -1.211
Output setup func, ss (ns)               -0.444 (4 ports)       -0.429 (4 ports)
Hold WHS, ss / tt / ff (ns)              0.226 / 0.062 / 0.014  0.204 / 0.058 / 0.012
Slew / capacitance pins, ss              2 / 1                  5 / 1
Slew / capacitance pins, tt / ff         0 / 0, 0 / 0           2 / 1, 1 / 0
Antenna nets                             1                      0
DRC, LVS, routing, clocks, IR            pass                   pass
=======================================  =====================  =====================

The placed cells are 59,294 logic cells, 3,568 clock tree cells, 202 port
buffers, 7,035 repair buffers and 10,132 diodes, 80,231 in all without
taps and fill, from 63,313 synthesized cells (``make cell-counts``).

The six setup misses are the top bits of lane 0's symbol accumulator. The
electrical misses at tt and ff, and the worst at ss, are one net: bank 1's
wmask0[3], whose repair buffer (a clkbuf_1) was legalized about 1,000 um
from the pin.

3. Own checks
=============

The own checks on the final database gave these results.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
floorplan    pass    every item
utilization  pass    46.32% at the floorplan
clock        fail    clk skew / insertion 1.002 / 4.191 ns at ss, 0.542 / 2.276
                     at tt, 0.363 / 1.502 at ff (signoff_07's parasitics)
tracks       pass    no wire or via on a reserved track, blockage on all 636
layers       fail    4,755 trunk wires below met4 over 2 um from a pin
                     (worst 498.5 um)
padding      pass    no padding site taken
scan         pass    flush of all eight chains (2,090 to 2,091 flops, and 109)
xprop        pass    four-state reset simulation
power        fail    idle 8.554 mW, full 42.649 mW, 20.06% against 15%;
                     gated flops 98.40%
bound        pass    13 cycles from acceptance, 14 from the port
views        pass    218 LEF pins against 218 ports, 636 reserved tracks open;
                     682 Liberty arcs per corner within 0.03 ps of the flat
                     analysis; netlist with supplies, 0 pins wrong
===========  ======  ===========================================================

``make own-checks-bad`` then saw every own check fail on its planted bad
input (layout, netlist simulations, bound, idle power at 95.48% and views),
and the diode legalization test passed its free and blocked cases on
route_07's database and failed as planted on its bad input. It ended with
status 0.
