# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

The design is not signed off. The last whole sign-off run, signoff_02
(`runs/signoff_02.rst`, design of the flow of bc3f373, record at 82d568c),
gave SIGNOFF FAIL, and release 1.0 was judged on its result
(`runs/release_01.rst`): SIGNOFF FAIL, 25 checks passed, failed routing,
antenna, drc, slack and electrical. Every miss stands in `signoff/pending`
with its figure, and the table below gives that run's figures.

Since then the causes of the largest misses were found and the flow
changed, but no run has yet reached sign-off with the changes:

- The clock trunk nets that end on clock gates were routed as signals on
  met1 to met3 with detours (the global router counts a gate's clock pin as
  a register clock), which drove skew, insertion delay, setup and hold. The
  trunks now get their own met4 and met5 guides from a two-layer router
  (`flow/scripts/clock_guides.tcl`, `clock_guides.py`).
- The global router sent 1,744 signal and leaf clock nets across the SRAMs
  on met5. Global routing now uses met1 to met4 alone (grt_16), and met5
  guides outside the trunk stop the stage.
- The 28 router violations and 12 m4.1 faults sat at the context macros'
  addr1 pin groups, off the met3 tracks. The SRAM rows now step onto met3
  tracks (route_04 had none of those faults by its 10th iteration).
- All 34 trunks put their buffers on the same node points, and nodes on an
  SRAM piled on its edge. Each trunk now stands off the nodes by its own
  step, and the hclk trunk covers only its own loads.

The detailed routes with these changes did not converge in the time of
their runs (`runs/route_03.rst`, `runs/route_04.rst`). The global route
on met1 to met4 ended with 2 overflowing edges before its antenna repair
(`runs/grt_16.rst`), and without overflow once that route got 100 rounds
(`runs/grt_17.rst`), where no net outside the trunk kept a met5 guide; its
detailed route has not been run yet. Idle power stays over its limit until 149 enable gates
move behind root gates, an RTL change (`runs/power_02.rst`). RTL freeze is
at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (one such change, 9033568, is named in
its commit).

## Targets and measured results

Routed figures are from run signoff_02 (`runs/signoff_02.rst`), whose
design was built from the flow of bc3f373 and whose record, open items and
release run (`runs/release_01.rst`) stand at commit 82d568c, unless the row
names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | -3.848 ns, 341 endpoints | signoff_02 |
| Hold, both modes, ss / tt / ff | WHS >= 0 | -1.089 / -0.743 / -0.458 ns | signoff_02 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 2.035 / 1.181 / 0.719 ns | signoff_02, own clock check |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 5.089 / 2.855 / 1.820 ns | signoff_02, own clock check |
| Clock-pin slew at tt | 150 ps | pass | signoff_02 (clocks, 16 of 16) |
| Global routing overflow | none, none allowed | 0 | grt_13 |
| LVS | clean | pass (11 of 11) | signoff_02 |
| DRC | clean | 12 of m4.1 at the context macros' pin edges | signoff_02 |
| Static IR drop | 3% per rail | 0.66% (VDD, 11.9 mV), 0.60% (VSS), fed at the boundary | signoff_02 design, `--only ir` |
| Router violations, antennas | none | 28, 3 nets | signoff_02 |
| Slew / capacitance | library limits | 346 / 33 pins at ss | signoff_02 |
| Reserved tracks, trunk and signal layers | none on reserved tracks, trunks on met4 and met5 | 0 on reserved tracks; 5,599 trunk wires below met4, 2,802 shapes on met5 | signoff_02, own checks |
| Gate-level simulation, RTL next state | pass | 24 of 24, 7 of 7 | signoff_02 |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | own bound check, signoff_02 |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`FIGURE lane_interval`) | signoff_02 bench |
| Cells | synthesized at most 1.5 x 74,000 | 61,619 synthesized; 75,942 placed without taps and fill (57,873 logic, 3,263 clock tree, 202 port buffers, 6,628 repair buffers, 7,976 diodes) | signoff_02, `make cell-counts` |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | 46.13% | own utilization check, signoff_02 |
| Idle power, standard cells | at most 15% of full load | 20.83% on the final netlist (idle 8.50 mW, full 40.80 mW) | signoff_02, own power check |
| Flops behind clock gates | at least 85% | 98.38% (14,366 of 14,602) | signoff_02, own power check |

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
bad inputs. The last CI run on a clean checkout (`.ci/run`, after the
branches were put side by side) passed in 541 s; timed in pieces on clean
clones under load, the branches had taken 501 s (layout), 551 s (verify at
three jobs) and 133 s (bound).

`make signoff` rebuilds the design from the committed files, runs the whole
sign-off, then every own check, each judged against `signoff/pending`
(a listed failing check is reported open, a listed passing check fails),
then each own check on its bad input. The own checks cover what the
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
| `make cts`, `grt`, `route`, `final` | the stages after placement, up to the GDS |
| `make eco` | repair on the routed database (`flow/scripts/route_eco.tcl`), not in the chain: its test run stopped in detailed routing (DRT-1010, `runs/eco_01.rst`) |
| `make handoff` | views under `build/handoff/`: GDS, LEF abstract, Liberty at ss, tt and ff, netlists, SPEF, SDC |
| `make check-views` | the views against the routed design |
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
