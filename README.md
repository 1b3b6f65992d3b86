# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

The design is not signed off. The last whole run on the design is the
release run release_03 (`runs/release_03.rst`), made on a checkout of
commit 0394194 with `signoff run --release` on the result of that commit's
flow: the placement of place_12, routed without a router violation in
route_07 and repaired on the routed database in eco_06. It gave SIGNOFF
FAIL, with 26 groups passed and antenna, slack, electrical and record
failed. The recording run beside it (signoff_05) was stopped by the
out-of-memory killer, so the record group compared with signoff_04's
figures. The recording run then ran again alone (signoff_06,
`runs/signoff_06.rst`), wrote `runs/signoff.csv` and gave the same figures
and SIGNOFF FAIL with antenna, slack and electrical failed. Every miss
stands in `signoff/pending` with its figure, and the table below gives the
figures of release_03.

What closed since signoff_04:

- DRC, router violations and LVS are clean, and the clocks group passes
  (clock-pin slew at tt included). The SRAM x positions keep the met4 track
  outside every edge pin either over the pin or clear of it, and never on
  a reserved track (`runs/place_12.rst`, review findings F15 and F16).
- Setup at ss fell from -2.190 ns over 312 endpoints to -0.811 ns over 11
  (TNS -338.8 to -4.10 ns). The dump queue presents its head from
  registers (RTL change 40751f4, reason in `runs/signoff_04.rst`), and the
  placement density is 0.50. In eco_05 every register path met at ss.
- Hold meets at every corner (0.014 ns at ff), and slew and capacitance
  misses fell from 238 and 8 pins to 2 and 1.
- The antenna rounds' diodes keep the padding (no padding site taken).

What stays open, each with its cause in its record:

- Setup at ss_100C_1v60 misses at 11 endpoints: six bits of lane 0's
  symbol accumulator (-0.811 ns), which met in eco_05's placement, and a
  scan input behind the delay cell that the new hold step of the repair
  stage put in (-0.726 ns), a larger cell than the hold need.
- Four scan outputs miss their func-mode budget at ss (-0.444 ns), since
  the last flops of those chains lie far from their ports.
- One antenna net at an SRAM `addr0` pin, 2 slew pins at SRAM `addr0`
  inputs and 1 capacitance pin at an SRAM output.
- The detailed router does not keep the trunk nets to their guides'
  layers: 4,748 trunk wires lie below met4 away from their pins.
- Idle power is 20.05% of full load against 15% (R15), until the enable
  gates outside every root gate move behind root gates, an RTL change
  (`runs/power_02.rst`).
- Clock skew and insertion delay at ss are 0.995 and 4.184 ns against 0.6
  and 3.5 ns (they meet at tt and ff), with parts of the trunk nets routed
  below met4.

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (one such change, 9033568, is named in
its commit).

## Targets and measured results

Routed figures are from the release run release_03 (`runs/release_03.rst`),
made on a checkout of commit 0394194, and from the own checks on the same
final database, unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | -0.811 ns, 11 endpoints (TNS -4.10 ns) | 0394194, release_03 |
| Setup, func, tt / ff | WNS >= 0 | 0.570 / 1.031 ns | 0394194, release_03 |
| Setup, shift, ss / tt / ff | WNS >= 0 | 7.085 / 9.558 / 10.578 ns | 0394194, release_03 |
| Output setup, func, ss | WNS >= 0 | -0.444 ns at scan_out[1], 4 of 61 ports | 0394194, release_03 |
| Hold, both modes, ss / tt / ff | WHS >= 0 | 0.226 / 0.062 / 0.014 ns | 0394194, release_03 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 0.995 / 0.510 / 0.319 ns | 0394194, own clock check on signoff_06's parasitics |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.184 / 2.243 / 1.457 ns | 0394194, own clock check on signoff_06's parasitics |
| Clock group (clock-pin slew at tt among its items) | 150 ps | pass (16 of 16) | 0394194, release_03 |
| Global routing overflow | none, none allowed | 0 | grt_22 |
| LVS | clean | pass (11 of 11) | 0394194, release_03 |
| DRC | clean | pass (3 of 3) | 0394194, release_03 |
| Router violations | none | 0 | 0394194, route_07 and eco_06; routing group pass (6 of 6) |
| Antenna | none | 1 net (ratio 25,466.8 against 20,526.9 at an SRAM addr0 pin); 10,195 diodes | 0394194, release_03 |
| Static IR drop | 3% per rail | pass (2 of 2), fed at the boundary | 0394194, release_03 |
| Slew / capacitance | library limits | 2 / 1 pins at ss, none at tt or ff | 0394194, release_03 |
| Reserved tracks | none used | 0 wires or vias on reserved tracks | 0394194, own tracks check |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 4,748 trunk wires below met4 over 2 um from a pin (worst 498.5 um); 0 signal or leaf shapes off met1 to met4 | 0394194, own layers check |
| Padding | every qualifying cell | 0 padding sites taken | 0394194, own padding check |
| Gate-level simulation, RTL next state | pass | 24 of 24 (synthesized and final netlists) | 0394194, release_03 |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | 0394194, own bound check |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`FIGURE lane_interval`) | 0394194, release_03 bench |
| Cells | synthesized at most 1.5 x 74,000 | 63,313 synthesized; 80,291 placed without taps and fill (59,282 logic, 3,568 clock tree, 202 port buffers, 7,044 repair buffers, 10,195 diodes) | 0394194, `make cell-counts` |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | pass | 0394194, own utilization check |
| Idle power, standard cells | at most 15% of full load | 20.05% on the final netlist (idle 8.535 mW, full 42.570 mW) | 0394194, own power check |
| Flops behind clock gates | at least 85% | 98.40% (14,508 of 14,744) | 0394194, own power check |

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
