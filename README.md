# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

Guarana-NSD is not signed off. The sign-off command passes on it: the
recording run signoff_12 (`runs/signoff_12.rst`) gave `SIGNOFF PASS
guarana_nsd: 29 passed` on the design built by `make signoff` in a checkout
of commit 1e0f448, and the release run release_05 (`runs/release_05.rst`)
ran with the release bars on a clean checkout of 95e24b5, which adds only
the records of that run, on the same result, and gave `SIGNOFF PASS
guarana_nsd: 30 passed` (its record group compared its figures with
`runs/signoff.csv` of signoff_12). That result is release 1.0: setup and
hold meet at every corner in both modes, and slew, capacitance, antenna,
DRC, LVS, routing and IR drop pass. Three of the project's own checks still
fail (clock skew and insertion delay, trunk layers and idle power), so the
block does not meet every target of the requirements. The open items are
listed below and in `signoff/pending`.

The design is place_13's placement (the symbol accumulator's adder mapped
as a module of its own, `runs/place_13.rst`), routed in route_08
(`runs/route_08.rst`), repaired on the routed database by the repair stage
(`runs/eco_15.rst`) and mended by the fix stage (`flow/scripts/route_fix.tcl`,
`runs/fix_16.rst`, `runs/fix_17.rst`): the fix stage reads the port
budgets again on the routed wires, makes the drivers of slow or overloaded
nets stronger, puts hold cells in, routes the block again, and repairs a
second time on the new wires before more antenna rounds.

The fix stage of this checkout routes the clock trunks first, alone, and
the signals around them (`flow/scripts/trunk_route.tcl`,
`runs/trunk_01.rst`, `runs/fix_19.rst`). On release 1.0's placement its
result also gave `SIGNOFF PASS guarana_nsd: 29 passed` (signoff_13,
`runs/signoff_13.rst`, checkout of 50a109b), with fewer trunk wires off
met4 and met5 but a clock about 2.5% later.

On release 1.0 three own checks failed: clock skew and insertion delay,
trunk layers and idle power (20.69% of full load against 15%).

The RTL of this checkout is ahead of release 1.0. Commit 772d6ae moves the
registers of 83 of the 89 enable gates on the free clock behind root gates
(the cause found in `runs/power_02.rst`). Its first build to sign-off,
signoff_14 (`runs/signoff_14.rst`, `make signoff` from an empty build
folder in a checkout of 3e34188), meets the idle power target on the final
netlist (10.50%, idle 4.246 mW against 40.428 mW full load at tt), but the
sign-off command fails it in two groups (`SIGNOFF FAIL guarana_nsd (not
signed off): 27 passed; failed: slack, clocks`), and the four-state reset
simulation fails too, all three through the repair stage on the routed
database. The open items, each with its cause in its record and
its row in `signoff/pending`, are:

- Setup at ss in mode func: -0.473 and -0.448 ns on two paths from scan
  inputs into their chains' first flops, through hold cells of 1.2 ns that
  the repair stage chose without regard to setup. Every other endpoint has
  +0.145 ns or more.
- Clock-pin slew at tt: 315.68 ps against 150 ps on two clock pins behind
  one late-clock cell of the repair stage, which drives pins 197 um apart.
- Four-state reset simulation (own check): seven of the eight scan outputs
  are unknown after reset, since the repair stage moved the clk chain ends
  onto flops without a reset.
- Clock skew and insertion delay of `clk`: 1.403 / 4.527 ns at
  ss_100C_1v60 and 0.754 ns of skew at tt_025C_1v80, against 0.6 / 3.5 ns
  (both modes; ff meets). Release 1.0 gave 1.105 / 4.171 and 0.611 ns. The
  routed tree spreads 0.934 ns before any repair, and the routed trunks
  carry about 1.5 times the capacitance that the tree stage balanced
  (`runs/cts_03.rst`).
- Trunk layers: 2,906 trunk wires lie below met4 more than 2 um from a pin
  (worst 348.43 um), 4,479 (worst 517.57 um) on release 1.0. The detailed
  router needs met3 for the via stacks at the trunk cells' pins and for
  jogs at turns, and leaves the trunks unroutable on met4 and met5 alone
  (`runs/trunk_01.rst`).

The repair and fix stages have since been changed at those causes (hold
cells chosen by their setup cost, late-clock cells only for pins within
20 um, chain ends only on flops with a reset: 145ac2e; output ports within
0.1 ns of missing setup lose plain buffers between their path's strong
buffer and the port buffer, and changed nets lose their wires before each
incremental global route ends: ccc5f20, b0a1247). Their first build,
signoff_15 (`runs/signoff_15.rst`), did not reach sign-off: the repair
stage's wires read -0.06 ns of setup at `scan_out[4]` with sign-off's
budgets, and the fix stage of 145ac2e aborted in its second pass's
incremental global route. The stages of b0a1247 after routing have not
run to an end, so the figures below are still signoff_14's.

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (such changes, 9033568 and 772d6ae, are
named in their commits).

`make signoff` in this checkout builds the changed design. Release 1.0
(95e24b5) stays the hand-off, since it passes the sign-off command.

## Targets and measured results

Routed figures are from the recording run signoff_12 (`runs/signoff_12.rst`)
on release 1.0's design, built by `make signoff` at commit 1e0f448, and from
the own checks of the same `make signoff` on the same final database. A
second figure after a semicolon is from signoff_14 (`runs/signoff_14.rst`),
the build of this checkout's RTL by `make signoff` at 3e34188, with its own
checks run on the same final database.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | +0.042 ns (scan_in[4] into its chain's first flop); -0.473 ns (scan_in[5] through a repair-stage hold cell, 2 endpoints miss) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Setup, func, tt / ff | WNS >= 0 | 0.946 / 1.280 ns; 0.713 / 1.121 ns | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Setup, shift, ss / tt / ff | WNS >= 0 | 5.622 / 8.656 / 9.938 ns; 5.528 / 8.569 / 9.868 ns | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Hold, func, ss / tt / ff | WHS >= 0 | 0.123 / 0.092 / 0.031 ns; 0.198 / 0.058 / 0.030 ns | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Hold, shift, ss / tt / ff | WHS >= 0 | 0.243 / 0.092 / 0.031 ns; 0.198 / 0.058 / 0.030 ns | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 1.105 / 0.611 / 0.395 ns, both modes; 1.147 / 0.631 / 0.408 ns with the trunks routed first; 1.403 / 0.754 / 0.479 ns | 1e0f448, own clock check on signoff_12's parasitics; 50a109b, signoff_13; 3e34188, signoff_14 |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.171 / 2.272 / 1.492 ns, both modes; 4.277 / 2.326 / 1.522 ns with the trunks routed first; 4.527 / 2.452 / 1.596 ns | 1e0f448, own clock check on signoff_12's parasitics; 50a109b, signoff_13; 3e34188, signoff_14 |
| Clock group (clock-pin slew at tt among its items) | 150 ps | pass (16 of 16); fail (14 of 16): 315.68 ps at 2 of 14,744 clock pins | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Global routing overflow | none, none allowed | 0 | grt_23 |
| LVS | clean | pass (11 of 11); pass (11 of 11) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| DRC | clean | pass (3 of 3); pass (3 of 3) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Router violations | none | 0; routing group pass (6 of 6); routing group pass (6 of 6) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Antenna | none | 0 nets; antenna group pass (1 of 1) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Static IR drop | 3% per rail | 0.66% VDD, 0.60% VSS, fed at the boundary; 0.66% / 0.60% | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Slew / capacitance | library and SDC limits | 0 / 0 pins over (electrical 19 of 19); largest SRAM output load 27.19 fF against 27.56 fF; electrical 19 of 19 | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Reserved tracks | none used | 0 wires or vias on reserved tracks; pass | 1e0f448, own tracks check; 3e34188, signoff_14 |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 4,479 trunk wires below met4 over 2 um from a pin (worst 517.57 um); 2,569 (worst 292.93 um) with the trunks routed first; 2,906 (worst 348.43 um) | 1e0f448, own layers check; 50a109b, fix_19; 3e34188, signoff_14 |
| Padding | every qualifying cell | pass; pass | 1e0f448, own padding check; 3e34188, signoff_14 |
| Gate-level simulation, RTL next state | pass | 24 of 24, 7 of 7; 24 of 24, 7 of 7 | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Scan flush, four-state reset simulation | pass | pass (8 chains, 2,090 to 2,091 flops and 109), pass; pass, fail (scan_out unknown after reset, 7 of 8 bits) | 1e0f448, own scan and xprop checks; 3e34188, signoff_14 |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port; 13 and 14 on this checkout's RTL | 1e0f448, own bound check; e6ab8a7, bound check of `.ci/run` |
| Throughput per lane | 10 cycles per channel-epoch | 10 (`bench_lane_interval`) | 1e0f448, signoff_12 bench |
| Cells | synthesized at most 1.5 x 74,000 | 63,346 synthesized; 80,695 placed without taps and fill (59,369 logic, 3,449 clock tree, 202 port buffers, 6,687 repair buffers, 10,988 diodes); 63,166 synthesized, 80,643 placed (59,246 logic, 3,501 clock tree, 202 port buffers, 6,513 repair buffers, 11,181 diodes) | 1e0f448, `make cell-counts`; 3e34188, signoff_14 |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | pass (46.31%; 51.78% at the end); pass (46.26%; 51.73% at the end) | 1e0f448, own utilization check; 3e34188, signoff_14 |
| Idle power, standard cells | at most 15% of full load | 20.69% on the final netlist (idle 8.655 mW, full 41.836 mW); 10.50% on the final netlist (idle 4.246 mW, full 40.428 mW), pass | 1e0f448, own power check; 3e34188, signoff_14 |
| Flops behind clock gates | at least 85% | 98.40%; 99.65% | 1e0f448, own power check; 3e34188, signoff_14 |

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
`.ci/run` on a clean checkout of e6ab8a7 with an empty HOME, passed in
7 minutes 37 seconds (07:13:53 to 07:21:30 UTC on 2026-12-28), beside a
sign-off run.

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
`runs/signoff.csv`. For release 1.0 the same result is then judged with
`signoff run signoff/guarana_nsd.toml --release`.

Open items stand in `signoff/pending`, a row each with its figure.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan and placement under `build/` |
| `make place-timing` | worst setup paths of the placed database |
| `make power-idle` | idle-to-full power ratio and gated-flop share |
| `make verify` | model checks, bench, coverage and mutants |
| `make cts`, `grt`, `route`, `eco`, `fix`, `final` | the stages after placement, up to the GDS |
| `make eco` | repair on the routed database and a route of the whole block from its guides (`flow/scripts/route_eco.tcl`) |
| `make fix` | the last hold, slew and capacitance repairs on the repair stage's result, with the port budgets read again, and a route of the whole block with the clock trunks routed first, alone (`flow/scripts/route_fix.tcl`, `flow/scripts/trunk_route.tcl`); the final stage reads its result |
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
