.. ============================================================================
.. signoff_14.rst : first build of the clock-gating change to sign-off
.. ============================================================================

====================================================================
signoff_14: first build of the clock-gating change to sign-off
====================================================================

``make signoff`` ran from an empty build folder in a checkout of commit
3e34188, whose RTL is the clock-gating change of 772d6ae and whose fix stage
routes the trunks first (035f8f8). Every stage ran at 8 threads, beside
other runs: synthesis and placement 02:24 to 03:12 UTC, the tree stage to
03:17, global routing to 03:32, routing to 04:17, the repair stage to
05:14, the fix stage to 06:29 and the final stage to 06:40. The placement
was byte for byte power_03's. ``signoff run --record`` at 14 jobs started
at 06:40.

1. Verdict
==========

The sign-off run took 36 minutes (06:40 to 07:16 UTC) and ended::

   SIGNOFF FAIL guarana_nsd (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The two failed groups gave these lines::

   FAIL  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.47303 ns (at least 0), scan_in[5] to g_lane[1].u_lane/u_seccorr/most_index[1]$_DFF_P_/SCD; 2 of 31142 endpoints miss, by 0.9214 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 315.68 ps (at most 150), g_lane[1].u_lane/slot_cfg[28]$_DFFE_PP_/CLK; 2 of 14744 pins over
           fail slew/shift/tt_025C_1v80: 315.68 ps (at most 150), g_lane[1].u_lane/slot_cfg[28]$_DFFE_PP_/CLK; 2 of 14744 pins over

Every other group passed: lock, design, size, structure, bench,
crossings, equiv, placement, antenna, coverage, grid, macros, parasitics,
electrical, corners, gatesim, power, mutants, exceptions, constrained, sdc,
ir, rtl, routing, lvs, drc and goals. The figures are
given in this table beside signoff_13 (release 1.0's RTL and placement
with the same fix stage).

=========================================  ======================  ======================
Figure                                     signoff_13              signoff_14
=========================================  ======================  ======================
Setup WNS func, ss / tt / ff (ns)          0.063 / 0.954 / 1.286   -0.473 / 0.713 / 1.121
Setup WNS shift, ss / tt / ff (ns)         5.624 / 8.656 / 9.936   5.528 / 8.569 / 9.868
Hold WHS func, ss / tt / ff (ns)           0.106 / 0.087 / 0.031   0.198 / 0.058 / 0.030
Hold WHS shift, ss / tt / ff (ns)          0.189 / 0.087 / 0.031   0.198 / 0.058 / 0.030
Slew / capacitance pins over               0 / 0                   0 / 0
Clock-pin slew at tt (ps)                  under 150               315.68 (2 pins)
Static IR drop, VDD / VSS                  0.66% / 0.60%           0.66% / 0.60%
DRC, LVS, routing                          pass                    pass
=========================================  ======================  ======================

2. Causes
=========

Both failures, and the failure of the four-state reset simulation below,
come from the repair stage on the routed database
(``flow/scripts/route_eco.tcl``), in steps that release 1.0's design did
not need in this form.

Setup. Only two endpoints miss, both at ss in mode func, and the next worst
endpoint has +0.145 ns. Each runs from a scan input port into the first
flop of its chain through a dlygate4sd3_1 that the repair stage's hold step
put in front of the flop's scan data pin (``eco_hold_015257`` and
``eco_hold_115258``, 1.265 and 1.218 ns at ss). The step had found hold
misses of -0.159 and -0.104 ns there and chose the smallest cell whose hold
gain covered the miss, without regard to the path's setup slack. The
paths are:

=====================================================  ============  ==========
Path                                                   Hold cell     Slack (ns)
=====================================================  ============  ==========
``scan_in[5]`` to ``g_lane[1].u_lane/u_seccorr/``      1.265 ns      -0.473
``most_index[1]`` (SCD)
``scan_in[2]`` to ``g_lane[1].u_lane/read_word[5]``    1.218 ns      -0.448
(SCD)
=====================================================  ============  ==========

Four-state reset simulation. ``make signoff``'s xprop check failed on
this netlist: ``CHECK xprop FAIL: control outputs unknown after reset (1 of
9): scan_out``, with seven of the eight scan outputs unknown. The repair
stage's step that ends a clk chain on a flop near its scan output moved all
seven clk chain ends onto flops of lane 1's secondary-code unit
(``u_seccorr/last_bit``, ``most_index``, ``mismatches_held``), which have
no reset, where the stitching had ended each chain on a flop with a reset.

Clock-pin slew. The step that gives near-critical registers a later clock
put one clkdlybuf4s25_2 (``eco_skew_1415240``) in front of two clock pins of
one leaf net, ``slot_cfg[4]`` and ``slot_cfg[28]`` of lane 1, which stand
197 um apart. The cell's weak output drives that wire at 315.68 ps at tt.
The same pins are the latest clk sinks (below).

3. Own checks
=============

The clock, layer, track, padding, utilization, idle power and cell count
figures come from the same make targets that ``make signoff`` calls, run
beside the sign-off run on the same final database with output folders of
their own. The floorplan, scan and xprop results are those of ``make
signoff`` itself.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Clock, on the run's parasitics         fail: clk skew / insertion 1.403 / 4.527 ns at ss, 0.754 /
                                       2.452 at tt, 0.479 / 1.596 at ff (both modes); latest pin
                                       lane 1's ``slot_cfg[28]``, earliest
                                       ``u_deint/u_queue/entry_channel_q[0][2]``
Layers                                 fail: 2,906 trunk wires below met4 over 2 um from a pin,
                                       worst 348.43 um
Tracks, padding, utilization,          pass
floorplan, scan flush
Four-state reset simulation (xprop)    fail: scan_out unknown after reset (7 of 8 bits)
Cells (``make cell-counts``)           63,166 synthesized and 8 macros; 80,643 placed without
                                       taps and fill (59,246 logic, 3,501 clock tree, 202 port
                                       buffers, 6,513 repair buffers, 11,181 diodes)
Idle power (``make power-idle`` on     pass: 10.50% (idle 4.246 mW, of it 3.366 mW clock; full
the final netlist and its SPEF, tt)    40.428 mW); release 1.0 gave 20.69%
Gated flops (power check)              99.65% (14,692 of 14,744)
Idle power on its bad input            fails as it must: 95.71% with the gated clocks' activity
                                       set to the free clock's (``make power-idle-bad``)
=====================================  ==========================================================

The idle ratio meets R15 on the final netlist for the first time. The
routed layout of this run is ``runs/layout_signoff_14.png``.

4. Not done
===========

The design is not signed off. The two faults of the repair stage need a
change of that stage (a hold cell chosen against the setup slack of its
path as well, a late-clock cell only for pins close together, and chain
ends only on flops with a reset), and
then the repair, fix and final stages again, about three hours, which did
not fit in this run. The record group was not applicable to this run, and
the figures that ``--record`` wrote stay in that checkout's
``runs/signoff.csv``. This checkout keeps signoff_12's, against which
release 1.0 is judged.
