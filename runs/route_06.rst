.. ============================================================================
.. route_06.rst : detailed route of grt_21, bank west edges blocked
.. ============================================================================

===================================================================
route_06: detailed route of grt_21, bank west edges blocked
===================================================================

The route stage ran on the global route of grt_21 (place_11, flow of
b4a2f5c) in the product build folder at 8 threads. It ended with 172
router violations, every one a met4 short between a wire and a
reserved-track blockage beside the west edge of a bank.

1. Result
=========

The router reached 52 violations after 40 iterations, against 5 in
route_05. Three antenna rounds followed, and each route after them ended
with more shorts of the same kind::

   [INFO DRT-0199]   Number of violations = 52.       (iteration 40)
   antennas: round 1, 173 nets break a rule
   antennas: 793 new diodes legalized with the padding
   antennas: round 2, 24 nets break a rule
   antennas: 130 new diodes legalized with the padding
   antennas: round 3, 4 nets break a rule
   antennas: 44 new diodes legalized with the padding
   [INFO DRT-0199]   Number of violations = 172.      (last round)

The report places all 172 at two x positions::

   violation type: Short
     srcs: obstruction:  net:net2492
     bbox = (2383.1100, 198.0700) - (2383.4100, 198.3700) on Layer met4

=========================  ==========  ==========
Place (x in um)            After       After the
                           routing     antenna rounds
=========================  ==========  ==========
1826.51, banks 0 and 2     4           10
2383.11, banks 1 and 3     48          162
=========================  ==========  ==========

The diodes of the rounds were legalized with the padding, and none of the
rounds stopped.

2. Cause
========

The floorplan of place_11 put the banks' west edges 0.69 um east of a
reserved met4 track. That track's blockage is then the first met4 shape
outside the 148 used west-edge pins of the banks, and the next free track
lies 1.61 um out. The router reached the pins on the blocked track. The
edge-track rule of a2c07ff allowed a gap of up to 0.10 um over the pin or
from 0.45 um clear of it, and so excluded the banks' 0.11 um of signoff_04,
which had routed clean. This is review finding F15.

3. What follows
===============

The edge-track rule now admits an overlap of up to 0.12 um, needs 0.465 um
for a clear track (a via3's met4 pad beside the pin, F16) and never a
reserved track first outside a pin. The floorplan check fails place_11's
floorplan on 296 pins by it (148 at a reserved track, 148 at 0.450 um). A
new placement with that rule (place_12) was started. The repair stage of
the chain continues on this route for its timing figures.
