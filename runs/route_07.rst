.. ============================================================================
.. route_07.rst : detailed route of grt_22 without violations
.. ============================================================================

==================================================
route_07: detailed route of grt_22 without violations
==================================================

The route stage ran on the global route of grt_22 (place_12, flow of
0394194, which carries 23c766e's floorplan and routing scripts) in the
separate build folder at 8 threads. It is the first detailed route of this
block to end without a router violation.

The router reached no violation in its 9th iteration, against 52 after 40
in route_06 and 5 in route_05. Three antenna rounds followed, each routed
again to no violation::

   [INFO DRT-0199]   Number of violations = 0.        (iteration 8)
   antennas: round 1, 140 nets break a rule
   antennas: 605 new diodes legalized with the padding
   antennas: round 2, 18 nets break a rule
   antennas: 86 new diodes legalized with the padding
   antennas: round 3, 4 nets break a rule
   antennas: 20 new diodes legalized with the padding
   [INFO DRT-0199]   Number of violations = 0.        (last round)

==================================  ==========  ==========  ==========
Figure                              route_05    route_06    route_07
==================================  ==========  ==========  ==========
Violations after routing            5           52          0
Violations after the antenna rounds 5           172         0
Nets in antenna rounds 1 to 3       153, 19, 8  173, 24, 4  140, 18, 4
Diodes of the antenna rounds        894         967         711
==================================  ==========  ==========  ==========

With the banks back at a 0.11 um edge gap (review finding F15) and the
context SRAMs at 0.12 um, no met4 fault remained at an SRAM edge. Whether
the antenna check of the deck passes after the last round, with 4 nets
still breaking a rule at its start, is left to the sign-off run of this
design.
