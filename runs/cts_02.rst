.. ============================================================================
.. cts_02.rst : symmetric trunk and leaf trees on the new floorplan
.. ============================================================================

===================================================================
cts_02: symmetric trunk and leaf trees on the new floorplan
===================================================================

The clock tree stage of 5b3abf5 (``flow/scripts/clock_tree.tcl`` with
``clock_leaf.tcl``, ``clock_trunk.tcl`` and ``clock_balance.tcl``) ran on the
placement of place_07 with 8 threads. The own clock check
(``scripts/check_clock.tcl``) then read the stage's database with wires
estimated from the placement, in mode func.

1. Cause and fix
================

In run signoff_01 the enable gates and leaf buffers drove up to 16 registers
directly, and 10,364 of 14,602 clock pins exceeded the 150 ps clock-pin
slew at tt_025C_1v80 (630 ps). Skew and insertion delay at ss_100C_1v60 were
0.625 and 3.643 ns after 883 delay cells.

The tree now halves the core in x and y three times below every root gate,
with a clkbuf_16 at each node, so paths from a root to its regions have the
same length and cells. Every register hangs on a leaf clkbuf_16 of at most
16 pins and 80 fF, below a unit (an enable gate, a clone of it, or a cluster
buffer) that drives only its leaf buffers. Delay cells (clkbuf_8) balance
what remains. The latest register's clock path at the slow corner shows the
seven stages::

   0.498 ^ clock_trunk_clk_chain_0/X (clkbuf_16)
   1.045 ^ u_cfg/u_gate/u_cell/GCLK (sdlclkp_4)
   1.590 ^ clock_trunk_u_cfg_u_gate_u_cell_h1_93/X (clkbuf_16)
   2.122 ^ clock_trunk_u_cfg_u_gate_u_cell_h2_91/X (clkbuf_16)
   2.545 ^ clock_trunk_u_cfg_u_gate_u_cell_h3_79/X (clkbuf_16)
   3.066 ^ u_cfg/enable_gate_123/GCLK (sdlclkp_4)
   3.413 ^ clock_leaf_u_cfg_enable_gate_123_0_1/X (clkbuf_16)

2. Results
==========

The table gives clk at each corner from the own clock check, with placement
parasitics (skew and latest arrival of the rising edge over the registers).

=============  ===========  ====================
Corner         Skew (ns)    Insertion delay (ns)
=============  ===========  ====================
ss_100C_1v60   0.390        3.252
tt_025C_1v80   0.224        1.839
ff_n40C_1v95   0.154        1.257
=============  ===========  ====================

The stage added 380 trunk buffers, 216 cluster buffers, 2,022 leaf buffers,
313 gate clones and 335 delay cells, and took about 6 minutes. After repair
the flow reported WNS -0.55 ns (``scan_out`` ports, whose scan port buffers
are new), TNS -1.20 ns and WHS +0.05 ns, with both corners loaded and
placement parasitics.

3. Open
=======

The insertion delay at ss leaves 0.25 ns to the 3.5 ns limit before
routing, and routing added about 0.4 ns in signoff_01. Clock-pin slew is
judged on the routed design only. The same stage ran again on the placement
of place_08, with the same scripts.
