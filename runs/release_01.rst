.. ============================================================================
.. release_01.rst : release run on the design of signoff_02
.. ============================================================================

===================================================
release_01: release run on the design of signoff_02
===================================================

``signoff run signoff/guarana_nsd.toml --release -j 6`` ran on commit
82d568c, on the built result of run signoff_02 (the same final database, GDS, netlists and
SPEFs), after the supply feed points had been generated again and while
the sign-off run itself ended. The release bars admit no open item, so
every row of ``signoff/pending`` counts as a failure.

1. Verdict
==========

These lines are the command's own, per check.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  crossings    6 of 6 items passed, 197 s
   FAIL  antenna      0 of 1 items passed, 228 s
   PASS  placement    4 of 4 items passed, 234 s
   PASS  grid         7 of 7 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  parasitics   3 of 3 items passed, 459 s
   FAIL  electrical   9 of 19 items passed, 460 s
   PASS  corners      12 of 12 items passed, 464 s
   FAIL  slack        40 of 48 items passed, 464 s
   PASS  macros       11 of 11 items passed, 646 s
   PASS  exceptions   3 of 3 items passed, 729 s
   PASS  constrained  19 of 19 items passed, 729 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  sdc          21 of 21 items passed, 729 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  lvs          11 of 11 items passed, 1380 s
   FAIL  routing      5 of 6 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  rtl          7 of 7 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 1875 s
   FAIL  drc          3 of 4 items passed, 2314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL guarana_nsd (not signed off): 25 passed; failed: routing, antenna, drc, slack, electrical; not

The release run failed on the same five checks as the sign-off run
(routing, antenna, drc, slack, electrical). IR passed here with the new
feed points, and the record check found the run's 22 figures within 2% of
``runs/signoff.csv``. The failing items and their figures are those of
``signoff/pending`` and ``runs/signoff_02.rst``.

2. Own checks on the same result
================================

The own checks ran one by one on the same final database and netlist, with
their bad inputs. The table gives them.

=====================  =======  ===============================================
Check                  Result   Figure
=====================  =======  ===============================================
utilization            pass     46.13% at the floorplan
tracks                 pass     no wire on a reserved track
scan flush             pass     8 chains, 14,602 flops
xprop                  pass     no control output unknown after reset
bound                  pass     13 cycles from acceptance, 14 from the port
views                  pass     LEF, Liberty, netlist and SDC against the
                                routed design
clock                  fail     skew / insertion 2.035 / 5.089 ns at ss
layers                 fail     5,599 trunk wires below met4, 2,802 met5 shapes
padding                fail     52 sites taken by diodes
floorplan              fail     spacing only, the same 52 diodes
power                  fail     idle ratio 20.83%, gated flops 98.38%
=====================  =======  ===============================================

Every bad input failed its check for the planted reason
(``check-layout-bad``, ``check-netlist-sims-bad``, ``check-bound-bad``,
``power-idle-bad``, ``check-views-bad``). Since the design itself misses the
idle ratio, ``power-idle-bad`` (95.54% planted) does not show that the check
tells a passing design from a failing one. ``make signoff`` was not run as
one call: its three parts ran as separate calls on the same result.
