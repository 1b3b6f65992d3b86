.. ============================================================================
.. release_06.rst : release run of the mended RTL, rebuilt from an empty build
.. ============================================================================

==========================================================================
release_06: release run of the mended RTL, rebuilt from an empty build
==========================================================================

The release run rebuilt the design of signoff_17 from the committed files
alone and judged the result with ``signoff run signoff/guarana_nsd.toml
--release``. It ran on a clean checkout of b83fae1, which holds the RTL of
b321369, the flow of 78eab5a and the record of signoff_17, with the build
folder empty at the start.

1. Build
========

``make`` built the final stage from 15:21 to 18:52 UTC on the 2026-12-29,
at the flow's 12 threads: synthesis and floorplan to 15:26, placement to
16:10, the tree stage to 16:14, global routing to 16:29, routing to 16:59,
the repair stage to 17:37, the fix stage to 18:47 and the final
stage to 18:52. The continuous-integration run of b83fae1 ran beside
synthesis and placement.

Every database is byte for byte signoff_17's (MD5 of 1_synth.odb,
2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_route.odb, 5_eco.odb,
5_fix.odb, 6_final.odb, 6_final.v and 6_final.def). The fix stage's log
equals signoff_17's line for line, after the lines with times, memory and
the checkout's path. The streamed GDS differs from signoff_17's only in
the date fields of its BGNLIB and BGNSTR records (566 records of
15,518,260, same size), as a record-by-record comparison showed. So the
stages of signoff_16 to the repair stage, which signoff_17 took from the
build folder under unchanged content keys, and the fix stage that
signoff_17 ran in a second checkout, are what the committed files build.

2. Sign-off
===========

``signoff run signoff/guarana_nsd.toml --release -j 14 --out
build/signoff/guarana_nsd`` ran on the rebuilt final database from 18:52
to 19:21 UTC. Its verdict::

   SIGNOFF PASS guarana_nsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared the run's figures with runs/signoff.csv of
signoff_17 and passed (22 of 22). Of the 307 items of the other groups,
every item's status and text equals signoff_17's except three texts that
name the build folder (coverage, mutants, DRC). The figures are therefore
signoff_17's: setup in mode func +0.138 / +0.979 / +1.300 ns at ss / tt /
ff inside the block and +0.160 ns at the outputs at ss, hold +0.189 /
+0.069 / +0.033 ns, mode shift setup +9.207 / +10.631 / +11.242 ns, DRC
236 KLayout rules clean, LVS 11 of 11, routing 6 of 6, IR drop 0.658% /
0.596% (estimate), power 133.2 mW at tt (estimate), bench 16 of 16,
coverage 99.24% of branches, mutants 28 of 30.

3. Own checks
=============

The own checks ran on the rebuilt final database and the release run's
parasitics from 19:21 to 20:11 UTC, with the results of signoff_17:
floorplan, utilization (46.40% at the floorplan, 51.84% at the end),
tracks, padding, scan flush (8 chains of 2,104 to 2,105 flops and one of
109), four-state reset simulation, idle power (idle 4.053 mW against
39.723 mW at full load, 10.20%, 99.65% of the flops behind clock gates),
bound (13 cycles from acceptance, 14 from the port) and views passed. The
clock check failed as listed, 0.996 / 4.123 ns of clk skew and insertion
delay at ss against 0.6 / 3.5 ns, and the layer check failed as listed,
2,564 trunk wires below met4 over 2 um from their pins, worst 317.625 um.
``make cell-counts`` on the rebuilt database: 63,846 synthesized cells;
81,863 placed without taps and fill (59,840 logic, 3,370 clock tree, 202
port buffers, 6,304 repair buffers, 12,147 diodes).

Each own check then ran on its bad input from 20:11 to 20:37 UTC and
failed for its own reason (utilization, clock, tracks, layers, padding and
trunk copies; unstitched, swapped and gated scan; three skipped resets; two
planted bound stages; free-running gated clocks at 95.57% idle; a moved
LEF pin and a shifted setup arc), and the diode legalization test passed
its good case and failed its bad case on FLW-0964. No step reported that a
bad input passed, and each step ended with exit status 0.

4. Open
=======

The release carries the listed misses of signoff_17: clock skew and
insertion delay at ss, trunk wires below met4 and the reserved met4
tracks that the SRAM rows cut (``signoff/pending``), and the fix stage's
short marker of review F52.
