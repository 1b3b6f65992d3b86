.. ============================================================================
.. signoff_01.rst : first whole sign-off run on the routed design
.. ============================================================================

=========================================================
signoff_01: first whole sign-off run on the routed design
=========================================================

``make signoff-run`` ran ``signoff run signoff/guarana_nsd.toml`` whole, in
modes func and shift, on the routed and streamed design of 90a5452 (runs
cts_01 run 5, grt_01 run 9 and route_01), with the [[crossing]] entries not
yet written. The own checks then ran on the final database and netlist.
The verdict was::

    SIGNOFF FAIL guarana_nsd (not signed off): 18 passed; failed: gatesim, rtl,
    structure, crossings, routing, antenna, drc, lvs, slack, clocks,
    electrical, record; not applicable: frozen, rebuilt, levels

Every failed item stands in ``signoff/pending`` with its figure.

1. Figures
==========

This table gives the main figures of the run.

=================================  ==============================
Figure                             Value
=================================  ==============================
Die area                           5,705,154 um2 (2,925.36 x 1,950.24 um)
Core area                          5,599,380 um2
Utilization (cells, taps, macros)  50.46%
Placed cells                       74,195
Wire length                        4,140,526 um
Router violations                  20
DRC violations (deck)              15 (m4.1 14, m4.2 1)
LVS                                1 short
Antenna                            123 nets
Power, func, typical               129.6 mW, 94.9 mW of it in the SRAMs
Static IR drop                     0.60% (10.8 mV), limit 3%
=================================  ==============================

The next table gives the worst slack for each mode and corner, in ns.

=====  ==============  =======  =======
Mode   Corner          WNS      WHS
=====  ==============  =======  =======
func   ss_100C_1v60    -0.949   0.055
func   tt_025C_1v80    0.828    -0.030
func   ff_n40C_1v95    1.189    -0.042
shift  ss_100C_1v60    5.651    0.055
shift  tt_025C_1v80    8.587    -0.030
shift  ff_n40C_1v95    9.866    -0.042
=====  ==============  =======  =======

The own clock check read the sign-off SPEF of each corner. This table gives
its clk figures over 14,493 registers and 16 SRAM clock pins, in ns. Both
modes gave the same figures.

==============  =======  =========  =====  ======================
Corner          Skew     Insertion  Limit  Result
==============  =======  =========  =====  ======================
ss_100C_1v60    0.625    3.643      0.6,   fail on both
                                    3.5
tt_025C_1v80    0.351    2.000             pass
ff_n40C_1v95    0.236    1.324             pass
==============  =======  =========  =====  ======================

The own checks gave these results.

=============  ======  ===============================================
Check          Result  Figure
=============  ======  ===============================================
floorplan      pass    46.01% outline utilization, 8 chains, 14,602
                       scan flops
utilization    pass    46.01% at the floorplan, below 70% at the end
clock          fail    see the table above
tracks         fail    4 signal met4 wires on reserved tracks
layers         fail    6,371 trunk wires below met4 over 2 um from a
                       pin (worst 743 um), 58 signal shapes on met5
padding        pass    no padding site taken
scan flush     pass    chains of 2,070, 2,071 and 109 flops, every bit
                       intact
xprop          pass    no control output unknown after reset
bound          pass    13 cycles from acceptance, 14 from the port
power          fail    OpenSTA rejected the script's SAIF of the final
                       netlist (error 169); gated flops 98.38%
=============  ======  ===============================================

2. Diagnosis
============

Setup misses at the slow corner come after global routing. The tree stage
estimated -0.19 ns and global routing -1.12 ns, and no timing repair ran
after it. The hold misses sit on ``dump_data`` inputs at the typical and fast
corners. The clock-pin slew at the typical corner (630 ps against 150 ps)
comes from the gate clones and leaf buffers that drive up to 16 registers
each. The routing, DRC and LVS faults all sit on macro pins, where the north
macros' read ports face the die edge (run route_01). The gate-level
simulation of the synthesized netlist fails every bench run once flops
start at random values, and the RTL comparison finds 71 registers whose
next state differs. Neither has been traced yet.

3. Not checked
==============

After the run, the unread inputs that the specification ignores were listed
under [[allow]] and the crossings under [[crossing]] (the synchronizers,
the core reset and the held handshake words, as qualified data).
``signoff run --only structure,crossings`` then passed both, 7 of 7 and 6 of
6 items. No recorded run exists yet. The idle power ratio of the final
netlist was not measured.

The power check's bad input (every gate enable tied high, on the
synthesized netlist) made the check fail, but on a bench failure and not on
the idle ratio. The gates carry the registers' enables, and tying them high
changes the function. ``make power-idle-bad`` therefore fails, a listed miss
until the bad input keeps the function.
