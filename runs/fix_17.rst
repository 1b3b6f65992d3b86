.. ============================================================================
.. fix_17.rst : fix stage with a second pass on eco_15's database
.. ============================================================================

=========================================================
fix_17: fix stage with a second pass on eco_15's database
=========================================================

The fix stage ran at 8 threads on eco_15's routed database in the separate
checkout of b68fab9, with a second pass added to the script of fix_16, and
took 56 minutes. The first pass and its route repeated fix_16 exactly
(the same eight stronger drivers, 31 hold cells, route and three antenna
rounds of 12, 4 and 2 nets).

1. Second pass
==============

On the new wires the second pass made three drivers stronger and put two
hold cells in (5 cells legalized). The detailed router, in the same
session, routed the change without a violation in four iterations, and
three antenna rounds found 2, 2 and 1 nets and added 53 diodes. The
stage's extraction gave the figures in this table.

=========================================  ================  ================  ================
Figure                                     eco_15 (start)    fix_16            fix_17
=========================================  ================  ================  ================
Setup WNS at ss (ns)                       +0.14             +0.03             +0.03
Setup TNS at ss (ns)                       0.00              0.00              0.00
Hold WHS (ns)                              -0.05             +0.03             +0.03
Slew pins over (worst)                     1 (1.83 ns)       0 (1.42 ns)       0 (1.42 ns)
Capacitance pins over                      1                 1                 1
Antenna nets after the last round          3                 2                 2
Router violations                          0                 0                 0
=========================================  ================  ================  ================

The capacitance pin is still bank 1's dout1[22] (28.45 fF against 27.56
fF). The second pass did not see it: report_check_types with -violators
listed neither it nor the slew pins between 1.2 and 1.42 ns, which the
same report without the flag, over its worst 1,000 pins, marks VIOLATED
(OpenSTA on this database). The two antenna nets are lane 0's context
addr0[1] (25,596 drawn against 25,587 allowed) and addr0[6] (25,707
against 20,527), on met3 into the SRAM. The stage now reads the misses
from the worst 1,000 pins of each check, which on this database listed
dout1[22] and put a buf_4 at the pin, legalized with the two other
changed cells (9.3 um of displacement at most), and the second pass runs
up to nine antenna rounds; that version runs first in the release
checkout.
