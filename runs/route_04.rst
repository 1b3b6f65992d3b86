.. ============================================================================
.. route_04.rst : spread trunk nodes and stepped rows, stopped
.. ============================================================================

=========================================================
route_04: spread trunk nodes and stepped rows, stopped
=========================================================

The floorplan with the SRAM rows stepped onto met3 tracks (0.19 um north,
0.29 um south) was placed again, and the clock tree was built with each
trunk's nodes moved by its own step of a 6 x 6 grid of 13.8 um, nodes on an
SRAM moved 48.3 um into the channel, and the hclk trunk over its own loads.
The tree stage balanced clk at 3.198 ns and hclk at 1.903 ns (3.164 and
2.373 ns before) with 297 delay cells (308 before).

1. Global routing (grt_15)
==========================

The first two attempts stopped in the first antenna round on GRT-0228, a
routing edge whose usage read 65535: with jumpers (509 jumpers, 4,463
diodes) and with diodes only (5,017 diodes). The stage now routes the block
again in full before the antenna repair, and the third attempt passed:
-0.51 ns setup and +0.05 ns hold on global-route parasitics after repair,
no overflow, and 5,218 + 1,954 + 806 + 333 + 115 diodes in five rounds.
The trunk router left 858 routing cells over the trunks' capacity (worst
by 4 tracks, 501 of them at pin cells), and 2,465 met5 guides of 1,680 nets
outside the trunk were moved to met3::

   clock guides: 721 trunk nets on met4 and met5, 15282 routing cells of met4 and 18242 of met5, 6 rounds
   clock guides: 858 routing cells over the trunks' capacity (worst by 4 tracks), 218 met5 rows and 423 met4 columns with trunk tracks
   signal guides: 2465 met5 guides of 1680 nets outside the trunk moved to met3

2. Detailed routing
===================

The violations after each iteration were 58,948, 17,106, 15,588, 2,276,
615, 481, 426, 373, 317, 258, 255, 234 and 219, with iterations of 7 to 13
minutes at first and about 4 minutes later. The run was stopped after the
13th. At the 10th, 130 of the 255 faults were shorts and 125 spacing
faults, in two places:

- met5 over bank 0 (x 1,800 to 2,250 um, y 1,200 to 1,450 um): signal
  nets crossing the macro on met5 against trunk nets and the met5 straps.
  Their met3 guides cross the SRAM, which blocks met1 to met4, so the router
  took met5 anyway::

     Short  net:u_deint/u_write/accept_q\[0\]\[29\] net:clock_trunk_clk_h2_79_clock  (2009.86, 1381.30) - (2011.46, 1382.90) on met5

- met4 at the west edge of lane 0's ctx_hi macro (x = 125.73 to 126.01 um),
  one spacing fault at each of about 40 data pins.

The addr1 pin groups of route_02 no longer appear as shorts with the
reserved-track blockage.

3. Cause and fix
================

Global routing had sent the signal nets across the SRAMs on met5 although
their range ended at met4: with met5 in the clock range, 1,710 nets outside
the trunk had met5 guides. A global route of the same tree with met5 left
out of both ranges gave no overflow, no such net and 3.7% more wire
(6,368,596 against 6,142,628 um). The next run routes globally on met1 to
met4 alone, and the trunks get their met4 and met5 guides afterwards.
