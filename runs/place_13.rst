.. ============================================================================
.. place_13.rst : synthesis with the accumulator adder mapped on its own
.. ============================================================================

=====================================================================
place_13: synthesis with the accumulator adder mapped on its own
=====================================================================

The flow of commit 74f53e5 built the design again from synthesis, in a
separate checkout and build folder at 8 threads, while eco_13 ran beside
it at 6 threads. Two changes need the new netlist and placement: the symbol
accumulator's adder is mapped by ABC as a module of its own (specification
section 11.1), and each ``clk`` scan chain begins and ends on the flops
nearest its scan ports (section 9). Both answer signoff_09's setup misses
at ss: the accumulator's top bits (-0.291 ns) and two ``scan_in`` paths in
mode func (-0.051 and -0.024 ns).

1. Synthesis
============

ABC maps each module to its best arrival and then recovers area on every
path up to the module's deepest one. In the symbol unit that path is the
nibble products (10.28 ns at ss_100C_1v60 with an ideal clock and no wires,
OpenSTA on the unit synthesized alone), and the accumulator's 39-bit adder
was mapped to 9.89 ns of maj3 chains beside it. Mapped as a module of its
own, the adder's path on the same unit measured 5.45 ns, for 1.8% more
cell area in the unit. On the full synthesized netlist of this run the
worst path into either lane's accumulator measured 5.84 ns in the same
way, and the worst register path of the block 10.10 ns (lane 0's
quadrature products). The synthesized netlist has 63,354 cells (63,313
before), with 2,593,308 um2 of cell area.

2. Scan chain ends
==================

The scan stitch logged these chain ends. The scan pins lie between x =
1,388 and 1,502 um at the south edge. In place_12 the chains began as far
as x = 107 um (chain 0) and the repair stage of eco_12 found last flops up
to 1,940 um from their port buffers.

=======  ======  =================  =================
Chain    Flops   First flop (um)    Last flop (um)
=======  ======  =================  =================
0        2,090   (1417, 151)        (1465, 755)
1        2,091   (1403, 170)        (1467, 760)
2        2,091   (1419, 173)        (1469, 758)
3        2,090   (1331, 140)        (1481, 752)
4        2,091   (1230, 107)        (1485, 749)
5        2,091   (1261, 143)        (1487, 760)
6        2,091   (1423, 428)        (1507, 752)
7 hclk   109     (1368, 1788)       (1565, 1835)
=======  ======  =================  =================

The last flops lie about 750 um north of the pins, since the nearest free
flops with an asynchronous reset stand there.

3. Placement, tree and global routing
=====================================

The table compares the stages with those of place_12 (its global route is
the row grt_23 of the run table).

========================================  ===============  ===============
Figure                                    place_12         place_13
========================================  ===============  ===============
HPWL after legalization (um)              3,184,068        3,152,760
Tree stage setup WNS before repair (ns)   -3.95            -1.61
Tree stage setup WNS / TNS (ns)           -0.42 / -1.51    +0.10 / 0.00
Tree stage hold WHS (ns)                  0.05             0.00
First global route, overflow              0                0
First global route, usage                 33.23%           32.59%
First global route setup WNS (ns)         -1.16            -1.07
First global route setup TNS (ns)         -47.11           -26.95
First global route hold WHS (ns)          -0.04            -0.13
End of stage setup WNS / TNS (ns)         -0.55 / -3.21    +0.06 / 0.00
Antenna diodes at global routing          9,370            9,763
========================================  ===============  ===============

The tree stage's remaining miss in place_12 was scan_out[0] (-0.42 ns),
which the new chain ends remove. The global route has no overflow, with
no allowance, and the trunk router put 784 trunk nets on met4 and met5
with 731 routing cells over the trunks' capacity, as in place_12.
