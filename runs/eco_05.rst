.. ============================================================================
.. eco_05.rst : repair of route_06, with a sign-off of its timing
.. ============================================================================

=================================================================
eco_05: repair of route_06, with a sign-off of its timing
=================================================================

The repair stage on the routed database and the final stage ran on
route_06 (flow of b4a2f5c, product build folder, 8 threads, at lower
priority beside place_12). The result cannot be signed off, because its
route keeps the shorts of review finding F15 at the banks' west edges. It
was run for its timing, which is the first routed timing of the dump
queue's head registers (40751f4). A sign-off run limited to slack, clocks,
electrical and routing (``signoff run --only``, 4 jobs) read the final
database.

1. Repair
=========

On the router's own extraction, before repair, setup at ss missed at 3
endpoints, all of them scan outputs (-0.39 ns, TNS -0.75 ns), and hold at
49 endpoints (-0.07 ns). repair_design resized 29 cells and added 14
buffers for 47 slew and 5 capacitance misses. repair_timing cloned one
gate and added 49 hold buffers, and then stopped on the last two hold
endpoints (RSZ-0064)::

   final |  0 |  49 |  0 |  +0.0% |  -0.068 |  -0.113 | g_lane[1].u_lane/read_word[6]$_DFF_P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The block was routed again from its guides, with three antenna rounds
(1 net in the last). The router ended with 263 violations, all met4 shorts
with the reserved-track blockages at x = 1826.51 and 2383.11 um.

2. Timing at sign-off
=====================

Every register-to-register setup path now meets at every corner. The
table gives the sign-off figures in mode func, against signoff_04.

==================================  =====================  =====================
Figure                              signoff_04             eco_05
==================================  =====================  =====================
Setup WNS, registers, ss (ns)       -2.190 (312 ep)        0.017
Setup WNS, registers, tt / ff (ns)  0.883 / 1.253          0.880 / 1.257
Output setup, ss (ns)               -0.468 (4 ports)       -0.532 (4 ports)
Hold WHS, ss / tt / ff (ns)         0.172 / 0.079 /        -0.038 / -0.073 /
                                    0.025                  -0.071
Slew / capacitance pins, ss         238 / 8                15 / 1
clocks group                        failed                 16 of 16 passed
==================================  =====================  =====================

The output misses are the scan outputs of four chains (scan_out[0] -0.532,
scan_out[1] -0.379, scan_out[6] -0.110 and scan_out[3] -0.007 ns), whose
last flops lie far from their ports. The worst starts at
``g_lane[1].u_queue/pending_data_q[9]``, with 1.06 ns of clock to output
into its functional loads and 1.21 ns of buffers to the port. The hold
misses are the two scan data inputs fed from scan_in[4], which the repair
left. The worst slew pin is the context SRAM input
``g_lane[0].u_lane/u_ctx_hi/u_ram/addr0[5]`` at 1.566 ns against 1.5 ns.
Shift mode gives the same hold and electrical misses, and its setup meets
(5.856 ns at ss).

3. What follows
===============

The repair stage now puts a delay cell in front of every hold endpoint
that repair_timing leaves under 0.01 ns (2c77e8b). The scan outputs need
chain ends near their ports, which the scan stitching does not yet
arrange. The routing check of this run did not finish before the record
was written.
