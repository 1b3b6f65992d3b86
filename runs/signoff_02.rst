.. ============================================================================
.. signoff_02.rst : sign-off of the new floorplan and clock tree
.. ============================================================================

==================================================================
signoff_02: sign-off of the new floorplan and clock tree
==================================================================

``make signoff-run`` (``signoff run signoff/guarana_nsd.toml --record``)
ran whole, in modes func and shift, on the routed and streamed design of
place_08 and grt_13: the RTL of 9033568, the floorplan of bc3f373 and the
flow of this commit, with the final stage reading the routed database
(the routed-database repair stage, ``route_eco.tcl``, is written but was not
run). The own checks ran one by one with the targets that ``make signoff``
calls, not as one ``make signoff`` call. Its verdict was SIGNOFF FAIL.

1. Setup misses of signoff_01 by kind
=====================================

Before any fix was chosen, the 200 endpoints that missed setup at
ss_100C_1v60 in run signoff_01 were sorted by kind, from the command's own
endpoint list (``timing/func/ss_100C_1v60/sta.tsv``). The table gives them.

=================================  =========  ============  ========================================
Kind                               Endpoints  Worst (ns)    Typical path
=================================  =========  ============  ========================================
Clock-gate enables                 138        -0.949        dump-queue read pointer or stored word
                                                            to an enable gate of the queue (130) or
                                                            of the CRC unit (8)
Half-cycle SRAM reads              0
Context paths between macros       0
Deinterleaver bank crossbar        0
Other                              62         -0.803        dump-queue read pointer to a lane's
                                                            slot-start registers
=================================  =========  ============  ========================================

The worst path ran from ``g_lane[0].u_queue/read_pointer_q[1]`` through the
queue head's channel decode and five buffers of one high-fanout net
(4.4 ns) into ``u_crc/enable_gate_35_clone_7/GATE``, whose clock came from
a higher tree level 1.1 ns before the launching register's. Commit 9033568
takes the CRC flag enable from the lanes' take requests instead of the
decoded mask (a function-preserving change, proven equivalent), the new
tree puts every gate one leaf stage above its registers, and the flow now
repairs setup and hold after global routing.

2. Cause of the new misses
==========================

The tree stage estimated 0.360 ns of skew and 3.221 ns of insertion delay at
ss_100C_1v60 (place_08). Routed, the own check reads 2.035 and 5.089 ns. The
clock path of the worst hold endpoint shows where the delay went::

     6    0.38    0.41    0.64    3.29 ^ clock_trunk_clk_h3_56/X (clkbuf_16)
                  1.26    0.63    3.91 ^ u_deint/u_queue/enable_gate_10/CLK (sdlclkp_4)
     1    0.01    0.10    0.69    4.61 ^ u_deint/u_queue/enable_gate_10/GCLK

The net ``clock_trunk_clk_h3_56_clock`` reaches its six gates over 0.38 pF,
with 0.63 ns of wire delay and 1.26 ns of slew at the last gate. Its global
routing guides lie on met1 (1,389 um), met2 (2,057 um) and met3 (396 um),
over a box from y = 980 to 1,918 um for loads within one region of 363 by
241 um. A plain global route of the tree database, without the later
repair, put the same net on met4 and met5 (858 and 864 um), and its parent
``clock_trunk_clk_h2_63_clock`` on met1 to met3. So the clock layer range of
global routing is neither applied to every trunk net nor kept by the
incremental routing of the repair and antenna steps, and the detailed
router then follows the low-layer guides. The same cause leaves 5,599 trunk
wires below met4 (own.layers).

3. Results
==========

The table compares the two sign-off runs.

======================================  ====================  ====================
Figure                                  signoff_01 (90a5452)  signoff_02
======================================  ====================  ====================
Setup WNS func, ss (ns)                 -0.949 (200)          -3.848 (341)
Hold WHS, ss / tt / ff (ns)             0.055 / -0.030 /      -1.089 / -0.743 /
                                        -0.042                -0.458
clk skew / insertion at ss (ns)         0.625 / 3.643         2.035 / 5.089
clk skew / insertion at tt (ns)         0.351 / 2.000         1.181 / 2.855
clk skew / insertion at ff (ns)         0.236 / 1.324         0.719 / 1.820
Clock-pin slew at tt                    630 ps, 10,364 pins   pass (clocks 16/16)
Global routing overflow                 14 cells, allowed     0, not allowed
Router violations                       20                    28
DRC (deck)                              15 (m4.1, m4.2)       12 (m4.1)
Static IR drop, worst rail              0.60%                 0.66% (VDD, 11.9 mV)
LVS                                     1 short               pass (11 of 11)
Antenna nets                            123                   3
Slew / capacitance pins at ss           867 / 105             346 / 33
Port buffers                            12 missing            pass
Gate-level simulation                   0 of 24               24 of 24
RTL next-state check                    71 registers differ   pass (7 of 7)
Reserved-track wires (own)              4                     0
Idle ratio, final netlist (own)         25.29%                20.83%
Placed cells without taps and fill      74,195                75,942
======================================  ====================  ====================

The placed count splits into 57,873 logic cells, 3,263 clock tree cells,
202 port buffers, 6,628 repair buffers and 7,976 diodes, from 61,619
synthesized standard cells (``make cell-counts``).

Passed: design, size, structure, bench, equiv, crossings, grid, placement,
coverage, parasitics, corners, macros, exceptions, constrained, clocks, sdc,
power, gatesim, mutants, rtl, lvs and goals. Failed: antenna, electrical,
slack, routing and drc (12 of m4.1, at the same macro edges as the router's
faults). The IR check stopped with an error, because the committed supply
feed points were still those of the old grid. They were generated again
from the new floorplan (``make power-sources``), and ``signoff run --only
ir`` on the same design then passed with 0.597% (VSS) and 0.659% (VDD,
11.9 mV) of drop. The record check wrote 20 figures to ``runs/signoff.csv``.

Own checks on the final design: utilization, tracks, scan flush, xprop,
bound and views pass. Clock, layers, padding, floorplan (spacing only) and
power fail, each with its row in ``signoff/pending``. The padding and
spacing faults are 52 diodes that the antenna repair after detailed routing
placed without the padding.

4. Not done
===========

The routed-database repair (``route_eco.tcl``) did not run, so slew,
capacitance and hold were not repaired after routing. The trunk routing
needs its layer range held through every routing step before timing can
close.
