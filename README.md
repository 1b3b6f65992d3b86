# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

## Status

Guarana-NSD is not signed off. The sign-off command passes on the layout
of the RTL of this checkout, but two of the project's own checks fail on
it and the reserved-track rule is missed, so the targets are not all met.

- Sign-off command: `SIGNOFF PASS guarana_nsd: 29 passed`, run signoff_17
  (`runs/signoff_17.rst`), on a clean checkout of eca94a9. The same design,
  rebuilt byte for byte from an empty build folder on a clean checkout of
  b83fae1, gave `SIGNOFF PASS guarana_nsd: 30 passed` with `signoff run
  --release`, run release_06 (`runs/release_06.rst`). b83fae1 is release
  1.1, which carries the misses below.
- Own checks on the same final database: floorplan, utilization, tracks,
  padding, scan flush, four-state reset simulation, idle power, bound and
  views pass; clock and layers fail.

The misses stand in `signoff/pending`, a row each with its figure:

- Clock skew and insertion delay of `clk`: 0.996 / 4.123 ns at ss in
  signoff_17, against 0.6 / 3.5 ns (tt and ff pass). The attempts on the
  tree stand in `runs/cts_01.rst` to `runs/cts_03.rst`.
- Trunk layers: 2,564 trunk wires below met4 more than 2 um from a pin,
  worst 317.625 um (signoff_17). The attempt stands in
  `runs/trunk_01.rst`.
- Reserved tracks: the SRAM rows cut 352 of the 636 reserved met4 tracks,
  and only 284 cross the block free (integration notes, section 3).

One review finding is open (F52 in `doc/design_review.rst`): the fix
stage's detailed router ends with one met3 short marker that the drawn
wires, the sign-off routing check, DRC and LVS do not show.

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (such changes, 9033568, 772d6ae and
b321369, are named in their commits).

## Targets and measured results

Routed figures are from the recording run signoff_17
(`runs/signoff_17.rst`), the layout of the RTL of this checkout: the stages
of signoff_16 to the repair stage, the fix stage of 78eab5a, and
`signoff run --record` on a clean checkout of eca94a9, with the own checks
of the same `make signoff` on the same final database. release_06 rebuilt
every database of signoff_17 byte for byte from the committed files, and
its release run and own checks gave the same figures.

The SRAMs are timed and their power taken from the kit's typical-only
model (twice the standard derate, 8 mW a macro), so every setup, hold, IR
drop and power figure below, which includes the SRAM paths or supplies, is
an estimate and is marked so.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | +0.138 ns inside the block, +0.160 ns at the outputs (estimate) | eca94a9, signoff_17 |
| Setup, func, tt / ff | WNS >= 0 | 0.979 / 1.300 ns; outputs 0.974 / 1.285 ns (estimate) | eca94a9, signoff_17 |
| Setup, shift, ss / tt / ff | WNS >= 0 | 9.207 / 10.631 / 11.242 ns (estimate) | eca94a9, signoff_17 |
| Hold, func, ss / tt / ff | WHS >= 0 | 0.189 / 0.069 / 0.033 ns (estimate) | eca94a9, signoff_17 |
| Hold, shift, ss / tt / ff | WHS >= 0 | 0.189 / 0.069 / 0.033 ns (estimate) | eca94a9, signoff_17 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 0.996 / 0.535 / 0.349 ns, both modes (miss at ss, listed) | eca94a9, signoff_17, own clock check |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.123 / 2.230 / 1.459 ns, both modes (miss at ss, listed) | eca94a9, signoff_17, own clock check |
| Clock group (clock-pin slew at tt among its items) | 150 ps | 118.02 ps; port-register skew 0.337 ns at ss against 0.5 ns; pass (16 of 16) | eca94a9, signoff_17 |
| Global routing overflow | none, none allowed | 0 | 657218b, signoff_16 global route |
| LVS | clean | pass (11 of 11) | eca94a9, signoff_17 |
| DRC | clean | pass (3 of 3, 236 KLayout rules) | eca94a9, signoff_17 |
| Router violations | none | routing group pass (6 of 6, 0 shorts); the fix stage's router ends with one short marker that the drawn wires do not show (F52) | eca94a9, signoff_17 |
| Antenna | none | 0 nets; antenna group pass (1 of 1) | eca94a9, signoff_17 |
| Static IR drop | 3% per rail | 0.66% VDD, 0.60% VSS, fed at the boundary (estimate) | eca94a9, signoff_17 |
| Slew / capacitance | library and SDC limits | 0 / 0 pins over (electrical 19 of 19); largest SRAM output load 24.66 fF against 27.56 fF | eca94a9, signoff_17 |
| Reserved tracks | every fifth met4 track reserved across the block | 284 of 636 tracks cross the block free, 352 are cut by the SRAM rows (miss, listed); no wire or via on a reserved track within the 1,340 open spans | floorplan of place_13, counted on signoff_16's floorplan database; eca94a9, signoff_17, own tracks check |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 2,564 trunk wires below met4 over 2 um from a pin, worst 317.625 um (miss, listed) | eca94a9, signoff_17, own layers check |
| Padding | every qualifying cell | pass | eca94a9, signoff_17, own padding check |
| Gate-level simulation, RTL next state | pass | 24 of 24, 7 of 7 | eca94a9, signoff_17 |
| Scan flush, four-state reset simulation | pass | pass (8 chains, 2,104 to 2,105 flops and 109), pass | eca94a9, signoff_17, own scan and xprop checks |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | eca94a9, signoff_17, own bound check |
| Throughput per lane | 10 cycles per channel-epoch | 10 (`bench_lane_interval`) | eca94a9, signoff_17 |
| Cells | synthesized at most 1.5 x 74,000 | 63,846 synthesized; 81,863 placed without taps and fill (59,840 logic, 3,370 clock tree, 202 port buffers, 6,304 repair buffers, 12,147 diodes) | eca94a9, signoff_17, `make cell-counts` |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | pass (46.40%; 51.84% at the end) | eca94a9, signoff_17, own utilization check |
| Idle power, standard cells | at most 15% of full load | 10.20% on the final netlist (idle 4.053 mW, full 39.723 mW), pass (estimate) | eca94a9, signoff_17, own power check |
| Flops behind clock gates | at least 85% | 99.65% (14,788 of 14,840) | eca94a9, signoff_17, own power check |

The specification (doc/specification.rst) derives the widths, the schedule,
the budgets and the floorplan; doc/interface.rst gives the ports and
registers; doc/design_review.rst lists the review findings and the test that
covers each; doc/verification.rst gives the test plan.

## Required tools

The project uses the tools installed on the machine and installs nothing
else itself:

- `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as signed
  off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys with
  `read_slang`.
- Verilator 5.046, Icarus Verilog 13, Python 3.11 (standard library only),
  and KLayout's Python module (`$PYTHON_EXE`) for the layout picture.
- The sky130A kit in `$PDK_ROOT`: `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs three branches side by side under `make -j6`: the model's
self-checks, the case check and `signoff run --only
lock,design,bench,coverage,mutants`; the 14-cycle bound check; and the
layout branch, which builds the product floorplan, places a CI variant of
its own (neither timing- nor routability-driven) and runs the setup check,
`signoff run --early` and the floorplan and scan check on it, each with its
bad inputs. The last CI run on record,
`.ci/run` on a clean checkout of f191b21 with an empty HOME, passed in
7 minutes 36 seconds (21:48:52 to 21:56:28 UTC on 2026-12-29).

`make signoff` rebuilds the design from the committed files, runs the whole
sign-off, then every own check, each judged against `signoff/pending`
(a listed failing check is reported open, a listed passing check fails),
then each own check on its bad input and the diode legalization test with
its planted failure. The own checks cover what the
sign-off command does not measure: utilization, clock skew and insertion
delay per corner and mode, reserved tracks, trunk and signal layers,
padding, the scan chain flush, the four-state reset simulation, the idle
power ratio and gated-flop share, the 14-cycle bound, and the hand-off views
against the routed design. The whole run records its figures in
`runs/signoff.csv`. A release rebuilds the design from an empty build
folder on a clean checkout of the commit that holds the record, and judges
it with `signoff run signoff/guarana_nsd.toml --release`, which compares its
figures with `runs/signoff.csv` (release_06 for release 1.1).

Open items stand in `signoff/pending`, a row each with its figure.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan and placement under `build/` |
| `make place-timing` | worst setup paths of the placed database |
| `make power-idle` | idle-to-full power ratio and gated-flop share |
| `make verify` | model checks, bench, coverage and mutants |
| `make cts`, `grt`, `route`, `eco`, `fix`, `final` | the stages after placement, up to the GDS |
| `make eco` | repair on the routed database and a route of the whole block from its guides (`flow/scripts/route_eco.tcl`) |
| `make fix` | the last hold, slew and capacitance repairs on the repair stage's result, with the port budgets read again, and a route of the whole block with the clock trunks routed first, alone, and last the clock pin of a register that launches a failing output port's path moved ahead of its leaf buffer where hold and setup allow (`flow/scripts/route_fix.tcl`, `flow/scripts/trunk_route.tcl`, `flow/scripts/skew_moves.tcl`); the final stage reads its result |
| `make slack-classes` | failing setup and hold endpoints of the last sign-off run by kind, one corner a session |
| `make handoff` | views under `build/handoff/`: GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC |
| `make check-views` | the views against the routed design |
| `make test-diode-legalize` | the antenna rounds' diode legalization on the routed database, a free and a blocked site (`scripts/test_diode_legalize.tcl`); `test-diode-legalize-bad` must fail |
| `make check-rules DB=...` | reserved-track, trunk-layer, signal-layer and padding checks on any database or DEF (`scripts/check_rules.sh`) |
| `make cell-counts` | synthesized and placed cell counts by kind |
| `make power-sources` | the supply feed points of `signoff/guarana_nsd.power.toml` from the floorplan |
| `make signoff` | the whole sign-off and the own checks |
| `make layout-picture` | `runs/layout_final.png` from the GDS |

`build/` may be a link to a folder outside the checkout. A stage reruns only
when the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review and verification |
| `runs/` | run table, run records and layout pictures |
