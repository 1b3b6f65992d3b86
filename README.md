# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

The design is not signed off. It has been taken through scan stitching, its
own clock tree, routing and GDS, and `signoff run` has been run whole on it
in modes func and shift, with the verdict SIGNOFF FAIL
(`runs/signoff_01.rst`). Every miss stands in `signoff/pending` with its
figure. RTL freeze is declared at commit c26785d: the outline of 2,925.36 x
1,950.24 um (5,705,154 um2) comes from 46.01% utilization of the
synthesized cells and macros over the core, at 1.5:1. After freeze, an RTL
change needs a reason from a report, a review or a failing test.

## Targets and measured results

Routed figures are from the run of 90a5452 (`runs/signoff_01.rst`).

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | -0.949 ns, 200 endpoints | 90a5452, `runs/signoff_01.rst` |
| Setup, func, tt / ff | WNS >= 0 | 0.828 / 1.189 ns | 90a5452, `runs/signoff_01.rst` |
| Setup, shift, ss / tt / ff | WNS >= 0 | 5.651 / 8.587 / 9.866 ns | 90a5452, `runs/signoff_01.rst` |
| Hold, both modes, ss / tt / ff | WHS >= 0 | 0.055 / -0.030 / -0.042 ns | 90a5452, `runs/signoff_01.rst` |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 0.625 / 0.351 / 0.236 ns | 90a5452, own clock check |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 3.643 / 2.000 / 1.324 ns | 90a5452, own clock check |
| Static IR drop | 3% per rail | 0.60% (10.8 mV), fed at the boundary | 90a5452, `runs/signoff_01.rst` |
| DRC, LVS | none | 15 deck violations, 1 LVS short | 90a5452, `runs/signoff_01.rst` |
| Router violations, antennas | none | 20, 123 nets | 90a5452, `runs/route_01.rst` |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | own bound check, `make check-bound` |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`FIGURE lane_interval`) | 90a5452, sign-off bench check |
| Cells | about 37,000 planned, 74,000 ceiling | 60,389 at synthesis, 74,195 placed | 90a5452, `runs/signoff_01.rst` |
| Utilization | 46% at the floorplan | 46.01%; 50.46% at the end | own utilization check |
| Idle power, standard cells | at most 15% of full load | 7.84%, synthesized netlist; final netlist not measured | 64527cf, `runs/power_01.rst` |
| Flops behind clock gates | at least 85% | 98.38% (14,366 of 14,602), final netlist | 90a5452, own power check |
| Bench mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | f423dfc, `--only mutants` |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.03% of branches | f423dfc, `--only coverage` |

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

It runs the model's self-checks and the check of the committed test cases
against their generator, `signoff run --only lock,design,bench,coverage,mutants`,
the 14-cycle bound check, the flow through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, and the floorplan and scan check (`scripts/check_floorplan.tcl`).
Before coverage and the bound check joined, it took 48 minutes on a clean
checkout (`runs/ci_01.rst`).

`make signoff` rebuilds the design from the committed files, runs the whole
sign-off, then every own check, each judged against `signoff/pending`
(a listed failing check is reported open, a listed passing check fails),
then each own check on its bad input. The own checks cover what the
sign-off command does not measure: utilization, clock skew and insertion
delay per corner and mode, reserved tracks, trunk and signal layers,
padding, the scan chain flush, the four-state reset simulation, the idle
power ratio and gated-flop share, and the 14-cycle bound.

Open items stand in `signoff/pending`, a row each with its figure.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan and placement under `build/` |
| `make place-timing` | worst setup paths of the placed database |
| `make power-idle` | idle-to-full power ratio and gated-flop share |
| `make verify` | model checks, bench, coverage and mutants |
| `make cts`, `grt`, `route`, `final` | the stages after placement, up to the GDS |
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
