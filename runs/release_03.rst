.. ============================================================================
.. release_03.rst : repair of route_07 and the release run on its result
.. ============================================================================

=====================================================================
release_03: repair of route_07 and the release run on its result
=====================================================================

The repair stage on the routed database (eco_06) and the final stage ran on
route_07, and ``make signoff`` then started the whole sign-off run
(signoff_05) beside the release run (``signoff run --release``) and the own
checks, all in the separate checkout of commit 0394194 and its build
folder. signoff_05 was stopped by the kernel's out-of-memory killer after
22 of its groups, at 10 GB, with the release run and the power check
running beside it. The release run went on to the end. Its figures are the
block's figures in this record, and signoff_05 gave the same values for
every group that it finished.

1. Repair stage eco_06
======================

On the router's own extraction, before repair, setup at ss missed at 12
endpoints (-0.48 ns, TNS -2.68 ns) and hold at 43. repair_design resized
42 cells and added 8 buffers for 49 slew and 1 capacitance misses.
repair_timing left 6 setup endpoints at -0.477 ns (scan_out[0] the worst),
added 40 hold buffers and stopped with RSZ-0064, and the new hold step put
one delay cell in front of the one endpoint left under 0.01 ns::

   eco: delay cell before g_lane[1].u_lane/read_word[0]$_DFF_P_/SCD (hold slack -0.001 ns)
   eco: 96 new or resized cells

The block was routed again from its guides to no violation, with three
antenna rounds (29, 3 and 1 nets; 114 diodes). The stage's own extraction
then read -0.68 ns (TNS -4.37 ns) for setup and 0.02 ns for hold.

2. Verdict
==========

The release run gave SIGNOFF FAIL, with 26 groups passed::

   SIGNOFF FAIL guarana_nsd (not signed off): 26 passed; failed: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC (3 of 3), LVS (11 of 11), routing (6 of 6), clocks (16 of 16), IR,
gate-level simulation (24 of 24), RTL match, equivalence, mutants and
coverage passed. The record group failed on four figures because
runs/signoff.csv still held signoff_04's, as signoff_05 was stopped before
it could record. The table compares the run with signoff_04.

=======================================  ====================  ====================
Figure                                   signoff_04            release_03
=======================================  ====================  ====================
Setup WNS func, ss (ns, endpoints)       -2.190 (312)          -0.811 (11)
Setup TNS func, ss (ns)                  -338.8                -4.10
Setup WNS func, tt / ff (ns)             0.883 / 1.253         0.570 / 1.031
Setup WNS shift, ss / tt / ff (ns)       7.658 / 9.861 /       7.085 / 9.558 /
                                         10.752                10.578
Output setup func, ss (ns)               -0.468 (4 ports)      -0.444 (4 ports)
Hold WHS, both modes, ss / tt / ff (ns)  0.172 / 0.079 /       0.226 / 0.062 /
                                         0.025                 0.014
clocks group                             failed                passed
Slew / capacitance pins, ss              238 / 8               2 / 1
Router violations, DRC (deck)            1, 1 (m4.2)           0, 0
LVS                                      pass                  pass
Antenna nets, diodes                     1, 8,645              1, 10,195
Idle ratio (own check)                   21.06%                20.05%
Gated flops (own check)                  98.38%                98.40%
Trunk wires below met4 (own check)       4,767                 4,748
Padding sites taken (own check)          65                    0
Synthesized cells                        61,619                63,313
Placed cells without taps and fill       77,553                80,291
=======================================  ====================  ====================

The placed cells are 59,282 logic cells, 3,568 clock tree cells, 202 port
buffers, 7,044 repair buffers and 10,195 diodes (``make cell-counts``).

3. Setup misses
===============

The 11 register endpoints that miss at ss are listed in this table.

=====================================================  ===============  ===========
Endpoint                                               Start            Slack (ns)
=====================================================  ===============  ===========
``g_lane[0].u_lane/u_symbol/acc_sum[33]`` to ``[38]``   ``sync_held[0]``  -0.094 to
                                                                         -0.811
``g_lane[1].u_lane/read_word[0]`` SCD                  ``scan_in[3]``   -0.726
``g_lane[1].u_lane/slot_cfg[2]``, ``[4]``              ``stored_any``   -0.074,
                                                                         -0.064
``g_lane[0].u_lane/write_word[49]``                    ``fewest_index``  -0.026
``u_deint/u_write/bank_write_byte[2]`` SCD             ``scan_in[6]``   -0.015
=====================================================  ===============  ===========

The symbol accumulator's paths met in eco_05, whose placement differed
(place_11), so they follow from where the placer put that lane's logic.
The read_word[0] miss is the delay cell of the repair stage's new hold
step: a dlygate4sd3_1 adds about 0.7 ns at ss where 0.001 ns of hold was
missing, on a scan input whose setup budget is short in mode func. The
hold step should take the smallest cell that meets hold and keep setup.

4. Own checks
=============

The own checks on the final database gave these results. The clock check
was stopped when the recording run signoff_06 began, since that run
empties the folder of sign-off parasitics that the check reads, and ran
again on signoff_06's parasitics.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
floorplan    pass    every item, edges on 592 pins, spacing with the new diodes
utilization  pass    46% at the floorplan
tracks       pass    no wire or via on a reserved track
layers       fail    4,748 trunk wires below met4 over 2 um from a pin
                     (worst 498.5 um)
padding      pass    no padding site taken
scan         pass    flush of all eight chains
xprop        pass    four-state reset simulation
power        fail    idle 8.535 mW, full 42.570 mW, 20.05% against 15%
bound        pass    13 cycles from acceptance, 14 from the port
clock        fail    clk skew / insertion 0.995 / 4.184 ns at ss, 0.510 / 2.243
                     at tt, 0.319 / 1.457 at ff (signoff_06's parasitics)
views        pass    218 LEF pins, 636 reserved tracks open; 682 Liberty arcs
                     per corner within 0.03 ps of the flat analysis
===========  ======  ===========================================================

The floorplan and padding rows of the open items list made those checks
report a listed pass, so the list is updated with this run's figures.

``make own-checks-bad`` then saw every own check fail on its planted bad
input (layout, netlist simulations, bound, idle power and views) and
ended with status 0.
