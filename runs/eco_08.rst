.. ============================================================================
.. eco_08.rst : repair stage with useful skew and port buffers
.. ============================================================================

======================================================
eco_08: repair stage with useful skew and port buffers
======================================================

The repair stage of commit a29574f ran on route_07's routed database in the
separate build folder at 8 threads, and the final stage after it. It read
the kit's max/min extraction rules per corner, as eco_07 did, and ran to
the end.

1. Steps
========

Before repair the stage read -0.57 ns of setup at ss (TNS -4.48 ns).
repair_design fixed 61 slew and 3 capacitance misses with 43 resized cells
and 12 buffers. The port step then put a buf_8 beside the start register of
each of seven scan outputs, ahead of repair_timing, which still left
scan_out[1] as its worst endpoint (-0.713 ns against its margin) and put
in 28 hold buffers. The skew step found two accumulator bits under 0 ns::

   eco: g_lane[0].u_lane/u_symbol/acc_sum[37]$_DFF_P_/D misses by -0.095 ns, 1.041 ns to spare at Q
   eco: g_lane[0].u_lane/u_symbol/acc_sum[36]$_DFF_P_/D misses by -0.009 ns, 1.090 ns to spare at Q
   eco: clkdlybuf4s25_2 on clock_leaf_g_lane0_u_lane_u_gate_u_cell_29_1_clock before 2 clock pins
   eco: sky130_fd_sc_hd__buf_1 before g_lane[1].u_lane/read_word[0]$_DFF_P_/SCD (hold slack -0.014 ns)
   eco: sky130_fd_sc_hd__buf_1 before g_lane[1].u_lane/read_word[3]$_DFF_P_/SCD (hold slack 0.001 ns)
   eco: 105 new or resized cells

The block was routed again from its guides to no violation, with two
antenna rounds (26 and 1 nets, 62 diodes) and none left for the third.

2. Result
=========

The stage's extraction after routing, with the same rules as sign-off's,
gave the figures in this table, beside release_03's sign-off figures.

=========================================  =====================  =====================
Figure                                     release_03 (sign-off)  eco_08 (stage)
=========================================  =====================  =====================
Setup WNS at ss (ns)                       -0.811                 -0.82 (scan_out[3])
Setup TNS at ss (ns)                       -4.10                  -4.74
Accumulator acc_sum[33] to [38] (ns)       -0.094 to -0.811       -0.08 to -0.65
g_lane[1].u_lane/read_word[0] SCD (ns)     -0.726                 met
Worst scan output (ns)                     -0.444                 -0.82 (scan_out[3],
                                                                  was -0.31)
Worst slew at ss (ns)                      1.737                  4.47 (bank_1 wmask0[3])
Hold WHS (ns)                              0.014                  0.01
=========================================  =====================  =====================

The hold cell at read_word[0] is a buf_1 and that path meets. The two bits
that took the later clock gained, but the bits that repair had left just
above 0 ns lost 0.3 to 0.6 ns when the block was routed again, so the
accumulator still misses. The buf_8 beside each scan-chain end made
three of the scan outputs worse, since the flop still drives the same
wire through one more stage. A clkbuf_1 that repair_design put on the mask
net of bank 1 was legalized far from the pin and drives 0.18 pF over about
1,000 um, which gives 4.47 ns of slew at wmask0[3].

3. Fix
======

The next stage run drops the port step, gives the later clock to every
register endpoint within 0.3 ns of missing with 0.6 ns to spare at its
output, reports each new cell that legalization moves over 50 um, and runs
repair_design a second time on the legalized positions. No sign-off run
was made on eco_08, because its stage figures are worse than release_03's
on setup, the scan outputs and slew.
