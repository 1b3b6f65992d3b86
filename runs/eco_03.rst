.. ============================================================================
.. eco_03.rst : routed-database repair on the route of route_05
.. ============================================================================

==============================================================
eco_03: routed-database repair on the route of route_05
==============================================================

The repair stage ran again on the routed database of route_05 with the
script of commit f4a9fbb (8 threads), which reports a failed placement
check and ends each antenna round at 20 iterations. The repair and the
route of the whole block gave the same counts as eco_02 at every step. The stage wrote
its database, but the recipe's log check stopped on the ``[ERROR DPL-0033]``
line that check_placement prints before the script catches it. Commit
2a3eeeb lets that one line through when the log also holds FLW-0962, and
the recipe's last two steps (copying ``5_eco.odb`` and ``5_eco.sdc`` to
``build/guarana_nsd``) were then run by hand with the recipe's commands.

1. Repair and route
===================

The repair is the same as in eco_02 (110 slew and 14 capacitance
violations, 9 buffers and 85 resized cells; 1,393 setup endpoints, 31
clones, 190 resized cells and 40 pin swaps, setup not fully repaired; 30
hold buffers; 277 new or resized cells). The route of the whole block
converged from 47,556 to 3 violations, and the antenna rounds ran::

   antennas: round 1, 42 nets break a rule       (104 diodes)
   antennas: round 2, 7 nets break a rule        (52 diodes)
   antennas: round 3, 2 nets break a rule        (9 diodes)
   [INFO ANT-0002] Found 1 net violations.
   [WARNING DPL-0011] Padding check failed (64).
   [WARNING FLW-0962] eco: placement check failed: DPL-0033

The router's last report holds met4 spacing faults at the same SRAM pin
edges as route_05 (x = 126.01 and 664.21 um).

2. Timing on the stage's own extraction
=======================================

The stage extracts with the flow's rules before the repair and after the
route. This table gives the figures that it reported, for both corners
loaded in one session, so that they are only a guide to the sign-off run.

=======================  ==============  ==============
Figure                   Before repair   After route
=======================  ==============  ==============
Setup WNS (ns)           -5.01           -2.02
Setup TNS (ns)           -4,340.4        -256.5
Hold WHS (ns)            -0.14           0.02
Worst slew (ns)          7.92            2.87
Worst capacitance (pF)   1.12            0.47
=======================  ==============  ==============

The worst slew before the repair was at ``u_crc/_2635_/B2`` on the detoured
CRC net of route_05 (limit 1.5 ns), and after the route at
``clone16236/A``. The worst capacitance moved from ``place12370/X`` (limit
0.35 pF) to ``u_deint/u_write/_2688_/Y`` (limit 0.33 pF). The repair
reached the CRC unit's setup paths by cloning and resizing, but the
detoured nets keep their global routes. This database
was not signed off (section 3).

3. Rerun (eco_04)
=================

The sign-off routing check of eco_03's database found 1,807 met3
minimum-area faults and 3 met1 notches, where the router had reported 3
violations. ``extract_parasitics`` removes the router's patch shapes from
the wires: the route_05 database holds 8,958 patches, none are left after
an extraction of it, and eco_03's database, written after the stage's last
extraction, held none. Commit 6e82d56 writes the database before that
extraction and ends the route of the whole block at 30 iterations, and the
stage ran again (eco_04, 8 threads). It repeated eco_03's counts, and its
final database holds 9,013 patches. Its sign-off run is signoff_04, where
the routing check found 1 violation.
