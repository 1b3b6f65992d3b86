.. ============================================================================
.. signoff_06.rst : recording sign-off run on the design of release_03
.. ============================================================================

=============================================================
signoff_06: recording sign-off run on the design of release_03
=============================================================

``make signoff-run`` (``signoff run --record``, 12 jobs) ran again on the
final database of release_03, alone on the machine, after signoff_05 had
been stopped by the out-of-memory killer. It wrote the run's figures to
runs/signoff.csv, which is committed with this record. Its verdict was the
release run's, less the record group, which a recording run does not
compare::

   SIGNOFF FAIL guarana_nsd (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every figure that both runs report is the same as in release_03: setup at
ss -0.811 ns over 11 endpoints, hold 0.014 ns at ff, one antenna net at
``g_lane[0].u_lane/u_ctx_hi/u_ram/addr0[1]``, 2 slew and 1 capacitance pins
at ss, and DRC, LVS, routing, clocks, IR, gate-level simulation, RTL match
and mutants passed. The own clock and view checks ran after it on its
sign-off parasitics.
