# Guarana-NSD

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps, finds bit
or secondary-code synchronization per channel, forms 4-bit soft symbols,
finds the frame preamble, deinterleaves each page and streams it to an
external Viterbi decoder, and confirms frame lock with a CRC-24Q check on
the decoded bits that come back. It is one flat level in sky130hd with eight
SRAM macros, clocked at 81.84 MHz, with AHB-Lite for configuration.

![Routed layout](runs/layout_final.png)

The design is not signed off. The last release run is release_04
(`runs/release_04.rst`), made with `signoff run --release` on a clean
checkout of commit ffa2618, on the result of the flow of commit 257b94f
(ffa2618 adds only records): the placement of place_12, routed without a
router violation in route_07 and repaired on the routed database in eco_09.
The recording run signoff_07 (`runs/signoff_07.rst`) ran before it on the
same database and wrote `runs/signoff.csv`. Both gave SIGNOFF FAIL, with
slack and electrical failed (27 groups passed in signoff_07 and 28 in
release_04, whose record group compared its figures). Every miss of that
design stands in `signoff/pending` with its figure, and the table below
gives the figures of signoff_07 and release_04.

Since release_04 the repair stage on the routed database has been reworked
three times, each run from route_07's database (`runs/eco_10.rst`,
`runs/eco_11.rst`, `runs/eco_12.rst`). eco_10 re-ends the scan chains on
flops near the scan pins, moves a near-failing launch register to an
earlier leaf of its own gated clock, and resizes far-moved repair buffers.
Its sign-off run signoff_08 (`runs/signoff_08.rst`) passed the electrical
group for the first time and cut the setup miss at ss from -0.409 to -0.306
ns, but failed antenna (4 nets, three of them SRAM address nets that the
stage had buffered) and clocks (one skew cell before four clock pins,
184.24 ps at tt), so 26 groups passed and release_04 stands. eco_11 and
eco_12 address those two faults. eco_12's recording run signoff_09
(`runs/signoff_09.rst`) gave SIGNOFF FAIL with 26 groups passed and
antenna, slack and electrical failed, each on one or two nets or on the
accumulator bits alone. No release run was made on it. eco_13
(`runs/eco_13.rst`) then made the logic drivers of SRAM input nets
stronger, which mends bank 1's csb1.

The accumulator's miss was then traced to synthesis: ABC maps each unit to
its best arrival and recovers area on every path up to the unit's deepest
one, and in the symbol unit (the nibble products, about 10 ns at ss) that
turned the 39-bit Kogge-Stone adder into maj3 chains of the same depth.
The adder is now mapped as a module of its own (5.8 ns at ss before
placement, against 9.9 ns), and each scan chain begins and ends on the
flops nearest its scan ports. The new placement place_13
(`runs/place_13.rst`) met setup at the tree stage and routed without a
router violation in route_08 (`runs/route_08.rst`), whose database gave
setup WNS +0.04 ns and hold WHS -0.03 ns at ss on the repair stage's
extraction before any repair. The first repair run on it, eco_14
(`runs/eco_14.rst`), made it worse (-1.62 ns) through a gate clone that
repair_timing timed by the wire load model. The repair stage now clones no
gate, and eco_15 (`runs/eco_15.rst`), on the stage's own extraction,
meets setup at ss (+0.14 ns, TNS 0) and leaves hold at -0.01 ns, one slew
pin, one capacitance pin and three antenna nets. The final stage ran on
eco_15's result, but no sign-off run has been made on place_13's design
yet, so release_04 stands. `make` at the head builds place_13's design through the repair
stage of the head commit.

What stays open, each with its cause in its record:

- Setup at ss_100C_1v60 misses at the top bits of lane 0's symbol
  accumulator (-0.409 ns in release_04, -0.291 ns in signoff_09). The path
  was maj3 chains of about 11 ns of logic at ss in the 12.219 ns period.
  Later clocks at the accumulator, an earlier launch and keeping hold
  cells off its data pins, over eco_08 to eco_12, took about 0.1 ns off at
  sign-off. The fix, the adder's own mapping, is in place_13, whose routed
  database meets setup at ss before repair (+0.04 ns) and after it (+0.14
  ns in eco_15), both on the repair stage's extraction; it awaits a
  sign-off run.
- Scan outputs miss their func-mode budget at ss in release_04 (-0.429 ns),
  since the chains' last flops lie far from the pins. The repair stage
  since eco_12 ends them on flops within 450 um of the pins, each with a
  buffer for the wire, and every output meets in signoff_09.
- Electrical in release_04: a clkbuf_1 that the repair stage put on bank
  1's wmask0[3] net was legalized about 1,000 um from the pin (4.475 ns of
  slew at ss). That is fixed since eco_10, but in signoff_09 bank 1's csb1
  (1.641 ns, driven by an inv_1 that repair then left alone) and dout1[30]
  (28.2 fF against 27.56) miss. The inverter is made an inv_4 since eco_13.
- Antennas: release_04 has none, but since eco_10 one to four nets into
  the SRAMs or through the configuration unit break the rule after the
  repair stage's three antenna rounds (one net, lane 0's context addr0[4],
  in signoff_09, three after eco_15).
- After eco_15, on the stage's extraction: hold -0.01 ns, one slew pin
  (1.83 ns at a lane 0 buffer input) and one capacitance pin (a repair
  buffer at 0.10 pF against 0.08). The stage's repairs time their new
  nets by the wire load model (review finding F31).
- The detailed router does not keep the trunk nets to their guides'
  layers: 4,755 trunk wires lie below met4 away from their pins.
- Idle power is 20.06% of full load against 15% (R15) until the enable gates
  outside every root gate move behind root gates, an RTL change
  (`runs/power_02.rst`).
- Clock skew and insertion delay at ss are 1.002 and 4.191 ns against 0.6
  and 3.5 ns (they meet at tt and ff), with parts of the trunk nets routed
  below met4.

RTL freeze is at commit c26785d, and the outline of 2,925.36 x 1,950.24 um
(5,705,154 um2) is fixed. After freeze, an RTL change needs a reason from a
report, a review or a failing test (one such change, 9033568, is named in
its commit).

## Targets and measured results

Routed figures are from the recording run signoff_07 (`runs/signoff_07.rst`)
and the release run release_04 (`runs/release_04.rst`) on the design built
by the flow of commit 257b94f, and from the own checks on the same final
database, unless the row names another run.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Setup, func, ss_100C_1v60 | WNS >= 0 | -0.409 ns, 6 endpoints (TNS -1.211 ns) | 257b94f, signoff_07 |
| Setup, func, tt / ff | WNS >= 0 | 0.862 / 1.225 ns | 257b94f, signoff_07 |
| Setup, shift, ss / tt / ff | WNS >= 0 | 7.084 / 9.558 / 10.578 ns | 257b94f, signoff_07 |
| Output setup, func, ss | WNS >= 0 | -0.429 ns at scan_out[1], 4 of 61 ports | 257b94f, signoff_07 |
| Hold, both modes, ss / tt / ff | WHS >= 0 | 0.204 / 0.058 / 0.012 ns | 257b94f, signoff_07 |
| Clock skew, clk, ss / tt / ff | 0.6 ns | 1.002 / 0.542 / 0.363 ns | 257b94f, own clock check on signoff_07's parasitics |
| Insertion delay, clk, ss / tt / ff | 3.5 ns | 4.191 / 2.276 / 1.502 ns | 257b94f, own clock check on signoff_07's parasitics |
| Clock group (clock-pin slew at tt among its items) | 150 ps | pass (16 of 16), 124.57 ps | 257b94f, signoff_07 |
| Global routing overflow | none, none allowed | 0 | grt_22 |
| LVS | clean | pass (11 of 11) | 257b94f, signoff_07 |
| DRC | clean | pass (3 of 3) | 257b94f, signoff_07 |
| Router violations | none | 0 | route_07 and eco_09; routing group pass (6 of 6) in signoff_07 |
| Antenna | none | 0 nets | 257b94f, signoff_07 |
| Static IR drop | 3% per rail | 0.659% VDD, 0.597% VSS, fed at the boundary | 257b94f, signoff_07 |
| Slew / capacitance | library and SDC limits | 5 / 1 pins at ss, 2 / 1 at tt, 1 / 0 at ff (one net at every corner: bank 1 wmask0[3]) | 257b94f, signoff_07 |
| Reserved tracks | none used | 0 wires or vias on reserved tracks | 257b94f, own tracks check |
| Trunk and signal layers | trunks on met4 and met5, signals on met1 to met4 | 4,755 trunk wires below met4 over 2 um from a pin (worst 498.5 um); 0 signal or leaf shapes off met1 to met4 | 257b94f, own layers check |
| Padding | every qualifying cell | 0 padding sites taken | 257b94f, own padding check |
| Gate-level simulation, RTL next state | pass | 24 of 24 (synthesized and final netlists) | 257b94f, signoff_07 |
| Scan flush, four-state reset simulation | pass | pass, pass | 257b94f, own scan and xprop checks |
| Latency from acceptance to write-back | 14 cycles | 13 cycles, 14 from the port | 257b94f, own bound check |
| Throughput per lane | 10 cycles per channel-epoch | 10.000 (`bench_lane_interval`) | 257b94f, signoff_07 bench |
| Cells | synthesized at most 1.5 x 74,000 | 63,313 synthesized; 80,231 placed without taps and fill (59,294 logic, 3,568 clock tree, 202 port buffers, 7,035 repair buffers, 10,132 diodes) | 257b94f, `make cell-counts` |
| Outline | 5,705,154 um2, 1.5:1 | 2,925.36 x 1,950.24 um | frozen at c26785d |
| Utilization | 46% at the floorplan | pass (46.32%) | 257b94f, own utilization check |
| Idle power, standard cells | at most 15% of full load | 20.06% on the final netlist (idle 8.554 mW, full 42.649 mW) | 257b94f, own power check |
| Flops behind clock gates | at least 85% | 98.40% (14,508 of 14,744) | 257b94f, own power check |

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
`.ci/run` on a clean checkout of 3488d09 with an empty HOME, passed in
about 13 minutes (09:14 to 09:27 UTC), beside two flow runs.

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
| `make fix` | the last hold, slew and capacitance repairs on the repair stage's result, with the port budgets read again, and a route of the whole block (`flow/scripts/route_fix.tcl`); the final stage reads its result |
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
