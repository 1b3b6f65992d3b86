.. ============================================================================
.. cts_03.rst : routed trunk capacitance and a shallower leaf level
.. ============================================================================

===================================================================
cts_03: routed trunk capacitance and a shallower leaf level
===================================================================

The own clock check fails at ss_100C_1v60 in every routed run: release 1.0
(signoff_12) gave 1.105 ns of skew and 4.171 ns of insertion delay against
0.6 and 3.5 ns, while its clock tree stage had estimated 0.355 and 3.247 ns.
This record finds where the 0.9 ns between the tree stage and the routed
design come from, and judges two changes of the tree stage on the placement
of the RTL of 772d6ae. None of them was routed.

1. Routed trunk against the tree stage's estimate
=================================================

The tree stage times the trunk nets with the platform's met4 capacitance,
0.148 fF/um (``set_wire_rc -clock -layer met4``). On release 1.0's final
database the wire of every trunk net was summed by layer and set against
the wire capacitance that the sign-off extraction gave it at ss, as this
table gives (means per net).

=======  ====  ================  ===============  ============  ==============
Level    Nets  Tree stage (pF)   Routed (pF)      Routed/est.   Routed fF/um
                                                  length
=======  ====  ================  ===============  ============  ==============
chain    2     0.086             0.105            1.05          0.171
h1       26    0.156             0.228            1.03          0.210
h2       94    0.084             0.127            1.17          0.191
h3       279   0.058             0.092            1.17          0.203
=======  ====  ================  ===============  ============  ==============

The routed trunks are on met4 and met5 for 78% (h3) to 97% (h1) of their length, but
carry 0.19 to 0.21 fF/um against the 0.148 of the estimate, and the lower
levels are 17% longer than their Steiner estimate. The trunk thus carries
about 1.5 times the capacitance that the tree stage balanced, so every
stage is slower, and most where the trunk is longest.

Timed with 0.23 fF/um for clock wires (0.20 fF/um times the 1.15 of the
length), the tree stage's own database gives the routed median and upper
tail closely, as this table gives (register and SRAM clock pins at ss,
func, no derates, 14,651 pins).

=================================  ======  ======  ======  ======  ======
Release 1.0 at ss (ns)             min     p1      median  p99     max
=================================  ======  ======  ======  ======  ======
Tree stage, met4 estimate          2.891   2.915   3.046   3.205   3.247
Tree stage, 0.23 fF/um             3.357   3.390   3.563   3.780   3.829
Routed, sign-off SPEF              3.067   3.138   3.481   3.850   4.171
=================================  ======  ======  ======  ======  ======

Both tails of the routed spread are made after the tree stage. The latest
pin (lane 1's ``slot_cfg[37]``, 4.171 ns) sits behind one of the repair
stage's clkdlybuf4s25_2 cells, which gave it 0.488 ns of useful skew for
setup. The earliest pins (``u_deint/u_write/last_column_q[31]``, 3.067 ns)
are in the deinterleaver book domain, whose first trunk net has 12 loads
and 0.233 pF in the final database against 6 loads and 0.327 pF after the
tree stage. What changed that net was not traced.

2. Tree-stage trials
====================

Each trial ran the tree stage alone at 4 threads on the placement of the
RTL of 772d6ae (the placement of power_03), from copies of the flow scripts
kept outside the repository. The base trial repeats power_03's tree
exactly. Arrivals were read at ss and tt with clock wires at 0.23 fF/um.

A0 times the tree stage with clock wires at 0.23 fF/um in place of the met4
estimate, so that balancing aims at the routed delays. A and A2 also take
out the leaf level. Every enable gate copy drives its registers directly,
bounded at 30 fF (A) or 38 fF (A2), and every cluster of a root's own
registers gets one clkbuf_8 bounded at 50 fF (A) or 55 fF (A2), in place of
a clkbuf_4 over clkbuf_16 leaf buffers. The results are given in this
table.

=================================  ========  ========  ========  ========
Figure                             base      A0        A         A2
=================================  ========  ========  ========  ========
Trunk buffers                      445       445       1,131     925
Cluster buffers                    209       209       591       545
Leaf buffers                       2,097     2,097     0         0
Gate clones                        403       403       3,286     2,443
Delay cells                        347       481       923       420
ss min (ns)                        3.392     3.470     3.320     3.232
ss median (ns)                     3.605     3.659     3.522     3.427
ss max (ns)                        3.876     3.876     3.780     3.653
ss skew (ns)                       0.484     0.406     0.460     0.421
tt max / skew (ns)                 ..        ..        ..        2.079 / 0.239
Worst clock-pin slew at tt (ns)    0.108     ..        ..        0.130
Setup / hold after repair (ns)     +0.02 /   0.00 /    +0.05 /   +0.01 /
                                   +0.02     +0.02     -0.04     -0.03
=================================  ========  ========  ========  ========

Balancing against the corrected wire model (A0) takes skew from 0.484 to
0.406 ns but leaves the insertion delay at 3.876 ns, since the latest
branch sets it. Taking out the leaf level gains 0.22 ns at ss in A2, less
than the 0.3 to 0.4 ns of the leaf buffer itself, because three to six
times as many units load the trunk. The u_cfg root gate then drives nine
first-level buffers (0.092 pF, 0.76 ns at ss), and a first-level buffer
0.33 pF (0.72 ns). At the tree stage the fastest register in any trial is
at 3.23 ns, so a 3.5 ns insertion limit after routing would need every
stage of the present tree to be faster, not only the latest branch.

3. Not done
===========

No trial was routed, and none of the changes is in the flow. The repair
stage's useful skew (clkdlybuf4s25_2 cells and earlier leaf nets), which
makes both routed tails, is not bounded by the skew and insertion limits in
the present flow. The hold misses of A and A2 after the stage's repair
(-0.04 and -0.03 ns) were not followed up, and the slew of A2 is an
estimate from placement.
