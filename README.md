# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Placed layout](runs/layout_place.png)

The design is not signed off. It has been taken through placement on its
designed floorplan (die 2,925 x 1,950 um). Scan chains are not stitched,
and the clock tree, routing, GDS and the whole sign-off run have not been
run yet.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup at ss_100C_1v60, placed, clk | WNS no worse than -0.61 ns at placement | -0.107 ns, TNS -0.221 ns | e08abd7, `runs/place_06.rst` |
| Setup and hold, routed, both modes | slack >= 0 | not run | |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, asserted on every dump | 593578e, sign-off bench check |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`FIGURE lane_interval`) | 593578e, sign-off bench check |
| Cells | about 37,000 planned, 74,000 ceiling | 60,367 at synthesis, 62,136 placed | dca052b synthesis, e08abd7 place_06 |
| Macros | eight | eight | every run |
| Idle power, standard cells | at most 15% of full load | 7.84% (1.260 of 16.073 mW), synthesized netlist | 64527cf, `runs/power_01.rst` |
| Flops behind clock gates | at least 85% | 98.38% (14,434 of 14,672), synthesized netlist | 64527cf, `runs/power_01.rst` |
| Clock skew, insertion delay | 0.6 ns, 3.5 ns | not run | |
| Static IR drop | 3% per rail | not run | |
| Bench mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 593578e, `--only mutants` |
| RTL coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | 593578e, `--only coverage` |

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
- Verilator 5.046, Python 3.11 (standard library only).
- The sky130A kit in `$PDK_ROOT`: `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-checks and the check of the committed test cases
against their generator, `signoff run --only lock,design,bench,mutants`,
the flow through global placement with its constraint, macro and supply
checks, `signoff run --early` on the placed database, and the floorplan and
scan check (`scripts/check_floorplan.tcl`). On a clean checkout it took 48
minutes (`runs/ci_01.rst`), most of it in placement.

Open items stand in `signoff/pending`, a row each with its figure. The
project's own floorplan check reports a check listed there as
`floorplan.CHECK` as open instead of failing.

| Command | Result |
|---|---|
| `make` | synthesis, floorplan and placement under `build/` |
| `make place-timing` | worst setup paths of the placed database |
| `make power-idle` | idle-to-full power ratio and gated-flop share |
| `make verify` | model checks, bench and mutants |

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
