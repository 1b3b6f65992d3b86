.. ============================================================================
.. release_02.rst : release run on the design of signoff_04
.. ============================================================================

===================================================
release_02: release run on the design of signoff_04
===================================================

``signoff run signoff/guarana_nsd.toml --release -j 10`` ran on a checkout
of commit 6e82d56, on the built result of run signoff_04 (the same final
database, GDS and netlists), right after the sign-off run and alongside its
clock and view checks. The release bars admit no open item, so every row
of ``signoff/pending`` counts as a failure.

1. Verdict
==========

These lines are the command's own, per check.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 154 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  placement    4 of 4 items passed, 194 s
   FAIL  antenna      0 of 1 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  macros       11 of 11 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 564 s
   FAIL  electrical   11 of 19 items passed, 565 s
   FAIL  slack        46 of 48 items passed, 618 s
   PASS  corners      12 of 12 items passed, 618 s
   PASS  power        4 of 4 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  constrained  19 of 19 items passed, 896 s
   PASS  exceptions   3 of 3 items passed, 896 s
   FAIL  clocks       14 of 16 items passed, 896 s
   PASS  sdc          21 of 21 items passed, 897 s
   PASS  ir           2 of 2 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 1069 s
   FAIL  routing      5 of 6 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  lvs          11 of 11 items passed, 1336 s
   FAIL  drc          3 of 4 items passed, 2177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL guarana_nsd (not signed off): 24 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The release run failed on the same six checks as the sign-off run
(routing, antenna, drc, slack, clocks, electrical). The record check
passed: the run's figures agree with those that signoff_04 wrote to
``runs/signoff.csv``. Release 1.0 of guarana_nsd is therefore not signed
off, and its open items stand in ``signoff/pending`` with the figures of
signoff_04.
