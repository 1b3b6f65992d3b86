.. ============================================================================
.. signoff_17.rst : chain-end clocks moved ahead of their leaf buffers
.. ============================================================================

=====================================================================
signoff_17: chain-end clocks moved ahead of their leaf buffers
=====================================================================

signoff_17 is the layout of signoff_16 (RTL of b321369) with the fix stage
of 78eab5a, which after its second pass moves the clock pin of a register
that launches a failing output port's path ahead of its leaf buffer
(``flow/scripts/skew_moves.tcl``). Synthesis to the repair stage are
signoff_16's, kept in the build folder with unchanged stage keys.

1. Fix stage
============

The fix stage ran from signoff_16's repair-stage database from 05:10 to
06:26 UTC at 12 threads, in a second checkout holding the same flow files
as 78eab5a (route_fix.tcl, skew_moves.tcl and the Makefile byte for byte),
while the first checkout ran signoff_16's own checks. Its result and log
were then copied into the build folder of the first checkout, after its
stage key had been written for 78eab5a. Up to the end of its second pass
its log repeats signoff_16's run line for line (the same removals, drivers,
hold cells and antenna rounds). Then, on a new extraction with the port
budgets read again::

   skew: moved, scan_out[1] at -0.077 ns: u_cfg/g_lane_port[1].lane_view[1125]$_DFFE_PN0P_ ahead of clock_leaf_u_cfg_enable_gate_142_0_0 gives 0.274 ns, hold from it 0.369 ns, setup into it 5.617 ns
   skew: moved, scan_out[0] at -0.050 ns: u_cfg/g_lane_port[1].lane_view[753]$_DFFE_PN0P_ ahead of clock_leaf_u_cfg_enable_gate_448_0_0 gives 0.286 ns, hold from it 0.367 ns, setup into it 5.612 ns
   skew: 2 clock pins moved

The detailed router of the same session routed the changed nets (27
violations at its first iteration, then 1), and the antenna check found
no net over a rule, so no antenna round ran. The one violation left is the
met3 short marker at bank 3's ``addr0[3]`` of signoff_16 (review F52).
The stage's last report on its own extraction read +0.14 ns of setup, TNS
0.00 and +0.03 ns of hold.

A first trial made the same moves as a stage of its own on the fix stage's
result (+0.295 and +0.308 ns chosen on signoff_16's database), but the new
router session stopped with DRT-1010 (non-orthogonal wires, 143 messages) on 134
nets of the routed database, so the moves were put into the fix stage.

2. Sign-off
===========

The final stage ran from 06:38 to 06:43 UTC, and ``signoff run
signoff/guarana_nsd.toml --record`` from 06:43 to 07:20 UTC on a clean
checkout of eca94a9 (the flow of 78eab5a). Verdict::

   SIGNOFF PASS guarana_nsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup in mode func is +0.138 / +0.979 / +1.300 ns at ss / tt / ff inside
the block, and +0.160 / +0.974 / +1.285 ns at the outputs (worst
``scan_out[5]``; ``scan_out[1]`` +0.192 ns and ``scan_out[0]`` +0.222 ns,
from -0.055 and -0.028 ns in signoff_16).
Hold is +0.189 / +0.069 / +0.033 ns in both modes. Mode shift: setup
+9.207 / +10.631 / +11.242 ns. Port-register skew of clk at ss is
0.337 ns against 0.5 ns (the earliest, ``g_lane[1].u_lane/read_word[2]``,
at 3.191 ns against a mean of 3.527 ns), clock-pin slew at tt 118.02 ps
against 150 ps. Routing 6 of 6 (0 shorts, 0 violations), antenna 0 nets,
DRC 236 KLayout rules clean, LVS 11 of 11 (480,872 instances, 70,513
nets, 218 ports), IR drop 0.658% VDD and 0.596% VSS (estimate), power
133.2 mW on the workload at tt (estimate), bench 16 of 16, gate-level
simulation 24 of 24, equivalence to the RTL 7 of 7 (24 of 46,742
compare points rest on 20,000 random cycles, not a full proof).

3. Own checks
=============

``make signoff`` then ran the own checks on the same final database
(07:20 to 08:28 UTC): floorplan, utilization
(46.40% at the floorplan, 51.84% at the end), tracks, padding, scan flush
(8 chains of 2,104 to 2,105 flops and one of 109 on hclk, 14,840 flops, no
error and no unknown bit), four-state reset simulation, idle power (idle
4.053 mW against 39.723 mW at full load, 10.20%, with 14,788 of 14,840
flops, 99.65%, behind clock gates), bound (13 cycles from acceptance, 14
from the port) and views passed. The clock check failed as listed: clk
skew and insertion delay 0.996 / 4.123 ns at ss, 0.535 / 2.230 ns at tt
and 0.349 / 1.459 ns at ff, in both modes, against 0.6 / 3.5 ns. The
layer check failed as listed: 2,564 trunk wires below met4 more than 2 um
from their pins, worst 317.625 um. Every bad input of the same run failed
for its own reason (utilization, clock, tracks, layers, padding and trunk
copies; unstitched, swapped and gated scan; three skipped resets; two
planted bound stages; free-running gated clocks at 95.57% idle; a moved
LEF pin and a shifted setup arc; the diode legalization test), and no
step reported a bad input passed. ``make cell-counts``: 63,846
synthesized cells; 81,863 placed without taps and fill (59,840 logic,
3,370 clock tree, 202 port buffers, 6,304 repair buffers, 12,147 diodes).

4. Open
=======

Two own checks stay open as listed, the clock tree's skew and insertion
delay at ss and the trunk wires below met4, with the reserved met4 tracks
that the SRAM rows cut. The fix stage's detailed router still ends with
one met3 short marker at bank 3's ``addr0[3]`` (review F52), which the
sign-off routing, DRC and LVS checks do not find; its cause is not known.
