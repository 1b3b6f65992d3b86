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

Guarana-NSD is not signed off. The RTL of this checkout mends three faults
that the earlier designs have (commit b321369):

- A candidate or lock whose pages never pass the CRC mark was never left.
  The second unmarked page in a row is now a reject (specification 5.7 and
  7.2).
- The page counts stopped at seven, so the eighth page of a channel's
  previous signal could confirm lock for its new one. The counts now have
  four bits, and at most eight pages can be outstanding (specification
  7.4).
- The AHB side used a reset synchronizer's output, which `rst_n` cleared at
  any moment, as data in about 40 flops. It now reads a two-stage level
  synchronizer of `rst_n` on `hclk`, which changes only at an `hclk` edge
  (specification 2.2).

The first layout of this RTL, signoff_16 (`runs/signoff_16.rst`), has been
built through the repair stage. Its fix stage stopped once in its output-path
step (GRT-0703), which 69c6973 mends, and the fix, final and sign-off
stages of that commit had not ended when this checkout was written. So no
figure of the table below is yet measured on this RTL.

Release 1.0 (95e24b5) passed the sign-off command (`SIGNOFF PASS
guarana_nsd: 30 passed`, run release_05 on the result of signoff_12,
`runs/release_05.rst`), but its RTL has all three faults above, and three
of its own checks failed (clock skew and insertion delay, trunk layers and
idle power). signoff_14 (`runs/signoff_14.rst`, commit 3e34188) built the
clock-gating RTL of 772d6ae, which meets the idle power target, and failed
the sign-off command in its slack and clock groups through the repair
stage. The repair and fix stages have since been changed at those causes
(145ac2e, ccc5f20, b0a1247, 69c6973), and signoff_16 is their first run to
the fix stage.

The open items stand in `signoff/pending`, a row each with its figure:

- Setup at ss in mode func and clock-pin slew at tt (signoff_14, causes
  changed since, not yet signed off).
- Clock skew and insertion delay of `clk` (1.403 / 4.527 ns at ss in
  signoff_14, against 0.6 / 3.5 ns), after three attempts
  (`runs/cts_01.rst` to `runs/cts_03.rst`).
- Trunk layers: 2,906 trunk wires below met4 more than 2 um from a pin
  (signoff_14), after `runs/trunk_01.rst`.
- Four-state reset simulation on signoff_14's netlist (cause changed in
  145ac2e, not yet run).
- Reserved tracks: the SRAM rows cut 352 of the 636 reserved met4 tracks,
  and only 284 cross the block free (integration notes, section 3).

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (such changes, 9033568, 772d6ae and
b321369, are named in their commits).

## Targets and measured results

Routed figures are from the recording run signoff_12 (`runs/signoff_12.rst`)
on release 1.0's design, built by `make signoff` at commit 1e0f448, and from
the own checks of the same `make signoff` on the same final database. A
second figure after a semicolon is from signoff_14 (`runs/signoff_14.rst`),
the build of the clock-gating RTL (before b321369) by `make signoff` at
3e34188, with its own checks run on the same final database. No routed
figure is yet measured on the RTL of this checkout.

The SRAMs are timed and their power taken from the kit's typical-only
model (twice the standard derate, 8 mW a macro), so every setup, hold, IR
drop and power figure below, which includes the SRAM paths or supplies, is
an estimate and is marked so.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | +0.042 ns (scan_in[4] into its chain's first flop); -0.473 ns (scan_in[5] through a repair-stage hold cell, 2 endpoints miss) (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Setup, func, tt / ff | WNS >= 0 | 0.946 / 1.280 ns; 0.713 / 1.121 ns (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Setup, shift, ss / tt / ff | WNS >= 0 | 5.622 / 8.656 / 9.938 ns; 5.528 / 8.569 / 9.868 ns (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Hold, func, ss / tt / ff | WHS >= 0 | 0.123 / 0.092 / 0.031 ns; 0.198 / 0.058 / 0.030 ns (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Hold, shift, ss / tt / ff | WHS >= 0 | 0.243 / 0.092 / 0.031 ns; 0.198 / 0.058 / 0.030 ns (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 1.105 / 0.611 / 0.395 ns, both modes; 1.147 / 0.631 / 0.408 ns with the trunks routed first; 1.403 / 0.754 / 0.479 ns | 1e0f448, own clock check on signoff_12's parasitics; 50a109b, signoff_13; 3e34188, signoff_14 |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.171 / 2.272 / 1.492 ns, both modes; 4.277 / 2.326 / 1.522 ns with the trunks routed first; 4.527 / 2.452 / 1.596 ns | 1e0f448, own clock check on signoff_12's parasitics; 50a109b, signoff_13; 3e34188, signoff_14 |
| Clock group (clock-pin slew at tt among its items) | 150 ps | pass (16 of 16); fail (14 of 16): 315.68 ps at 2 of 14,744 clock pins | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Global routing overflow | none, none allowed | 0 | grt_23 |
| LVS | clean | pass (11 of 11); pass (11 of 11) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| DRC | clean | pass (3 of 3); pass (3 of 3) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Router violations | none | 0; routing group pass (6 of 6); routing group pass (6 of 6) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Antenna | none | 0 nets; antenna group pass (1 of 1) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Static IR drop | 3% per rail | 0.66% VDD, 0.60% VSS, fed at the boundary; 0.66% / 0.60% (estimate) | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Slew / capacitance | library and SDC limits | 0 / 0 pins over (electrical 19 of 19); largest SRAM output load 27.19 fF against 27.56 fF; electrical 19 of 19 | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Reserved tracks | every fifth met4 track reserved across the block | 284 of 636 tracks cross the block free, 352 are cut by the SRAM rows (miss, listed); no wire or via on a reserved track within the 1,340 open spans; same | floorplan of place_13, counted on signoff_16's floorplan database; 1e0f448, own tracks check; 3e34188, signoff_14 |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 4,479 trunk wires below met4 over 2 um from a pin (worst 517.57 um); 2,569 (worst 292.93 um) with the trunks routed first; 2,906 (worst 348.43 um) | 1e0f448, own layers check; 50a109b, fix_19; 3e34188, signoff_14 |
| Padding | every qualifying cell | pass; pass | 1e0f448, own padding check; 3e34188, signoff_14 |
| Gate-level simulation, RTL next state | pass | 24 of 24, 7 of 7; 24 of 24, 7 of 7 | 1e0f448, signoff_12; 3e34188, signoff_14 |
| Scan flush, four-state reset simulation | pass | pass (8 chains, 2,090 to 2,091 flops and 109), pass; pass, fail (scan_out unknown after reset, 7 of 8 bits) | 1e0f448, own scan and xprop checks; 3e34188, signoff_14 |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port; 13 and 14 on this checkout's RTL | 1e0f448, own bound check; e6ab8a7, bound check of `.ci/run` |
| Throughput per lane | 10 cycles per channel-epoch | 10 (`bench_lane_interval`); 10 on this checkout's RTL | 1e0f448, signoff_12 bench; 8e47d88, `make verify` |
| Cells | synthesized at most 1.5 x 74,000 | 63,346 synthesized; 80,695 placed without taps and fill (59,369 logic, 3,449 clock tree, 202 port buffers, 6,687 repair buffers, 10,988 diodes); 63,166 synthesized, 80,643 placed (59,246 logic, 3,501 clock tree, 202 port buffers, 6,513 repair buffers, 11,181 diodes) | 1e0f448, `make cell-counts`; 3e34188, signoff_14 |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | pass (46.31%; 51.78% at the end); pass (46.26%; 51.73% at the end) | 1e0f448, own utilization check; 3e34188, signoff_14 |
| Idle power, standard cells | at most 15% of full load | 20.69% on the final netlist (idle 8.655 mW, full 41.836 mW); 10.50% on the final netlist (idle 4.246 mW, full 40.428 mW), pass (estimate) | 1e0f448, own power check; 3e34188, signoff_14 |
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
`.ci/run` on a clean checkout of 5272409 with an empty HOME, passed in
9 minutes 40 seconds (02:15:12 to 02:24:52 UTC on 2026-12-29), beside the
fix stage of signoff_16.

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
