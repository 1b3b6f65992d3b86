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

The routed spread is there before any repair. On the routed database of
signoff_14's run (the RTL of 772d6ae, before the repair stage), extracted
with the flow's own rules (OpenRCX, which on release 1.0 reads a median
about 0.2 ns earlier than the sign-off extraction at ss), the clk pins
spread from 2.963 to 3.897 ns (0.934 ns). The tree stage, timed with
0.23 fF/um, had every root domain's median within 0.1 ns of 3.6 ns. Routed,
the medians spread over 0.36 ns, from 3.203 ns (``u_deint/u_read``) to
3.561 ns (lane 1), and the latest pins are u_cfg's (3.897 ns). The routes
of the trunk nets thus differ by domain, which no estimate at the tree
stage shows.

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

3. Copies of the root gate, judged at global routing
=====================================================

A3 takes A2 and lets a root gate drive at most four first-level buffers,
with copies of the gate (same enable and test enable) beside it for the
rest, since the u_cfg gate alone drove nine. Only u_cfg took copies (four
gate clones more than A2). At the tree stage A3 met the insertion limit
with the corrected wire model: 3.048 / 3.277 / 3.470 ns (min, median, max)
and 0.423 ns of skew at ss, 0.231 ns at tt and 0.161 ns at ff, with setup
+0.10 and hold -0.05 ns after the stage's repair.

A3 was committed on a separate branch (accbcab, not merged) and taken
through global routing with ``make grt`` at 8 threads. Its synthesis,
floorplan and placement results were copied from signoff_14's build (the
same RTL and scripts, so their content keys matched and make ran only the
tree stage and global routing).
Its global routing was set against that checkout's own (the base tree,
signoff_14's run), both read by the own clock check with parasitics from
the global routes (``CLOCK_PARASITICS=global_routing``, mode func), as this
table gives.

=================================  ======================  ======================
At global routing                  Base tree (signoff_14)  A3 (accbcab)
=================================  ======================  ======================
Setup / hold after repair (ns)     -0.11 / +0.03           -0.16 / -0.10
clk at ss: earliest / latest (ns)  3.137 / 3.661           2.864 / 3.709
Skew at ss / tt / ff (ns)          0.524 / 0.332 / 0.255   0.846 / 0.652 / 0.496
Worst clock-pin slew ss / tt (ns)  0.181 / 0.117           0.249 / 0.147
Hold repair of the stage           minutes                 about 50 minutes
=================================  ======================  ======================

On the global routes A3 is worse on every clock figure. The enable gate
copies that drive their registers directly are weak drivers (sdlclkp_4),
so their delay follows the routed wire of each small net, which the
placement estimate had set at a uniform 0.17 fF/um. Its clock-pin slew at
tt is at the 150 ps limit already. A3 is therefore not taken further.

4. Not done
===========

None of the changes is in the flow, and no trial was routed to the end.
The routing of A3 was stopped to keep the cores for signoff_14's run. The
repair stage's useful skew (clkdlybuf4s25_2 cells and earlier leaf nets),
which made release 1.0's latest pin, is not bounded by the skew and
insertion limits in the present flow. A repair of the routed tree (delay
cells set from the routed arrivals of each domain) was not tried. The hold misses of A and A2 after the stage's repair
(-0.04 and -0.03 ns) were not followed up, and the slew of A2 is an
estimate from placement.
