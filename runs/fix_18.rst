.. ============================================================================
.. fix_18.rst : fix stage with the trunks routed ahead of the signals
.. ============================================================================

====================================================================
fix_18: fix stage with the trunks routed ahead of the signals
====================================================================

The fix stage ran at 8 threads on eco_15's database (the release build's
5_eco.odb, copied to a build of its own) in a checkout of commit 993b90e,
which adds to the stage of release 1.0 the trunk route of trunk_01's trial
7. After the first pass's repairs every trunk net took its met4 and met5
guides again (clock_guides.tcl), the 755 trunk nets were routed alone on
met3 to met5 in a session of their own (0 violations, 20.75 mm of met3,
98.4 mm of met4 and 108.9 mm of met5), their wires were copied in, and
the other nets were routed around them. The stage took 88 minutes and the
final stage ran after it. The run was stopped before sign-off.

1. Result
=========

The repairs of both passes repeated those of release 1.0 in kind (8 and 1
stronger drivers, 31 and 22 hold cells, the buf_4 at bank 1's dout1[22]).
The whole route ended without a violation after 44,486, 12,030 and 8,228
violations in its first three iterations. Antenna rounds found 35, 4 and 3
nets in the first pass, where release 1.0 had 12, 4 and 2, and 2, 2, 2, 2,
1 and 1 in the second, with none left. The stage's extraction at its end
gave +0.05 ns of setup slack, +0.03 ns of hold slack and no slew or
capacitance pin over.

The own layer check on the stage's database found the fault in this
table, beside the trunk figures.

===============================================  =====================  =====================
Figure                                           Release 1.0            fix_18
===============================================  =====================  =====================
Trunk nets without wires                         0                      7
Trunk wires below met4 over 2 um from a pin      4,479                  2,509
Worst such wire, distance from a pin (um)        517.57                 292.93
Trunk wire on met1 to met3 (mm)                  39.1                   25.1
===============================================  =====================  =====================

2. Cause and fix
================

The seven nets had wires in the trunk session's database and none in the
database written before the second pass's antenna rounds. The database
between the whole route and the first pass's antenna rounds was not kept,
so the step that lost them is not known. The trunk nets had no guides from
the whole route on, because their guides had been removed so that the
router would keep their wires. A trunk net whose wire an antenna round or
the second pass removes then has no guide to be routed again from. That is
the most likely cause, and it was not proven.

The stage now gives the trunk nets their guides back right after the whole
route (trunk_restore_guides in flow/scripts/trunk_route.tcl) and stops
with an error on any net with two or more terminals and no wire, after the
whole route and again before the database is written (trunk_check_routed).
On this run's database that check stops with "7 nets without wires". The
stage ran again as fix_19.

3. Not checked
==============

Sign-off, the clock check and the timing of the final database were not
run, since the seven open nets made them meaningless.
