.. ============================================================================
.. eco_01.rst : test of the routed-database repair
.. ============================================================================

==============================================
eco_01: test of the routed-database repair
==============================================

``flow/scripts/route_eco.tcl`` ran twice, in a scratch flow folder with 4
threads, on the routed database of signoff_02 (``5_route.odb``), the second
time with its antenna round on the detailed router's layer range. It is not
part of the flow's chain.

1. What ran
===========

Extraction with the flow's RCX rules read the design at -3.31 ns setup,
-0.79 ns hold and -33.39 ns TNS. ``repair_design`` found 58 slew and 10
capacitance violations (36 cells resized, 11 buffers in 47 nets), and
``repair_timing`` resized 24 cells, cloned 4, split 2 loads and inserted
376 hold buffers for 472 hold endpoints, without repairing every setup
path (RSZ-0062). Legalization moved only the 446 new or resized cells.
901 nets lost their wires and were routed again globally, and the signal
guide step moved 2,705 met5 guides of 1,769 nets to met3::

   eco: 446 new or resized cells
   eco: 901 nets rerouted

2. Result
=========

Both runs stopped in detailed routing on diagonal wires that the router
cannot read, on nets that the repair had not touched as well as on
rerouted ones. The first run reported them in its first detailed route,
went on to an antenna round (691 diodes) and stopped in the second; the
second run, with the met5 signal guides moved, stopped in its first::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(125.35, 1488.86) end=(126.04, 1490.71), layer met4 on net net61
   Error: route_eco.tcl, 111 DRT-1010

The cause was not found. The repair therefore stays outside the chain, and
the last timing, slew and capacitance misses of a routed design are not
repaired on the routed database.
