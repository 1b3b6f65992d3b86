.. ============================================================================
.. eco_07.rst : repair stage on sign-off's extraction rules, stopped
.. ============================================================================

============================================================
eco_07: repair stage on sign-off's extraction rules, stopped
============================================================

The repair stage of commit d97c743 ran on route_07's routed database in the
separate build folder at 8 threads. It is the first to extract with the
kit's maximum-RC rules at the slow corner and its minimum-RC rules at the
fast corner, in place of the platform's nominal rules.

1. Parasitics
=============

On release_03's final database, with the flow's SDC and the same netlist,
the two sets of rules read these worst setup slacks at ss.

==========================================  ==============
Parasitics                                  Setup WNS (ns)
==========================================  ==============
Platform's nominal rules (eco_06's SPEF)    -0.68
Kit's max/min rules, sign-off's cut values  -0.811
Sign-off run signoff_06                     -0.811
==========================================  ==============

On route_07's database the stage then read -0.57 ns before repair. The
nominal rules had hidden 0.13 ns at the symbol accumulator, which is why
eco_06 left it for sign-off to find.

2. Repair
=========

repair_design fixed 61 slew and 3 capacitance misses (43 resized cells,
12 buffers). repair_timing, with a setup margin of 0.2 ns, reported scan_out[1] as its
worst endpoint in all 75 passes, made 12 resizes and 2 buffers, and left
25 endpoints under the margin, the worst at -0.574 ns::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_cfg/g_lane_port\[1\].lane_view\[918\]$_DFFE_PN0P_/Q
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The new step for the output ports put a buf_8 beside each of seven start
registers. The hold step then stopped the stage::

   Signal 11 received

3. Cause and fix
================

The hold step read a path object's slack after it had changed the netlist
and run the next timing query, which frees the paths of the one before.
Short sessions on route_07's database showed the same crash at the same
use, and none once each step copied its endpoints and slacks before the
first change (commit a29574f). The same commit moves the port step ahead of
repair_timing, gives the hold step its cell from measured gains, and delays
the clock of registers that still miss with time to spare at their outputs.
The stage wrote no database, so there are no figures after repair.
