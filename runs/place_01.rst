.. ============================================================================
.. place_01.rst : first placement of the full RTL
.. ============================================================================

==========================================
place_01: first placement of the full RTL
==========================================

The RTL of the working tree on top of 2a18b2b was run with ``make place``
under the stock ORFS synthesis settings (ABC speed script, the kit's adder
map). The run stopped in detailed placement, and its figures are those of
the resized database (``3_4_place_resized``) at ss_100C_1v60 with ideal
clocks.

1. Results
==========

The table gives the figures that the run reached.

===========================  ======================================
Figure                       Value
===========================  ======================================
Synthesized cells            50,983
Placed cells (no taps)       53,508
Cell area                    758,595 um2
WNS, clk                     -12.873 ns
TNS, clk                     -1063.706 ns
WNS, hclk                    +6.973 ns
Worst hold (ideal clocks)    -0.224 ns
Global placement             1,259 s, routability target not reached
                             (weighted congestion 1.096)
===========================  ======================================

2. Causes and fixes
===================

Detailed placement failed its own check::

    [WARNING DPL-0004] Placed in rows check failed (122).
    [ERROR DPL-0033] detailed placement checks failed.

The hard halo blockages of 4 um around each SRAM reached into the last row
below the north SRAMs, where tapcell had already put its cells. The halos
were removed, since tapcell cuts the rows 2 um around each SRAM, and only the
soft blockages in the channels inside each SRAM pair remain.

The worst setup path runs from ``u_symbol/chip`` to ``u_symbol/acc_sum[38]``
in 24.2 ns, through a chain of 13 ``fa_1`` and 8 ``ha_1`` cells of about
1.1 ns and 0.5 ns each. The kit's adder map turns the 39-bit accumulate into
a ripple carry. On the synthesized netlist with no wires, the three
settings compared as follows.

=================================================  ======  ===========
Synthesis                                          Cells   clk slack
=================================================  ======  ===========
Stock (ABC speed script, kit adder map)            50,983  -10.24 ns
No adder map, ABC speed script                     60,367  +1.23 ns
No adder map, ABC area script                      90,945  +3.48 ns
=================================================  ======  ===========

The second setting was taken, because the third passes the specification's
ceiling of 74,000 placed cells once placement buffers are added.

The global placer was seen to ignore padding per master (the movable area
was 733,033 um2 with and without it), so global placement now pads every
cell by one site, and the detailed placer pads the 192 pin-dense masters
alone. Buffers added by placement had no supply connections, which the
check of the flow through global placement reported (18,230 pins), so
``global_connect`` now runs after each placement and repair step.

3. Not checked
==============

Routing, the clock tree and hold were not reached.
