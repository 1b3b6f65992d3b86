.. ============================================================================
.. eco_14.rst : repair stage on route_08's database
.. ============================================================================

===========================================
eco_14: repair stage on route_08's database
===========================================

The repair stage of commit 21ba1ba (the stage of 3488d09) ran on route_08's
routed database in the separate build folder at 8 threads, then the final
stage. It made the design worse, and no sign-off run was made on it.

1. Steps
========

The stage's extraction of the routed database gave setup WNS +0.04 ns and
TNS 0 at ss, hold WHS -0.03 ns, one slew pin (bank 1's addr0[7], 1.90 ns)
and one capacitance pin. No scan output was within 0.3 ns of missing, so
no chain was re-ended (55 scan flops lay within 450 um of the port
buffers). The SRAM step made buffers, both csb1 inverters and other
drivers of SRAM input nets stronger. repair_design found 282 slew and 18
capacitance violations on its estimate, resized 260 cells and inserted 21
buffers. No register launched earlier. repair_timing repaired 3 setup
endpoints with one resize and two gate clones, and warned that it timed
without estimated parasitics (EST-0027, the wire load model for the nets
that the stage had changed), then inserted 47 hold buffers. The skew step
put clkdlybuf4s25_2 cells before late registers and the hold step three
cells. The antenna rounds ended with 5 nets in round 2 (44 diodes) and 3
in round 3 (24 diodes), and the check after the last round found 2.

2. Result
=========

The stage's own extraction after its route gave the figures in this table.

=========================================  ================  ================
Figure                                     route_08 (start)  eco_14 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       +0.04             -1.62
Setup TNS at ss (ns)                       0.00              -92.82
Hold WHS (ns)                              -0.03             -0.01
Slew / capacitance pins at ss              1 / 1             1 / 1
Antenna nets after the last round          --                2
=========================================  ================  ================

The final stage's report gives the worst path: from lane 1's queue flop
pending_data_q[65] (an sdfrtp_1, 0.18 pF, 2.34 ns of slew at its output)
through ``clone15172``, a mux2_4 that repair_timing had cloned, to the
queue's enable gate ``enable_gate_1_clone_3``, at -1.46 ns. The slew pin
of the stage's extraction is the clone's input (2.45 ns), and the
capacitance pin a queue flop output (0.17 pF against 0.10). The clone's
new input wire was timed by the wire load model and put on a flop that
could not drive it. The repair stage of b68fab9 therefore clones no gate
(eco_15).
