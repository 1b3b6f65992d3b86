.. ============================================================================
.. power_03.rst : enable gates behind root gates, judged at the tree stage
.. ============================================================================

=====================================================================
power_03: enable gates behind root gates, judged at the tree stage
=====================================================================

power_02 found most of the idle power in the free-running clock network,
whose trunk reaches the enable gates of registers clocked outside every
root gate. The RTL change of commit 772d6ae moves those registers behind
root gates, and this run judges it at the clock tree stage against the
release design at the same stage. The runs below used a checkout of
a9259ea, which holds the same RTL and specification on the tree of
69954b6.

1. Change
=========

Synthesis of the previous RTL gives 89 enable gates on the free clock (the
149 of power_02 count the routed netlist, where gates are cloned). The
change leaves 6, as this table gives (both columns from ``make synth``,
traced from ``clk`` through buffers only).

=====================================  ==============  ==============
Figure                                 Previous RTL    Changed RTL
=====================================  ==============  ==============
Root gates                             8               10
Enable gates                           754             754
Enable gates on the free clock         89              6
Flops                                  14,744          14,744
Flops on the free ``clk``              221             37
Gated flops                            98.40%          99.65%
=====================================  ==============  ==============

The deinterleaver queue and write side run on the deinterleaver pages
gate, whose enable also takes a page completion and, through one OR, the
lanes' byte flags. Every lane register except the gate's enable flop runs
on the lane gate, whose enable flop also takes the queue push and the
channel enable write, one cycle ahead of a slot start or a flag clear. The
CRC unit's check and result stages moved behind its gate, which also takes
the decoded-bit handshake. The core registers and the core side of the
register handshake get root gates of their own, enabled through an OR of
flops. The synchronizers, the gate enable flops, the handshake flags, the
dump queues' input registers and the CRC unit's input, event and verdict
flags stay on the free clock.

2. Checks of the change
=======================

The bench on the changed RTL passed all 12 runs (``signoff run --only
lock,design,bench``), and ``.ci/run`` on a clean checkout of a9259ea with
an empty HOME passed (bench 16 of 16, coverage, mutants, the bound check
and the layout branch) in about 29 minutes, beside a flow run. Each changed module was compared with its previous
version in a miter with shared inputs (yosys and SymbiYosys, every root
gate modelled as a clock enable, registers starting at zero and reset in
the first cycle). The scripts were kept outside the repository. The
results are given in this table.

=====================  ===================  ===============================  ==========================
Module                 Induction            Bounded run from reset           Planted fault
=====================  ===================  ===============================  ==========================
nsd_crc24q             closes at depth 3    no failure to cycle 11           fails at cycle 4
nsd_deint (with the    closes at depth 3    no failure to cycle 14           fails at cycle 5
write side and queue)
nsd_lane               does not close       no failure to cycle 22           fails at cycle 3
nsd_core_regs          closes               30 cycles, pass                  fails at cycle 2
nsd_cdc_handshake      closes               30 cycles, pass                  fails at cycle 1
=====================  ===================  ===============================  ==========================

The lane's proof is bounded only. It leaves nine pipeline registers out of
the register matching (the lane gate now loads them at extra edges), and
compares the lane's flush channel only while its flush request is valid,
since that output now changes in other cycles. The proofs take the SRAMs
as stand-ins that return equal data in both copies, and change inputs only
at clock edges. The wiring at the top is covered by the bench alone.

3. Tree stage
=============

Synthesis, floorplan, placement and the clock tree stage ran on the changed
RTL at 8 threads in a separate build. The tree stage built 445 trunk
buffers and 347 delay cells (release 1.0: 403 and 312) and its balance
gave a latest clk arrival of 3.246 ns at ss (3.209 ns). After the stage's
repair the setup slack was +0.02 ns (+0.10 ns), with no hold miss.

The idle power ratio was measured by ``make power-idle`` on each tree
stage's netlist, written without tap cells, with the parasitics that
placement estimates (the kit's wire resistance and capacitance, clock wires
as met4), at tt. The figures are given in this table.

=================================  =================  =================  =================
Figure (mW at tt)                  Release 1.0 tree   Changed RTL tree   Release 1.0 final
=================================  =================  =================  =================
Idle, standard cells               5.969              2.813              8.655
Idle, of it clock                  4.408              1.971              7.073
Full load, standard cells          33.262             32.091             41.836
Idle ratio                         17.95%             8.76%              20.69%
=================================  =================  =================  =================

The estimate at the tree stage reads 2.7 points below the routed figure of
the same design. The changed design was not routed, so its ratio on the
final netlist is not known, and R15 stays open until it is.

4. Not done
===========

Global routing, routing, the repair and fix stages and sign-off were not
run on the changed RTL. The combinational enable terms of the new and
extended root gates are timed only by the tree stage's analysis above.
