# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

The design is not signed off. The last whole sign-off run, signoff_04
(`runs/signoff_04.rst`), ran on the design built by the flow of commit
6e82d56: the route of route_05 (`runs/route_05.rst`), repaired on the
routed database by run eco_04 (`runs/eco_03.rst`). It gave SIGNOFF FAIL,
with 23 checks passed and routing, antenna, drc, slack, clocks and
electrical failed. Release 1.0 was judged on the same result (`signoff run
--release` on a checkout of 6e82d56, `runs/release_02.rst`): SIGNOFF FAIL,
24 checks passed (the record check among them), the same six failed.
Every miss stands in `signoff/pending` with its figure, and the table below
gives that run's figures.

What closed since signoff_02:

- Hold meets at every corner and mode (268 endpoints missed at ff in
  signoff_02). The clock trunk nets get their own met4 and met5 guides
  (`flow/scripts/clock_guides.tcl`), and clk skew at ss fell from 2.035 to
  1.079 ns.
- Signal and leaf clock nets stay on met1 to met4: global routing uses
  met1 to met4 alone, and no routed signal or leaf shape lies on met5.
- The routed-database repair is a stage of the chain (`make eco`,
  `flow/scripts/route_eco.tcl`). It reroutes the whole block from its
  guides, because a new detailed-router session reroutes every net anyway
  and misreads wires with extended points (DRT-1010, `runs/eco_02.rst`).
  On the route of route_05 it took setup at ss from -7.141 to -2.190 ns.

What stays open, each with its cause in its record:

- Setup at ss_100C_1v60 misses by 2.190 ns over 312 endpoints. Two dump
  queue registers start 294 of the paths, through the queue head's decode
  into enable gates and context-valid registers (`runs/signoff_04.rst`).
  The global router also detours nets in the crowded centre of the band;
  a placement at a target density of 0.50 in place of 0.62 cut the first
  global route's setup miss from -3.74 to -1.26 ns (`runs/place_10.rst`),
  but its repair stopped on a tool error (DRT-9419) and it is not routed.
- The detailed router does not keep the trunk nets to their guides'
  layers: 4,767 trunk wires lie below met4 away from their pins.
  Insertion delay at ss is 4.083 ns against 3.5 ns.
- One met4 spacing fault (router and m4.2 in the deck) beside an SRAM pin on a west macro edge, where the last met4 track lies 0.43 um from the edge.
- One antenna net at an SRAM read-address pin, slew on 238 pins and
  capacitance on 8 pins at ss, and 11 register clock pins over 150 ps at tt.
- Diodes of the antenna rounds take padding sites of padded cells.
- Idle power is 21.06% of full load against 15% (R15), until 149 enable
  gates move behind root gates, an RTL change (`runs/power_02.rst`).

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (one such change, 9033568, is named in
its commit).

## Targets and measured results

Routed figures are from run signoff_04 (`runs/signoff_04.rst`), made on a
checkout of commit 6e82d56, unless the row names another run. The release
run release_02 (`runs/release_02.rst`) judged the same result.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | -2.190 ns, 312 endpoints (TNS -338.8 ns) | 6e82d56, signoff_04 |
| Setup, func, tt / ff | WNS >= 0 | 0.604 / 1.026 ns | 6e82d56, signoff_04 |
| Output setup, func, ss | WNS >= 0 | -0.468 ns at scan_out[0], 4 of 61 ports | 6e82d56, signoff_04 |
| Hold, both modes, ss / tt / ff | WHS >= 0 | 0.172 / 0.079 / 0.025 ns | 6e82d56, signoff_04 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 1.079 / 0.519 / 0.298 ns | 6e82d56, signoff_04, own clock check |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.083 / 2.182 / 1.399 ns | 6e82d56, signoff_04, own clock check |
| Clock-pin slew at tt | 150 ps | 220.4 ps, 11 of 14,602 pins | 6e82d56, signoff_04 |
| Global routing overflow | none, none allowed | 0 | grt_17 |
| LVS | clean | pass (11 of 11) | 6e82d56, signoff_04 |
| DRC | clean | 1 of m4.2 (met4 spacing) at an SRAM pin edge | 6e82d56, signoff_04 |
| Router violations | none | 1 (met4 spacing, the same place); 0 opens, 0 shorts | 6e82d56, signoff_04 |
| Antenna | none | 1 net (ratio 15,863 against 12,868 at an SRAM addr1 pin); 8,645 diodes | 6e82d56, signoff_04 |
| Static IR drop | 3% per rail | 0.66% (VDD, 11.8 mV), 0.60% (VSS, 10.7 mV), fed at the boundary | 6e82d56, signoff_04 |
| Slew / capacitance | library limits | 238 / 8 pins at ss, 39 / 1 at tt, none at ff | 6e82d56, signoff_04 |
| Reserved tracks | none used | 0 wires or vias on reserved tracks | 6e82d56, own tracks check |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 4,767 trunk wires below met4 over 2 um from a pin (worst 505.9 um); 0 signal or leaf shapes off met1 to met4 | 6e82d56, own layers check |
| Padding | every qualifying cell | 65 padding sites taken by antenna diodes | 6e82d56, own padding check |
| Gate-level simulation, RTL next state | pass | 24 of 24 (synthesized and final netlists) | 6e82d56, signoff_04 |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | 6e82d56, own bound check |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`FIGURE lane_interval`) | 6e82d56, signoff_04 bench |
| Cells | synthesized at most 1.5 x 74,000 | 61,619 synthesized; 77,553 placed without taps and fill (57,917 logic, 3,244 clock tree, 202 port buffers, 7,545 repair buffers, 8,645 diodes) | 6e82d56, `make cell-counts` |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | 46.13% (51.61% at the end) | 6e82d56, own utilization check |
| Idle power, standard cells | at most 15% of full load | 21.06% on the final netlist (idle 8.71 mW, full 41.39 mW) | 6e82d56, own power check |
| Flops behind clock gates | at least 85% | 98.38% (14,366 of 14,602) | 6e82d56, own power check |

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
bad inputs. The CI run on d93ef59 failed after 552 s in the early
sign-off's exceptions check, because a comment pass had merged the reasons
of four clock-crossing exceptions into one paragraph; 6a21e17 puts a reason
above each again. `make verify` passed on the sources of 40751f4, and on a
clean clone of 299c2d6 under load the bound check and the layout branch
passed, except the planted access fault of the floorplan check, which
9013b1c corrects (11 of 11 planted faults caught on a rerun of that
target). The CI run before
d93ef59 passed in 550 s.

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
| `make cts`, `grt`, `route`, `eco`, `final` | the stages after placement, up to the GDS |
| `make eco` | repair on the routed database and a route of the whole block from its guides (`flow/scripts/route_eco.tcl`); the final stage reads its result |
| `make slack-classes` | failing setup and hold endpoints of the last sign-off run by kind, one corner a session |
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
