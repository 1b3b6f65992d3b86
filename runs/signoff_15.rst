.. ============================================================================
.. signoff_15.rst : repair and fix stages changed after signoff_14; not finished
.. ============================================================================

==========================================================================
signoff_15: repair and fix stages changed after signoff_14 (not finished)
==========================================================================

The run rebuilt the repair, fix and final stages of signoff_14's design
(RTL of 772d6ae) with the changes of commit 145ac2e to
``flow/scripts/route_eco.tcl``, ``flow/scripts/route_fix.tcl`` and the new
``flow/scripts/hold_cells.tcl``, which answer the three causes of
signoff_14's failures (``runs/signoff_14.rst``, section 2). The stages up to
routing were signoff_14's own results: its build folder was copied, and
``make signoff`` in a checkout of 145ac2e at signoff_14's path found the
same stage keys for synthesis to routing and started at the repair stage
(8 threads, 08:54 UTC). It did not reach sign-off: the fix stage aborted.
No sign-off figure of this design exists beyond signoff_14's.

1. Repair stage (145ac2e, 08:54 to about 09:45 UTC)
====================================================

Read from the stage's log (``5_4_eco.log``):

- Chain ends. No scan flop with a reset lies within 450 um of the scan port
  buffers (the nearest are about 700 um away, lane 1's configuration
  registers), so the step moved no chain end. Every ``clk`` chain kept its
  last flop from the stitching, a ``u_cfg`` register with a reset 735 to
  749 um from its port buffer, and took a buf_8 beside it.
- Late clock. 40 clkdlybuf4s25_2 cells, 8 of them for two pins within
  20 um of each other, each placed between its pins (signoff_14: 31
  cells, one of them for two pins 197 um apart).
- Hold. 16 cells. The two scan-input paths of signoff_14's failure took a
  clkdlybuf4s25_1 each (gain 0.152 ns at ff, cost 0.52 ns at ss) against
  setup slacks of 0.869 and 0.827 ns, marked as mending part of the miss
  (-0.159 and -0.104 ns on the stage's budgets). With sign-off's budgets
  signoff_14's final database read those misses as about -0.10 ns
  (0.28 ns of hold with its 0.38 ns cells, OpenSTA with sign-off's
  effective SDC and parasitics at ff).
- After its route, on its own extraction and the flow's SDC: setup -0.19 ns,
  hold -0.03 ns, total negative setup -0.23 ns (signoff_14: -0.39 / -0.29 /
  -0.83).

With sign-off's budgets (the fix stage reads the constraints after its own
extraction) the repair stage's wires gave -0.06 ns of setup and -0.03 ns of
hold. The one setup miss is ``scan_out[4]``: its last flop
(``u_cfg/g_lane_port[1].lane_view[7]``) gets its clock 0.27 ns after the
register that sign-off takes as the mean, and its path runs through the
stage's buf_8 (0.27 ns), a buf_12 that routing repair had put on the wire
(``wire14424``, 0.30 ns, 0.10 pF) and the port buffer (0.26 ns), OpenSTA at
ss on the stage's parasitics.

2. Fix stage (145ac2e, about 09:45 to 10:40 UTC)
=================================================

The first pass made 10 drivers stronger and put 25 hold cells in (chosen
by ``hold_cells.tcl``), and routed the block again. On the new wires the
stage read -0.15 ns of setup and 0.00 ns of hold with sign-off's budgets.
The second pass made 2 drivers stronger and put 30 hold cells in; its
``global_route -end_incremental`` then aborted in ``removeWireUsage`` (a
vector index out of range, signal 6). The stage wrote no database.

3. Changes after the run (not run to an end)
============================================

- ccc5f20: an output port within 0.1 ns of missing setup loses the plain
  buffers between the first buffer of drive 8 or more on its worst path
  and its port buffer. Tried on the repair stage's database in a scratch
  OpenSTA session: ``wire14424`` is the one buffer removed. Its first run
  in the flow stopped on a Tcl error at a port point of the path.
- b0a1247: ports are skipped on that walk (the step then removed
  ``wire14424`` in the scratch session, and the merged net was found), and
  every net on a new or resized cell, or joined by a removed buffer, loses
  its wire before each incremental global route ends, as the ECO sequence
  does. Its fix stage was started at 14:35 UTC and stopped at 14:44, since
  the session's time did not allow the fix, final and sign-off stages
  (about two hours).

4. Not done
===========

The design of this checkout is still not signed off, and its figures are
signoff_14's. What is left: the fix, final and sign-off stages of b0a1247
on this run's repair-stage database (``make signoff`` rebuilds it from the
committed files).
