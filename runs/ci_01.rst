.. ============================================================================
.. ci_01.rst : CI on a clean checkout
.. ============================================================================

==============================
ci_01: CI on a clean checkout
==============================

``bash .ci/run`` ran on a fresh clone of ad822b5 with an empty HOME and an
empty ``build/``, beside a read-only copy of the locked limits. It exited 0
after 48 min 14 s of wall time, while other flow runs shared the machine.
The steps and their results are given in this table.

============================================  ======================================
Step                                          Result
============================================  ======================================
model self-checks, case check                 11 tests OK, cases match the generator
``signoff --only lock,design,bench,mutants``  lock, design, bench (16 of 16) and
                                              mutants (2 of 2) pass
``check_setup`` after global placement        pass in ``func`` and ``shift``
``signoff --early`` on the placed database    exceptions 3/3, constrained 19/19,
                                              sdc 21/21, placement 2/2
floorplan and scan check                      open on chains, every other check
                                              passes
============================================  ======================================

Most of the time goes to the timing-driven placement that the early run and
the floorplan check read, about 35 minutes at 62,000 cells. The run is
above the 20-minute aim and within the 180-minute limit.
