.. ============================================================================
.. signoff_16.rst : first build of the mended CRC and core reset view
.. ============================================================================

==============================================================
signoff_16: first build of the mended CRC and core reset view
==============================================================

``make signoff`` ran from an empty build folder on a new machine, with the
RTL of b321369 (the second unmarked page in a row is a reject, four-bit
page counts, the AHB side's level synchronizer of ``rst_n``) and the flow
at 12 threads (657218b). The run has not reached sign-off. This record
gives what each stage did and what is still open.

1. Stages
=========

The stages ran on a checkout of 657218b, alone on the machine: synthesis
21:31 to 21:35 UTC, floorplan to 21:36, placement to 22:22, the tree stage
to 22:26, global routing to 22:37 and routing to 23:03. Global routing
ended with no overflow (31.85% of the met1 to met4 resources used) and
worst setup slack 0.00 ns, hold -0.17 ns before the later repairs. The
placement's worst setup slack after detailed placement was +0.11 ns.

CI on 8e47d88 then failed its setup check of func.sdc on one unconstrained
endpoint, the data pin of ``u_ahb/u_core_ready_sync/stage1_q``, which the
level synchronizer of b321369 made a data pin of ``rst_n``. e3dd6fb and
28677fa give ``rst_n`` an arrival at ``hclk`` in both SDCs. The run was
stopped in the repair stage, its stages up to routing were kept, and the
later stages ran on the new SDCs. To show that the kept stages are what
the new SDCs give, the same stages were built again with them (commit
e3dd6fb, 12 threads, in a second checkout): 1_synth.v (after the checkout
path in its source attributes), 1_synth.odb, 2_floorplan.odb,
3_place.odb, 4_cts.odb and 5_route.odb are byte for byte the same.
5_1_grt.odb differs, although the route built from it is the same; the
difference was not examined. The tree stage, run once more after
28677fa, gave the same 4_cts.odb, as expected, since no flow stage reads
shift.sdc. The routed SDC of the kept run lacks the new ``set_input_delay``
on ``rst_n``, which the repair stage reads with it.

2. Repair stage
===============

The repair stage ran from 23:31 to 00:03 UTC. No flop with a reset stood
within 450 um of the scan port buffers, so every chain kept its stitched
last flop (``u_cfg`` lane view registers, 721 to 736 um from their port
buffers). Two chains missed setup at their ports with the stage's
budgets::

   eco: scan_out[0] at -0.127 ns, last flop ...lane_view\[753\]... 724 um from scan_port_buffer_8, 2 loads, clock 0.250 / 0.089 ns from the mean
   eco: scan_out[1] at -0.121 ns, last flop ...lane_view\[1125\]... 732 um from scan_port_buffer_9, 2 loads, clock 0.265 / 0.094 ns from the mean

Hold cells were chosen by setup cost (five listed in the log, the
scan-data pins of ``read_word`` bits among them at 0.55 to 0.64 ns of
setup). After its route the stage read -0.14 ns of setup (TNS -0.27 ns)
and 0.00 ns of hold with the flow's SDC.

3. Fix stage
============

The first run of the fix stage (00:03 UTC) made 12 drivers stronger and
removed the buf_12 repeaters ``wire14143`` and ``wire14139`` from the
paths of ``scan_out[1]`` (-0.147 ns) and ``scan_out[0]`` (-0.136 ns). The
removal ran inside the incremental global route and stopped the stage::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Moved before the incremental route with the joined nets' wires and guides
destroyed, the removal passed, but the route left the two nets without
guides (FLW-0965, the stage's own check). In 69c6973 the removal runs
before the incremental route, the kept net loses its wire, and one pin
that was on it before is disconnected and connected again inside the
incremental route, which routes the whole net again. That run started at
01:53 UTC and passed its first incremental global route (2 buffers
removed, 2 joined nets routed again, 17 new or resized cells, 5 hold
cells). After the first pass's route the stage read -0.08 ns of setup
(TNS -0.13 ns) and +0.01 ns of hold on its own extraction with the port
budgets read again. The second pass removed three more repeaters, from the
paths of ``scan_out[3]``, ``[6]`` and ``[2]`` (+0.080 to +0.092 ns), made 2
drivers stronger, put in 8 hold cells, passed its incremental global
route, and by 02:35 UTC was in its antenna rounds (round 1: 2 nets, 12
diodes). At 02:51 UTC it was still in them, with one net breaking a rule
after each round and 11 diodes added each time, which the stage's own
round limit (nine in the second pass) bounds.

4. Open
=======

The fix stage of 69c6973, the final stage, the sign-off run and the own
checks had not ended when this record was written, and the session's time
did not allow them to end before the checkout was handed in. The figures of the
README's table for this RTL are therefore not yet measured, and the last
sign-off figures stay those of signoff_14 (3e34188, the RTL before
b321369).
