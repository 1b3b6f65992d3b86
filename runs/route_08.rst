.. ============================================================================
.. route_08.rst : detailed route of place_13
.. ============================================================================

==============================================
route_08: detailed route of place_13
==============================================

The route stage ran on place_13's global route in the separate build
folder at 8 threads, twice.

1. First attempt (flow of 74f53e5)
==================================

The router reached no violation in its 15th iteration, after 31 minutes.
The first antenna round then found 166 nets that break a rule and added
712 diodes, and the incremental global route that legalizes them stopped
the stage on an assertion (signal 6)::

   Assertion '__n < this->size()' failed.
    7# grt::GlobalRouter::removeWireUsage(odb::dbWire*)
    8# grt::GlobalRouter::updateDirtyNets(...)
   10# grt::GlobalRouter::endIncremental(bool)

The routed database was not written. The antenna check of the second
attempt's database before its rounds (the same route, since the router
runs with a fixed seed at a fixed thread count) lists 50 trunk nets among
the 166, and trunk nets carry met5 wires, while the incremental route ran
with met4 as its top layer. In route_07 the same rounds had run without a
stop.

2. Second attempt (flow of 21ba1ba)
===================================

The incremental route of the antenna rounds now takes the range up to
met5, and the database is written before the rounds. The router again
reached no violation in its 15th iteration, and three antenna rounds
followed, each routed again to no violation::

   antennas: round 1, 166 nets break a rule
   antennas: 712 new diodes legalized with the padding
   antennas: round 2, 26 nets break a rule
   antennas: 132 new diodes legalized with the padding
   antennas: round 3, 5 nets break a rule
   antennas: 40 new diodes legalized with the padding
   [INFO DRT-0199]   Number of violations = 0.        (last round)

The stage took 53 minutes. The repair stage's extraction of this database
with sign-off's rules, before any repair (eco_14), gave setup WNS +0.04 ns
and TNS 0 at ss, hold WHS -0.03 ns, one slew pin (bank 1's addr0[7],
1.90 ns against 1.5) and one capacitance pin (0.18 pF against 0.15 at a
lane 0 cell output). On route_07's database the same extraction, at the
start of eco_13, had given setup WNS -0.57 ns. The table compares the
route with route_07.

====================================  ==========  ==========
Figure                                route_07    route_08
====================================  ==========  ==========
Violations after routing              0           0
Violations after the antenna rounds   0           0
Nets in antenna rounds 1 to 3         140, 18, 4  166, 26, 5
Diodes of the antenna rounds          711         884
====================================  ==========  ==========
