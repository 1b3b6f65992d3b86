.. ============================================================================
.. eco_09.rst : repair stage with useful skew and a second repair round
.. ============================================================================

===============================================================
eco_09: repair stage with useful skew and a second repair round
===============================================================

The repair stage of commit 257b94f ran on route_07's routed database in the
separate build folder at 8 threads, then the final stage. It extracts with
the kit's max/min rules per corner, has no port step, gives the later clock
to registers within 0.3 ns of missing, and runs repair_design a second time
after legalization.

1. Steps
========

repair_design and repair_timing did as in eco_08 (61 slew and 3
capacitance misses fixed, 28 hold buffers, scan_out[1] left at -0.574 ns
against the 0.2 ns margin). The skew step took eight register endpoints
and put six clkdlybuf4s25_2 cells on their leaf nets. The hold step put
five cells, four of them buf_1::

   eco: g_lane[0].u_lane/u_symbol/acc_sum[37]$_DFF_P_/D at -0.095 ns, 1.041 ns to spare at Q
   eco: g_lane[0].u_lane/u_symbol/acc_sum[38]$_DFF_P_/D at 0.044 ns, 1.280 ns to spare at Q
   eco: clkdlybuf4s25_2 on clock_leaf_g_lane0_u_lane_u_gate_u_cell_29_1_clock before 3 clock pins
   eco: sky130_fd_sc_hd__buf_1 before g_lane[1].u_lane/read_word[0]$_DFF_P_/SCD (hold slack -0.014 ns)
   eco: sky130_fd_sc_hd__buf_1 before g_lane[0].u_lane/u_symbol/acc_sum[38]$_DFF_P_/D (hold slack 0.006 ns)
   eco: 107 new or resized cells, 6 moved over 50 um by legalization

The second repair_design found 8 slew and 2 capacitance misses and added
no cell. The block was routed again to no violation, with three antenna
rounds (21, 3 and 1 nets, 51 diodes), and the check after the last round
found no net.

2. Result
=========

The stage's extraction after routing, with sign-off's rules, gave the
figures in this table.

=========================================  ================  ================
Figure                                     eco_08 (stage)    eco_09 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       -0.82             -0.57
Setup TNS at ss (ns)                       -4.74             -2.99
Accumulator acc_sum[33] to [38] (ns)       -0.08 to -0.65    -0.06 to -0.41
Other register endpoints under 0 ns        none              none
Worst scan output (ns)                     -0.82             -0.57
Slew / capacitance pins at ss              1 / 1             1 / 1
=========================================  ================  ================

The clkbuf_1 on bank 1's wmask0[3] net was again legalized far from its
pin, and the second repair_design, which reads the new net's parasitics
from estimates, left it (4.48 ns of slew, 0.18 pF). The hold step put a
buf_1 on acc_sum[38]'s data pin, whose setup is the worst of the
registers, since the later clock had left it 0.006 ns of hold. The hold
step does not weigh setup, and that is listed as a weakness.
