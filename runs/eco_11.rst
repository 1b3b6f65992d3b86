.. ============================================================================
.. eco_11.rst : repair stage with SRAM input nets kept out of repair
.. ============================================================================

===============================================================
eco_11: repair stage with SRAM input nets kept out of repair
===============================================================

The repair stage of commit 9a23705 ran on route_07's routed database in the
separate build folder at 8 threads. Against eco_10 it leaves the nets into
the SRAM inputs out of repair and makes their buffer drivers stronger where
they read over 0.9 ns of slew at ss, takes scan flops up to 450 um from the
port buffers but never a chain's first flop, and puts hold cells only where
hold misses. The final stage was stopped once the stage had written its
database, and no sign-off run was made on this design.

1. Steps
========

The scan step found 88 flops within 450 um of the port buffers with their
clocks within 0.3 ns of the mean, and re-ended all seven ``clk`` chains:
scan_out[0], [1] and [3] on read_word[2], [4] and [6] of lane 1 (212 to
256 um from their buffers), and scan_out[2], [4], [5] and [6] on four
registers of lane 1's secondary-code unit (363 to 375 um). The SRAM step
left 343 nets out of repair and made 78 drivers a buf_8. The earlier launch
moved sync_held[0] as in eco_10. The skew step put 12 clkdlybuf4s25_2 cells
on leaf nets, one of them again before four clock pins, and the hold step
put 7 dlygate4sd1_1 and left two endpoints that hold::

   eco: g_lane[0].u_lane/u_symbol/acc_sum[38]$_DFF_P_/D left at 0.006 ns of hold, 0.529 ns of setup

The antenna rounds found 26, 3 and 4 nets and added 115 diodes, and the
check after the last round found 2: lane 0's context addr0[4] net (its
driver now a buf_8) and the configuration net of eco_10.

2. Result
=========

The stage's extraction after routing, with sign-off's rules, gave the
figures in this table.

=========================================  ================  ================
Figure                                     eco_10 (stage)    eco_11 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       -0.31             -0.29
Setup TNS at ss (ns)                       -1.08             -1.04
Accumulator acc_sum[33] to [38] (ns)       -0.31 to +0.06    -0.29 to +0.05
Worst scan output (ns)                     -0.31             -0.24
Hold WHS at ff (ns)                        -0.02             -0.00
Slew / capacitance pins at ss              0 / 0             1 / 0
Antenna nets after the last round          4                 2
Placed cells without taps and fill         80,386            80,309
=========================================  ================  ================

The accumulator bits still miss: without the hold step's buf_1 on
acc_sum[38], acc_sum[37] is the worst, by 0.29 ns, on the same
ripple-carry path. scan_out[2] and [6], whose new last flops lie 363 and
372 um from their buffers and also drive their own loads, miss by 0.24 and
0.07 ns, while the three chains re-ended within 260 um meet. The slew miss
is bank 1's csb1 (1.64 ns at ss), a net into an SRAM that repair now leaves
alone and whose driver the SRAM step did not make stronger. The stage is
no better than eco_10 on the whole, and the skew cell before four clock
pins would fail the clock group as in signoff_08.
