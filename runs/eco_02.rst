.. ============================================================================
.. eco_02.rst : routed-database repair, cause of DRT-1010 and first full run
.. ============================================================================

==================================================================
eco_02: routed-database repair, cause of DRT-1010 and first run
==================================================================

The repair stage on the routed database (``flow/scripts/route_eco.tcl``,
``make eco``) had stopped in eco_01 on diagonal wires (DRT-1010). Three
probe runs on the routed database of signoff_02, with 4 threads in a
scratch flow folder, found the cause, and the stage then ran in the flow on
the route of route_05 (commit 6f36362, 8 threads).

1. Cause of DRT-1010
====================

The first probe scanned every net's wire after each step of the eco_01
sequence (extraction, incremental global route, repair_design,
repair_timing, legalization, wire removal, guide move) and found no
diagonal segment in the database at any step. Each of the 110 nets that eco_01 named and that
existed before the repair holds an extended wire point (POINT_EXT), 1,590
nets in all. The error pairs the start of one path with the end of the next
path that ends in such a point::

   path met4 (125350 1875100) (125350 1876270)
   path met4 (125350 1876270) (126040 1876270 ext)
   [ERROR DRT-1010] ... begin=(125.35, 1875.1) end=(126.04, 1876.27), layer met4 on net clock_leaf_clk_11_0_clock

So the detailed router misreads such wires when a new session reads them
from the database. The antenna rounds of the route stage never met it,
because they run in the session that drew the wires.

2. What a new session routes
============================

With the 1,573 nets holding extended points unrouted, the
router no longer stopped (second probe), but its first iteration ended with 782,989
violations, with track assignment over every net's guides. With the
guides of every net that kept its wires removed (third probe), track
assignment covered only the 2,500 or so nets left to route, yet the first
iteration still ended with 784,977 violations. A new session of the router
therefore routes every net again, whatever is drawn. The stage now removes
every signal wire, keeps the guides (new ones for the nets that the repair
changed) and routes the whole block with the route stage's arguments and
antenna rounds. A net with more than one pin and no guide stops it.

3. First run (eco_02)
=====================

The extraction of the route_05 database read -5.01 ns setup (TNS -4,340
ns) and -0.14 ns hold. The repair then ran::

   [INFO RSZ-0034] Found 110 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 75 nets.
   [INFO RSZ-0094] Found 1393 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco: 277 new or resized cells

Rebuffering failed on the driver of the detoured CRC net of route_05
(RSZ-0075 on ``place12370/X``). The route of the whole block converged
from 47,556 to 3 violations in 21 iterations, and the three antenna rounds
found 42, 7 and 2 nets, each round holding 4 to 6 violations from its
10th iteration on. The stage then stopped on the placement check, because
the rounds' diodes took 64 padding sites, and no database was written::

   [WARNING DPL-0011] Padding check failed (64).
   [ERROR DPL-0033] detailed placement checks failed.

The placement check now reports its failure and the padding check judges
the final database (commit f4a9fbb), and the antenna rounds of this stage
end at 20 iterations. The run that follows is eco_03.
