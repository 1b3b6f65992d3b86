.. ============================================================================
.. eco_10.rst : repair stage with scan ends, earlier launch and resizing
.. ============================================================================

=================================================================
eco_10: repair stage with scan ends, earlier launch and resizing
=================================================================

The repair stage of commit 3809dad ran on route_07's routed database in the
separate build folder at 8 threads, then the final stage. It adds four
steps to eco_09's stage: scan chains whose output path is within 0.3 ns of
missing end on a scan flop near the scan port buffers, registers that
start near-failing paths move to an earlier leaf net of the same gated
clock, new buffers that legalization moved far or that miss slew or
capacitance by the placement's estimate become a buf_8, and the hold step
leaves endpoints that hold and are close to missing setup alone. The skew
step now takes register endpoints within 0.5 ns of missing.

1. Trials before the run
========================

The first version of the steps ran in a scratch folder up to the end of
repair, before routing. It found no scan flop within 150 or 300 um of the
port buffers, because it read the flops' clock arrival from their output
pins. Read from the clock pins, four flops of lane 1 (read_word[2], [3],
[4] and [6]) lie 173 to 271 um from the buffers with their clocks 0.12 to
0.27 ns before the mean at ss, and these were taken.

The first full run, of an earlier version of the steps that was not
committed, stopped in ``global_route -end_incremental`` (assertion in
removeWireUsage, signal 6) and wrote no database. An independent review of
the steps reproduced the stop with one move: sync_held[0] of lane 0's
symbol unit put on its clock gate's output, a trunk net with met5 wire. It
found seven more faults, entered as F20 to F27 in the design review. The
run of this record moves registers only onto leaf nets below clones of
their own gate.

2. Steps
========

The scan step re-ended four chains and put a buf_8 beside the last flop of
three::

   eco: scan_out[1] at -0.574 ns ends on g_lane\[1\].u_lane/read_word\[3\]$_DFF_P_ (from chain 4), 173 um from scan_port_buffer_9, clock -0.266 / -0.078 ns from the mean, in place of u_cfg/g_lane_port\[1\].lane_view\[918\]$_DFFE_PN0P_ at 1474 um
   eco: scan_out[0] at -0.570 ns ends on g_lane\[1\].u_lane/read_word\[4\]$_DFF_P_ (from chain 3), 207 um from scan_port_buffer_8, ...
   eco: scan_out[2] at -0.133 ns, last flop g_lane\[1\].u_lane/write_enable$_DFF_PN0_ 982 um from scan_port_buffer_10, 2 loads, ...

The earlier launch moved one register, sync_held[0], from a leaf below a
delay cell (3.860 ns at ss) to a leaf of its gate's first clone (3.675 ns).
The skew step put 12 clkdlybuf4s25_2 cells on leaf nets, and the hold step
put 9 cells, one of them a buf_1 on acc_sum[38]'s data pin for a hold slack
of 0.006 ns, since that bit's setup then read over 0.5 ns. Legalization
moved 27 new buffers over 50 um (19 became a buf_8), and the last pass made
three more clkbuf_1 into buf_8. The block was routed again to no
violation. The antenna rounds found 29, 4 and 4 nets and added 150 diodes,
and the check after the last round still found 4 nets: three of lane 0's
context address nets (addr0[2], [3] and [5], met3 side-area ratio up to
14,739 against 10,964), which repair_design had buffered in two, and one
configuration net on met1 (559 against 400).

3. Result
=========

The stage's extraction after routing, with sign-off's rules, gave the
figures in this table. No sign-off run was made on this design.

=========================================  ================  ================
Figure                                     eco_09 (stage)    eco_10 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       -0.57             -0.31
Setup TNS at ss (ns)                       -2.99             -1.08
Accumulator acc_sum[33] to [38] (ns)       -0.06 to -0.41    -0.31 to +0.06
Worst scan output (ns)                     -0.57             -0.31
Other register endpoints under 0 ns        none              1 (-0.06)
Hold WHS at ff (ns)                        0.01              -0.02
Slew / capacitance pins at ss              1 / 1             0 / 0
Antenna nets after the last round          0                 4
Placed cells without taps and fill         80,231            80,386
=========================================  ================  ================

The worst accumulator path now starts at term_signed[0], whose clock no
leaf of a gate clone can advance, and it carries the hold step's buf_1
(0.17 ns). The scan output that misses is scan_out[2], whose last flop lies
982 um from its port buffer once the four near flops were taken. The
register endpoint under 0 ns is the new first flop of chain 4
(most_finalists[11]), whose scan-input path is longer since read_word[3]
left it, and whose hold cell added to it. The hold miss is a scan input of
slot_cfg[9], whose buf_1 was chosen for a 0.014 ns miss. The figures
without a stage entry were not measured by sign-off.
