.. ============================================================================
.. route_03.rst : trunk guides on the grt_13 placement, stopped
.. ============================================================================

===========================================================
route_03: trunk guides on the grt_13 placement, stopped
===========================================================

The placement and clock tree of signoff_02 were routed again with the
trunk nets on guides of their own (``clock_guides.tcl``, commit 2cf4bd3).
Global routing (grt_14) gave 0 overflow, -0.30 ns setup and -0.06 ns hold
on its own parasitics after repair, and 4,481 + 1,668 + 771 + 312 + 93
diodes in five antenna rounds. The trunk router put the 723 trunk nets on
14,709 met4 and 19,725 met5 routing cells, with 891 cells over the trunks'
capacity (worst by 4 tracks, 534 of them at pin cells)::

   clock guides: 723 trunk nets on met4 and met5, 14709 routing cells of met4 and 19725 of met5, 6 rounds
   clock guides: 891 routing cells over the trunks' capacity (worst by 4 tracks), 280 met5 rows and 423 met4 columns with trunk tracks

1. Detailed routing
===================

The detailed router did not converge, and the run was stopped after its
15th iteration (about 40 minutes). The violations fell from 48,000 to
178 by the 11th iteration, then stayed at 152 to 153 while each iteration
took 5 to 13 minutes. Of the 178 left at the 10th iteration, 111 were
shorts and 67 spacing faults. Most met5 faults were shorts between trunk
nets at the level-2 node of the north-east quadrant, where the node lies on
bank 0 and every trunk's buffers were pushed to one point on its east
edge::

   Short  net:clock_trunk_clk_h1_74_clock net:clock_trunk_u_crc_u_gate_u_cell_h1_34_clock  (2226.98, 1435.70) - (2228.58, 1437.30) on met5
   Short  net:u_deint/bank_write_byte\[23\] net:clock_trunk_hclk_h1_7_clock  (2233.42, 1473.10) - (2235.02, 1474.70) on met5

The rest lay at the context macros' addr1 pin groups of route_02.

2. Findings and fixes
=====================

The run showed that the global router had also left 1,744 nets outside
the trunk with met5 guides (``bank_write_byte[23]`` above), and that every
trunk put its buffers on the same node points. The next run therefore got
the signal guides kept below met5 (``signal_guides.tcl``), each trunk's
nodes moved by a step of its own, nodes on an SRAM moved into the channel,
the hclk trunk over its own loads, and the SRAM rows stepped onto met3
tracks for the addr1 pin groups.
