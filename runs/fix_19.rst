.. ============================================================================
.. fix_19.rst : fix stage with the trunks routed first and their guides back
.. ============================================================================

=========================================================================
fix_19: fix stage with the trunks routed first and their guides back
=========================================================================

The fix stage ran again on eco_15's database, at 8 threads in the checkout
of commit 50a109b (the flow of 035f8f8 on the RTL of release 1.0), with the
trunk nets' guides restored after the whole route and the check for nets
without wires. It took 95 minutes, and the final stage ran after it.

1. Result
=========

The first pass repeated fix_18 up to the whole route, which ended without
a violation after 13 iterations. The trunk nets took back 23,559 guides,
and the check found no net without a wire. The antenna rounds found 35, 3
and 2 nets. The second pass made one driver stronger and put 17 hold cells
in, and its rounds found 2, 2, 2, 1, 1, 1 and 1 nets and none in the last.
The stage's extraction at its end gave +0.05 ns of setup slack, +0.03 ns
of hold slack and no slew or capacitance pin over, and the check found no
net without a wire.

The own layer check and the summed trunk wire on the final database are
given in this table.

===============================================  =====================  =====================
Figure                                           Release 1.0            fix_19
===============================================  =====================  =====================
Trunk nets without wires                         0                      0
Trunk wires below met4 over 2 um from a pin      4,479                  2,569
Worst such wire, distance from a pin (um)        517.57                 292.93
Trunk wire on met1 to met3 (mm)                  39.1                   25.5
===============================================  =====================  =====================

2. Clock
========

The trunks routed first on met3 to met5 carry more capacitance than those
routed with the signals. On the kit's maximum-RC extraction at ss
(OpenRCX with sign-off's cut resistances, the same rules as the fix
stage), the net from the clock port's buffer to the root gates rose from
0.234 to 0.262 pF, and the latest arrival along lane 0's path from 3.421
to 3.500 ns. Over all 14,651 sinks, the earliest and latest arrivals moved
from 3.067 and 4.171 ns to 3.130 and 4.277 ns. The sign-off parasitics'
figures are in signoff_13 (ss 1.147 / 4.277 ns of skew and insertion
delay, against 1.105 / 4.171 ns for release 1.0).
