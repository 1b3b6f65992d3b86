.. ============================================================================
.. cts_01.rst : clock trunk, balancing and repair after the tree
.. ============================================================================

=========================================================
cts_01: clock trunk, balancing and repair after the tree
=========================================================

``make cts`` ran the clock tree stage (``flow/scripts/clock_tree.tcl``) five
times on the placed database of f423dfc, with the trunk and balancing
scripts changed between runs. Each run stitches the scan chains, builds the
trunks from clk and hclk through the root gates, clones the enable gates,
balances the tree with delay cells and repairs timing with the SDC read
again. Latencies in the table were measured afterwards in one corner per
session, with wires estimated from the placement (met4 for clock nets) and
no derates. Slack figures are the flow's own, with both corners loaded and
the SDC's derates.

1. Cause and fix
================

Run 1 reached 4.21 ns at the slow corner before balancing. The clock path
of its latest register showed the cause::

     13    0.862    1.277    1.070    1.869 ^ clock_trunk_clk_spine/X (clkbuf_16)
      8    0.427    0.645    1.068    2.984 ^ clock_trunk_clk_feeder_0/X (clkbuf_16)

The ungated clk domain, with its 892 gate clones and leaf buffers spread
over the die, hung from one spine, whose net reached all 13 feeders. Each
feeder now gets its own spine at the driver, and the tile and feeder levels
have spans (400 and 800 um). The first buffer at the port drives the wire
to the centre alone. The latest arrival before balancing fell to 3.23 ns.

Run 2 balanced by comparing siblings, with delay guesses that were too
small (0.15 ns for a clkbuf_1 that measured 0.29 to 0.31 ns). Delay once
added is never taken out, so the overshoots raised the latest arrival round
by round, and errors of up to one delay cell added up over the levels. The
slow-corner skew after repair was 0.817 ns. Balancing now runs top down
towards the clock's latest arrival, giving each tree cell the delay that
the latest register below it can take, less what its ancestors took. Delay
cells are taken at the largest delay measured for their kind.

Run 3 stopped in repair with RSZ-3006. The gates had been set dont_touch to
keep their size, and a dont_touch load blocks buffering of its net. Only the
trunk, delay and leaf buffers are kept from repair now. Run 4 used mean
delay estimates and left an SRAM clock pin 0.375 ns past the target (four
delay cells above it). Run 5 takes the largest measured delay and allows
no overshoot.

2. Results
==========

The table gives the clk registers and SRAM clock pins.

=====  =======  ======  ======  ==============  ==============  =======  =======  =======
Run    Trunk    Delay   Gate    Slow arrivals   Fast arrivals   WNS      TNS      WHS
       buffers  cells   clones  (ns)            (ns)            (ns)     (ns)     (ns)
=====  =======  ======  ======  ==============  ==============  =======  =======  =======
1      280      767     892     not measured    not measured    -0.19    -0.38    0.04
2      401      899     892     2.961 - 3.778   1.148 - 1.443   -0.38    -0.54    -0.08
3      401      2,829   892     stopped         stopped         n/a      n/a      n/a
4      401      2,829   892     3.113 - 3.630   1.170 - 1.379   -0.37    -0.76    0.01
5      401      883     892     2.809 - 3.218   1.070 - 1.255   -0.19    -0.32    0.00
=====  =======  ======  ======  ==============  ==============  =======  =======  =======

Run 5 has a skew of 0.409 ns at the slow corner and 0.185 ns at the fast
corner, and an insertion delay of 3.218 ns, against 0.6 ns and 3.5 ns. Its
hclk latest arrival before repair was 1.937 ns. Repair after the tree
buffered 108 nets (553 buffers, most of them on the gate clones' enable
nets), inserted 42 setup buffers and 13 hold buffers. The 33 enable flops
that the floorplan left without scan were swapped to sedfxtp, and the eight
chains hold 14,602 flops (2,070 or 2,071 on each clk chain, 109 on hclk).

3. Not checked
==============

These figures use estimated wires. The routed figures come from the
sign-off SPEF (``make signoff``). Run 1's database was not kept, so its
latencies after repair were not measured.
