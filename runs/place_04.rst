.. ============================================================================
.. place_04.rst : placement without the kit's adder map
.. ============================================================================

===============================================
place_04: placement without the kit's adder map
===============================================

The committed RTL near 0fd69fd was run with ``make place`` after the
changes of place_01: no adder map, padding of every cell in global
placement, ``global_connect`` after each placement step and no hard halos.
It reached the placed database, and ``make place-timing`` timed it at
ss_100C_1v60 with ideal clocks. The run place_03 (the same flow on earlier
RTL) also reached placement, but its database was replaced before it was
timed.

1. Results
==========

The table compares the two runs of the full RTL.

===========================  ==============  ==============
Figure                       place_01        place_04
===========================  ==============  ==============
Stage reached                3_4 (resized)   3_place
Placed cells (no taps)       53,508          62,155
Cell area                    758,595 um2     786,543 um2
WNS, clk                     -12.873 ns      -0.998 ns
TNS, clk                     -1063.706 ns    -3.318 ns
WNS, hclk                    +6.973 ns       +6.960 ns
Flops behind clock gates     not counted     13,844 of 14,494 (95.5%)
===========================  ==============  ==============

The early sign-off run on this database gave::

    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    SIGNOFF PARTIAL guarana_nsd (not signed off): 5 passed

2. Cause and fix
================

The stock place stage repairs slew, capacitance and fanout but not setup.
Twelve endpoints failed, most of them on paths from ``dump_data[64]``
through ``u_dispatch`` into the lane queues (``runs/place_paths_04.txt``).
A setup repair at both corners on this database, followed by detailed
placement, gave::

    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.57
    tns max -1.97

in 41 s. The repair is now a hook after the resizer step
(``place_repair.tcl``), ahead of detailed placement.

3. Not checked
==============

Routing, the clock tree and hold were not reached. The scan chains are not
stitched, so the chain check of ``scripts/check_floorplan.tcl`` fails.
