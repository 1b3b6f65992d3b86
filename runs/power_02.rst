.. ============================================================================
.. power_02.rst : idle power by clock-tree group on the routed netlist
.. ============================================================================

=================================================================
power_02: idle power by clock-tree group on the routed netlist
=================================================================

The routed netlist of run signoff_02 (6_final.v with its SPEF, netlist
sha256 60b64acaa3e38218) gave an idle-to-full ratio of 20.83% against 15%,
with 98.38% of the flops gated. Its synthesized netlist had given 7.84%
(run power_01), so the difference lies in the clock tree.

1. Method
=========

OpenSTA read the netlist, the SPEF and the activity of both windows that the
``make power-idle`` run of signoff_02 had written (build/power), through
scripts/idle_power.tcl at tt_025C_1v80, and ``report_power -instances``
listed every cell. The cells were grouped by their names and their clock
connections. The group totals match the run's own figures to the last digit
(idle 8.498 mW, full 40.796 mW). The grouping scripts were kept outside the
repository, and the activity was not simulated again.

2. Result
=========

About 90% of the idle power is the free-running clock network. The groups
are listed in this table (mW at tt, leakage below 1 uW in every group).

============================================  ======  ==========  ==========
Group                                         Cells   Idle        Full
============================================  ======  ==========  ==========
clk chain buffer and root net                 2       0.073       0.073
Root gates                                    8       0.018       0.055
Balance buffer and the trunk below it         159     4.457       4.457
Trunk below the root gates                    479     0.060       6.105
hclk tree                                     22      0.254       0.254
hclk flops                                    109     0.035       0.035
Leaf cells of free-running units              99      1.640       1.640
Free-running clk flops                        221     0.854       0.958
Enable gates fed from the free-running trunk  149     0.335       0.432
Enable gates below root gates                 945     0.007       0.705
Leaves of root-gated units                    536     0.092       8.799
Leaves below enable gates                     1,626   0.007       0.780
Gated flops                                   14,272  0.140       11.008
Combinational logic                           49,121  0.522       5.493
Standard cells, total                         67,966  8.498       40.796
============================================  ======  ==========  ==========

The balance buffer's trunk spans the whole core because its 190 units do:
41 clusters of free-running flops and SRAM clock pins, and 149 enable gates
whose registers lie outside every root gate (66 in the deinterleaver queue,
17 in its write side, 40 in the lanes, 11 in the CRC unit, 8 in the lane
queues, 4 in the configuration registers and 3 in the handshakes). That
trunk was routed over 51.9 mm, 25.5 mm of it on met1 to met3.

3. Changes and expected savings
===============================

The savings in this table were measured by swapping cells in a copy of the
netlist (rows marked measured) or estimated from the per-layer wire
capacitance and the buffers' power (the others).

=========================================================  ===========  ===========
Change                                                     Idle saved   Basis
=========================================================  ===========  ===========
149 enable gates moved behind root gates (RTL change)      1.96-2.6 mW  estimated
Free-running leaf buffers clkbuf_16 to clkbuf_8            0.46 mW      measured
Free-running trunk on met4 and met5 without detours        0.64 mW      estimated
Free-running level-3 buffers clkbuf_16 to clkbuf_8         0.42 mW      measured
hclk trunk over its own loads                              0.19 mW      estimated
=========================================================  ===========  ===========

Without the RTL change the tree changes together reach about 17.4%. The
enable gates behind root gates together with the hclk change reach about
15.6%, and with the smaller free-running leaf buffers about 14.7%. The
smaller buffers delay the free-running leaves by up to 0.2 ns at ss, which
the tree's balance would have to take up.

4. What was done
================

The trunk nets now get their own met4 and met5 guides (the third change),
and the hclk trunk halves only the box around its own loads (the fifth).
The move of the 149 enable gates behind root gates is an RTL change to the
deinterleaver, lane, CRC and register modules that needs a new synthesis
and placement. It has not been made, so R15 stays open.
