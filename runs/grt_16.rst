.. ============================================================================
.. grt_16.rst : global routing on met1 to met4 alone
.. ============================================================================

=============================================
grt_16: global routing on met1 to met4 alone
=============================================

The tree of route_04 was routed globally with met5 left out of both the
signal and the clock range (commit 14a7b2f), so that no net crosses an SRAM
on met5 and the trunks get their met4 and met5 guides afterwards.

1. Results
==========

The first route had no overflow. On its parasitics the design read
-3.74 ns setup, -0.75 ns hold and -481.51 ns TNS, against -0.96, -0.05
and -90.05 ns with met5 in the clock range (grt_15): the estimate now
takes the trunk nets on met1 to met4 with their detours, while the
detailed router gets them on met4 and met5. Repair resized 220 cells,
inserted 101 buffers and 12 hold buffers, and ended at -3.52 ns, -0.57 ns
and -91.35 ns, with RSZ-0062 and RSZ-0064.

The full route before the antenna repair then ended with one overflowing
edge on met3 and one on met4 after 30 overflow rounds, and the stage
stopped (GRT-0116)::

   met3            586756        177875           30.31%             1 /  0 /  1
   met4            279210         58186           20.84%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

2. What follows
===============

That route now gets 100 overflow rounds. The repair at this stage works
from the global router's trunk routes, not from the trunk guides, so its
setup and hold figures overstate the clock skew; the hold buffers it
inserts on that estimate are a weakness of this stage until the trunk
guides' own parasitics reach the repair.
