.. ============================================================================
.. eco_15.rst : repair stage on route_08's database without gate cloning
.. ============================================================================

=======================================================================
eco_15: repair stage on route_08's database without gate cloning
=======================================================================

The repair stage of commit b68fab9 ran on route_08's routed database in the
separate build folder at 8 threads. Against eco_14, repair_timing clones no
gate. The final stage then ran on its result (6_final.gds written); no
sign-off run was made on it in this session.
The head's route_antennas.tcl differs from the one this run read only in
the guard around its checkpoint write, which the flow's stages always
take, but its content is a stage input, so ``make`` at the head runs the
repair stage again.

1. Steps
========

No scan output was within 0.3 ns of missing, so no chain was re-ended. The
SRAM step left 344 nets out of repair and made 106 drivers stronger.
repair_design resized 260 cells and inserted 21 buffers, as in eco_14. No
register launched earlier. repair_timing repaired 3 setup endpoints with
one resize and two load-splitting buffers, where eco_14 had cloned two
gates, and inserted 47 hold buffers. The skew step put 10 clkdlybuf4s25_2
cells and the hold step three cells. The antenna rounds found 44, 9 and 5
nets and added 174 diodes, and the check after the last round found 3.

2. Result
=========

The stage's own extraction after its route, with sign-off's rules, gave
the figures in this table.

=========================================  ================  ================  ================
Figure                                     route_08 (start)  eco_14 (stage)    eco_15 (stage)
=========================================  ================  ================  ================
Setup WNS at ss (ns)                       +0.04             -1.62             +0.14
Setup TNS at ss (ns)                       0.00              -92.82            0.00
Hold WHS (ns)                              -0.03             -0.01             -0.01
Slew / capacitance pins at ss              1 / 1             1 / 1             1 / 1
Antenna nets after the last round          --                2                 3
=========================================  ================  ================  ================

Setup meets at ss on the stage's extraction, for the first time on this
block. What the stage leaves is one slew pin (lane 0's place11346/A, 1.83
ns against 1.5), one capacitance pin (the repair buffer wire15160, 0.10 pF
against 0.08), hold at -0.01 ns and three antenna nets. These are the
stage's own figures; the sign-off run on this design is still to be made.
