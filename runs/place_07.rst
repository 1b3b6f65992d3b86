.. ============================================================================
.. place_07.rst : floorplan with routing bands and the new placement
.. ============================================================================

==================================================================
place_07: floorplan with routing bands and the new placement
==================================================================

``make synth floorplan place`` ran on the RTL and scripts of 24fb39a (the
CRC flag gate fix of 9033568, the memory naming fix in synthesis and the new
floorplan), with 8 threads. The floorplan check
(``scripts/check_floorplan.tcl``) ran on the placed database.

1. Cause and fix
================

In run signoff_01 the north macros' read-port pins (``addr1[3:1]``, ``csb1``)
lay 1 um inside the core edge under the grid rails, facing away from the lane
logic. That one cause gave the 14 overflow cells of global routing, the 20
router violations, the LVS short and most deck violations.

Every macro is still turned by 90 degrees, so that its met4 data pins stay
on vertical edges clear of the reserved tracks. The orientation now puts the
read end, with ``csb1`` and most ``addr1`` bits, towards the central band,
the read data towards the pair's inner channel, and the write end, with the
nine write controls, towards a routing band along the core edge. The bands
hold no rows. Rows are cut around each macro to the first routing cell edge
2 um away. The floorplan script counts the used pins on every macro edge and
the routing tracks of the channel in front of it, and stops below twice the
pins. The log of the run gives, for example::

   floorplan: u_deint/u_bank_0/u_ram   west    40 pins, channel  765.98 um, 2331 tracks
   floorplan: u_deint/u_bank_0/u_ram   north    9 pins, channel   28.36 um,   41 tracks
   floorplan: routing bands 30.22 um (south) and 28.36 um (north)

The outline is the frozen one, set in the configuration. Synthesis of the
new RTL gave 682,138 um2 of standard cells, which is 46.13% of the core with
the macros.

2. Results
==========

The table compares the last placement of the old floorplan with this one,
both at ss_100C_1v60 with ideal clocks as the flow reports them after
detailed placement.

==================================  ===============  ===============
Figure                              place_06         place_07
==================================  ===============  ===============
Commit                              e08abd7          24fb39a
Synthesized cells                   60,389           61,619
Utilization at the floorplan        46.01%           46.13%
Setup WNS / TNS (ns)                -0.107 / -0.221  -0.084 / -0.244
Global placement time               about 35 min     37 min
Floorplan check                     pass             pass
==================================  ===============  ===============

The floorplan check passed on the placed database: 636 reserved tracks
blocked, the closest used met4 pin 1.030 um from a reserved track, 25,071
padded cells, 14,568 scan flops.

3. What followed
================

The clock tree stage ran on this placement (cts_02), and its global routing
failed with 31 cells of overflow at the macro ends that lay on routing cell
edges (grt_11). The floorplan was changed for that, and the design placed
again in run place_08.
