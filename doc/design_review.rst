.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

=====================================
Guarana-NSD design review findings
=====================================

1. Findings on the plan
=======================

The plan was reviewed against the requirements before design work, and
every finding below was fixed in the plan. Each finding names the test or
run that covers it. The status column gives the result of the last run of
that test, and ``open`` where it has not passed yet. The bench results are
those of signoff_17's bench check (clean checkout of eca94a9), in which all
twelve runs passed. The findings are listed in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
R1     high      Latency counted from the port exceeds 14        Acceptance is the lane's slot start, the queue   Lane assertion on every dump,   pass
                 cycles for every queued dump                    head feeds the slot-start registers              all runs
R2     high      A CRC over each page alone never confirms       24 bits of CRC state per channel across the      model case ``e1b_ref``,         pass
                 I/NAV                                           pages of one word, coverage set per channel      ``crc_reject``
R3     high      Packed rows and bank = word mod 4 reorder       Rows start on words, bank (j + r) mod 4,         model cases ``e1b_ref``,        pass
                 I/NAV pages and halve the output rate           double-buffered transpose, row-wise pairing      ``page_8x61``, output rate
                                                                                                                  check in ``workload``
R4     medium    Frame sync restarts on false matches with no    Verdict flags read at slot start, candidates     model case ``false_preamble``   pass
                 CRC feedback                                    only at the page period, pairing by row
R5     medium    Overlapping slots write one channel's beats     Every stage carries channel and configuration    runs with back-to-back slots    pass
                 into another's rows                                                                              of distinct configurations
R6     medium    Fixed-point widths wrap                         Widths from the reference rules (39, 7, 9 bits)  model case ``widths``           pass
R7     low       Outcomes where requests meet are unstated       Configuration writable only while disabled,      ``ahb`` run                     pass
                                                                 event wins over clear, table in the interface
                                                                 specification
R8     low       Throughput holds only with a non-empty queue    Queue depth 32/LANES, workload feeds channels    ``FIGURE lane_interval``        pass
                                                                 in turn
R9     high      Event toggles give false and lost interrupts    Sticky status in the core domain, only the       ``resets`` and ``flow`` runs    pass
                                                                 interrupt level crosses
R10    high      First AHB transfers after ``hresetn`` lost      ``hresetn`` used directly, timed for recovery    ``resets`` run, first-cycle     pass
                                                                 and removal                                      access
R11    medium    Channels run on cleared configuration after a   Enable resets to 0, disabled dumps dropped,      ``resets`` run                  pass
                 core reset                                      valid flag cleared by reset, enable and start
R12    medium    Configuration changes take effect mid-flight    Writable only while disabled, geometry latched   ``flow`` run                    pass
                                                                 per page, overrun rule
R13    medium    Reset lengths unstated                          60 ns minimum for each reset                     ``resets`` run                  pass
R14    high      Reserved met4 tracks fall on SRAM pins in R0    Macros turned 90 degrees, pin edges midway       floorplan check in CI,          pass
                                                                 between reserved tracks                          routed reserved-track check
R15    medium    85% gating does not reach 15% idle power        Root gates over lanes, read side and storage,    idle-power script on the        pass
                                                                 95% of flops gated                               final netlist (signoff_17)
=====  ========  ==============================================  ===============================================  ==============================  ========

2. Findings of the second review
================================

A second reading of the plan against the requirements gave six more cases.
Each held for the plan as it stood and is settled in the specification.
They are listed in this table.

=====  ========  ==============================================  ==============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                             Covered by                      Status
=====  ========  ==============================================  ==============================================  ==============================  ========
S1     high      A channel that starts mid even page runs its    A CRC word starts only at a page whose mark     model case ``odd_first``        pass
                 CRC over odd and even pairs and never locks     bit says it is first, and other pages give no
                                                                 verdict
S2     high      A false candidate waits forever for a verdict   Pages run at every page period while a          model case ``false_preamble``,  pass
                 because no second page is sent                  candidate is pending, and the second unmarked   ``mark_candidate`` and
                                                                 page in a row is rejected, so a reject always   ``mark_lock`` runs
                                                                 comes
S3     high      Pages of a channel's previous signal confirm    Pages outstanding per channel in four-bit       ``flow`` run, start dump        pass
                 lock for its new signal                         counts (eight at most), flush on start, reject  during a page read,
                                                                 and enable change, stale pages ignored          ``stale_pages`` run
S4     medium    Pairing by page pointer breaks odd-length rows  Pairing restarts at every row, a lone last      model case ``page_8x61``        pass
                                                                 symbol per odd row
S5     high      Pilotless channels at 180 degrees never lock    Match on the correlation magnitude, polarity    model case ``pilotless``        pass
                                                                 kept per channel, page symbols negated
S6     medium    An AHB reset during a configuration write can   Level request, only the flags reset, held       ``resets`` run, reset in each   pass
                 write a partly cleared word to another channel  words without reset and stable                  cycle of a register write
=====  ========  ==============================================  ==============================================  ==============================  ========

R14 and R15 rest partly on layout runs. R14 passes: on the floorplan of
place_12, which place_13 keeps, the pin-access check passes (closest used
met4 pin 1.030 um from a reserved track, all 636 reserved tracks blocked),
and on signoff_17's routed layout the reserved-track check found no wire
or via on a reserved track within the open spans and the flow's blockage
on all 636 tracks. The SRAMs themselves cut 352 of the 636 tracks, because
the kit's abstracts obstruct met4 over each whole macro, so only 284 tracks
cross the block free. That part of the reserved-track rule is an open
item. R15 passes on signoff_17's final netlist with its SPEF: the idle
ratio is 10.20% (idle 4.053 mW, full 39.723 mW at tt) with 14,788 of the
14,840 flops (99.65%) behind clock gates. It rests on the root gates of
the clock-gating change of section 9, which took the enable gates that the
free-running part of the tree reached outside every root gate behind root
gates (run power_02 found that part to burn most of the idle power).

3. Findings of the floorplan and clock tree review
==================================================

The turned SRAMs with their routing bands and the three-level clock trunk,
as written in sections 9 and 12 of the specification and in the flow
scripts, fail the requirements in the cases of this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F1     high      Insertion delay has no room left for routing.   One stage less on every path (two trunk levels   clock check on the routed       open
                 Seven cells lie between port and register       with parallel buffers at each node), and the     layout at ss, tt and ff
                 (port buffer, root gate, three trunk levels,    tree accepted only when its global-route figure
                 unit, leaf), which gave 3.410 ns at ss on       plus the measured rise to routed parasitics
                 global-route parasitics on the earlier          stays under 3.5 ns
                 floorplan, and the tree before it rose
                 0.425 ns from placement to routed parasitics
                 (3.218 ns in run cts_01, 3.643 ns in run
                 signoff_01)
F2     high      Trunk wires below met4. The same routing-layer  Cause found on the signoff_01 database (guides   trunk-layer check on the        open
                 setting left 6,371 trunk wires below met4       against wires of the worst net), trunk nets      global-route guides and on the
                 (worst 743 um) in run signoff_01, and the new   routed in a step of their own on met4 and met5   routed layout
                 tree, with arms of up to 1,208 um, routes       ahead of the signal nets, and their guides
                 under that setting with nothing added to hold   checked at global routing
                 it
F3     high      Gate enables lose one leaf stage. Every gate    CRC flag gate enable formed from registered      sign-off setup at ss in func,   open
                 and clone now takes its clock one clkbuf_16     take requests, and a clone beside the enable     including the clock-gating
                 stage ahead of its registers and of the flops   logic for any gate whose enable path still       checks of every clone
                 that launch its enable, on paths that already   misses
                 miss, since the worst setup path of run
                 signoff_01 (-0.949 ns) ends at a clone of a
                 CRC enable gate
F4     medium    Idle power of the free-running tree is          Free-running flops and their enable gates        idle-power script on the final  open
                 unmeasured. The balance buffer now feeds a      placed near the root gates so that their trunk   netlist
                 full three-level trunk (arms of 1,208, 604 and  stays in the central regions, and the idle
                 about 300 um) to every region with a            ratio measured on the netlist with the tree
                 free-running unit, and the whole hclk tree
                 runs always, but 7.84% was measured on the
                 synthesized netlist without a tree (run
                 power_01) and the run on the final netlist
                 stops on its SAIF
F5     medium    Trunk nodes fall on macros. All four level-2    Node points chosen once from the floorplan in    clock check (skew) at ss and    open
                 nodes move 32 to 62 um and six of the sixteen   the central band and the gap, the same for       ff on global-route parasitics
                 level-3 nodes 4 to 173 um, six nodes into       every root, and clock buffers kept out of the
                 inner channels beside the read data, so paths   inner channels
                 from a root to its regions differ in length
F6     medium    Inner SRAM ends are not fed. Only the           A met5 bar-line pair on the inner ends of each   sign-off static IR at 8 mW per  open
                 outer-end bars get a met5 pair, no regular      row's context and bank macros, as on the outer   SRAM, via count at both ends
                 met5 strap lies on an inner-end bar of its own  ends                                             of every macro in the
                 net (closest miss 0.13 um), and the core met4                                                    floorplan check
                 straps stop at the halo, so each inner end is
                 fed through the ring's met3 side bars, 480 to
                 683 um long
F7     low       hclk takes the whole-core trunk. Its loads      Each clock branched over the bounding box of     clock check for hclk,           open
                 stand in the north gap, but its trunk halves    its own units, hclk over the gap                 idle-power script
                 the core, so its first arms run out to the
                 north quadrant centres (on lane 0's ctx_lo
                 macro and beside bank 0) and back, about 1 mm
                 of free-running wire for a local domain
F8     low       Pin sides are misstated. In the macro           Section 12 written from the abstracts' pin       floorplan check in CI           pass
                 abstracts addr1 is split (3 of 8 bits of a      groups, and the floorplan report and check
                 context macro and 5 of 9 of a bank at the       listing each edge's pins by name
                 central-band end, the rest and clk1 on the
                 side edges), and one or two addr0 bits, wmask0
                 and the context clk0 lie on the outer edge,
                 while the orientation test reads only dout1[0]
                 and csb1
=====  ========  ==============================================  ===============================================  ==============================  ========

The 3.410 ns of F1 is the global-route figure recorded with commit 5b3abf5,
taken on the placement of the earlier floorplan. The node positions of F5
and the strap positions of F6 follow from the trunk and grid scripts with
the macro positions of the placed floorplan, and the pin sides of F8 from
the macro abstracts. None of the cases has been run again on the new
floorplan.

The floorplan and tree of these findings were built and taken through the
sign-off command in run signoff_02. F8 is settled in section 12 of the
specification. F1, F2 and F3 are confirmed by that run: routed, the trunk nets lay on met1 to met3 with
detours, and clk skew and insertion delay reached 2.035 and 5.089 ns at the
slow corner. F4 is measured there at 20.83%. F5, F6 and F7 were not
measured apart.

Since that run, F2 has its cause and a fix in the flow: the global router
routes every trunk net that ends on a gate as a signal, so the trunks now
get their own met4 and met5 guides. F5 is answered by nodes that move off
the SRAMs into the channel and by a step of its own for each trunk, and F7
by an hclk trunk over its own loads, which brought hclk's latest arrival at
the tree stage from 2.373 to 1.903 ns. F4 was broken down by clock-tree
group (run power_02): 4.46 mW of the 8.50 mW idle power is the trunk below
the balance buffer, which reaches 149 enable gates outside every root gate,
so its fix is an RTL change. None of these has yet been measured on a
routed layout, so all stay open.

4. Findings of the trunk guide and row step review
==================================================

The SRAM rows' step onto met3 tracks (section 12 of the specification) and
the trunk nets' own met4 and met5 guides (section 9) were read against the
requirements, and the scripts were run on copies of the floorplan and
global-route databases. The row step passed the floorplan check, with the
pins of all eight macros on met3 tracks, the ends 1.49 to 5.27 um past their
routing cell edges and the met5 bar straps moved with the rows. The cases
that failed are listed in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F9     high      1,744 nets outside the trunk (721 signal nets,  Global routing on met1 to met4 alone, and the    stage stops on a met5 signal    pass
                 1,023 leaf clock nets) keep met5 guides after   stage stops on a met5 guide outside the trunk    guide (0 in grt_17),
                 global routing, and the detailed router runs    (none left in grt_17)                            signal-layer check on the
                 to met5 for the trunks                                                                           routed layout (0 shapes of
                                                                                                                  65,227 signal and 3,287 leaf
                                                                                                                  nets off met1 to met4 in
                                                                                                                  route_05)
F10    medium    The trunk router leaves 891 routing cells over  Overflow reported by the stage, and the trunks'  router violations at the        pass
                 its capacity after six rounds, and the stage    nodes of the 34 trunks spread over a grid of     trunk nodes (none in route_05,
                 carries on                                      13.8 um steps                                    whose 5 lie at SRAM pins)
F11    medium    Met4 capacity for the trunk assumes three       None yet: the detailed router resolves the       router violations in those      pass
                 signal tracks a column; in 849 trunk cells the  cells, and the count is an upper bound           cells (none in route_05)
                 signal guides already there exceed it           (via-only guides count too)
F12    low       80 nets below the units are trunk nets by       None: they route on met4 and met5 at no cost to  trunk-layer check               open
                 name, because delay cells below a unit are      the rule, and the layer check takes the same
                 named clock_trunk_delay_*                       nets
F13    low       The routing-band figures of section 12 were     Table regenerated from the floorplan log         document against the log        pass
                 not updated after the row step                  (32.11 and 33.47 um)
F14    low       An incremental global route on a freshly        Post-route reroutes are checked on the routed    signal-layer check on the       pass
                 loaded database counts no usage by other nets,  layout                                           routed layout (route_05, after
                 so an antenna or repair reroute can take a                                                       three antenna rounds)
                 crowded layer
=====  ========  ==============================================  ===============================================  ==============================  ========

5. Findings of the queue head, edge-track and diode review
==========================================================

The dump queue's head registers (section 4.1 of the specification), the
SRAM edge-track rule (section 12) and the legalization of the antenna
rounds' diodes were read against the requirements. The queue was simulated
against its previous version with the same random traffic (8 runs of one
million cycles in Verilator and two of 40,000 in Icarus Verilog, with
resets and test mode), with no difference in head, count or full flag, and
its occupancy, flag and head assertions were proved on a model with a
14-bit dump word. Equality of the head's data rests on the simulation
alone. The floorplan cases were worked on the floorplan and placement
databases of place_11. The cases that failed are listed in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F15    high      The first met4 track outside the banks' west    Overlap window up to 0.12 um (the banks'         floorplan check ``edges``,      pass
                 edge pins is a reserved track (0.69 um out),    0.11 um of signoff_04 routed clean), and no      router violations of the next
                 so the 148 pins have no way out on met4         reserved track first outside an edge pin         route (52 shorts with the
                                                                                                                  reserved-track blockages at
                                                                                                                  x = 1826.51 and 2383.11 um in
                                                                                                                  route_06, none in route_07)
F16    medium    A via3 on a track 0.45 um outside an edge pin   Lower bound of the clear window 0.465 um         floorplan check ``edges``,      pass
                 ends 0.285 um from the pin (0.33 um pad)        (0.3 + 0.165)                                    DRC of release_03 (clean)
F17    medium    A diode that detailed placement cannot place    Failure caught, statuses restored, global route  ``make test-diode-legalize``    pass
                 stops the route or repair stage before its      ended, warning FLW 964                           (good and bad case on
                 database is written                                                                              route_07's database) and
                                                                                                                  ``test-diode-legalize-bad``
F18    low       The specification put the full store's hold     Reworded: the entry moves in the cycle after     document against the bench      pass
                 after the pop, while dump_ready is low          the pop, when a new dump may also be taken       trace
F19    low       Section 12 of the specification still placed    Positions and the space beside the paired        document against the            pass
                 pin edges midway between reserved tracks        ``addr1`` pins given from the floorplan log      floorplan log
=====  ========  ==============================================  ===============================================  ==============================  ========

The test of F17 runs the flow's antenna rounds unchanged on route_07's
routed database, with the antenna check, the repair and the detailed router
replaced by test doubles that add one diode. A diode placed inside an SRAM
outline or outside the die was still legalized (moved 50 to 1,186 um), since
detailed placement searches 500 sites and 100 rows. The failing case
therefore keeps the fillers within that reach around the diode. The results
are given in this table.

===============================  ====  ===========================================================
Case                             Time  Result
===============================  ====  ===========================================================
Free site 6 sites from the pin   28 s  diode legalized, no FLW 964, statuses as before, pass
Fillers kept around the pin      32 s  DPL-0036, then FLW 964, incremental route ended, layer
                                       range and every status restored, next round ran, pass
Bad case, legalizing expected    32 s  fails on FLW 964, as planted
===============================  ====  ===========================================================

Four altered copies of the antenna script (no status restore, no catch, no
end of the incremental route on failure, no return to the detailed layer
range) each failed the test for its own reason. The test covers one diode
and one round, writes the placer's reach into its setup, and judges a legal
position by the site grid and the placement check alone.

6. Findings of the repair stage review
======================================

The repair stage's scan-output, earlier-launch and buffer-resizing steps
(section 9 of the specification) were read against the requirements and
the sign-off's timing rules, and worked through on route_07's routed
database with the stage's own extraction and a typical-corner extraction.
The chain re-ending was traced by hand for every case that the code allows
and run in memory for the four re-endings of the first trial. All seven
chains then traced with 14,635 flops, none lost or on two chains, and none
ending on a synchronizer's first stage. The cases that failed are listed
in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F20    high      A register moved onto a trunk net with met5     A register moves only onto a leaf net, driven    eco_10, which ran to its        pass
                 wire (sync_held[0] of lane 0's symbol unit      by a leaf buffer below a clone of its own clock  database with one register
                 onto its clock gate's output) stops the         gate (same enable and test enable)               moved
                 incremental global route (assertion in
                 removeWireUsage), and the stage writes no
                 database
F21    high      term_signed[0] and term_carry, moved past two   As F20: a moved register joins registers         own clock check on              pass
                 leaf buffers, become the earliest sinks of      already on its new leaf net, so no arrival       signoff_08's parasitics
                 clk: skew 0.998 to 1.214 ns at ss and 0.516 to  leaves the tree's range                          (eco_10's design): skew 1.018
                 0.623 ns at tt, against 0.6 ns                                                                   / 0.540 / 0.361 ns at ss / tt
                                                                                                                  / ff
F22    high      A clock gate's output net as the new clock      As F20, on leaf nets with fewer than 16 clock    clocks group of signoff_08      pass
                 carries 151 to 165 ps of slew at tt, against    pins                                             (its four pins over 150 ps are
                 the clock group's 150 ps                                                                         a skew cell's, none a moved
                                                                                                                  register's)
F23    medium    Three of five moved registers land on trunk     As F20, and the comment removed                  own layers check on eco_10's    pass
                 nets, and a comment says the trunk nets above                                                    design: no register clock pin
                 the leaves keep to met4 and met5                                                                 on a trunk net
                 (clock_trunk_delay_44_clock lies on met1 and
                 met2)
F24    medium    set_dont_touch misses the buffer of a scan      The buffer is taken as the driver of the lead's  eco_10 log (no STA-0349)        pass
                 output, since insert_buffer appends a number    net, and the stage stops (FLW 966) if that is
                 to its name (STA-0349), and timing repair then  not it
                 works on it
F25    medium    A taken flop whose lead is a buffer that also   A flop is taken only if its lead reaches the     rtl group of signoff_08 (final  pass
                 feeds functional pins would feed them from its  successor's scan input through buffers that      netlist against the RTL with
                 predecessor's scan net (9 such flops on         feed nothing else, antenna diodes aside          scan_en = 0), scan flush of
                 route_07's database, for example step[4],                                                        eco_10's netlist
                 whose load_slew15246 also drives three GATE
                 pins)
F26    low       Taking a chain's first flop makes its           The successor was held to the same 0.3 ns        clocks group of signoff_08      pass
                 successor the port register of the scan input,  window in eco_10, and from eco_11 on no first    (port registers near the mean)
                 with no check against the mean arrival          flop is taken
F27    low       The last upsizing pass is said to go one size   Comment reworded                                 script text                     pass
                 up, but takes every buffer up to size 6 to a
                 buf_8
=====  ========  ==============================================  ===============================================  ==============================  ========

F21, F22 and F23 cannot arise with the fix of F20, since a moved register
joins a leaf net that already clocks registers. The own clock and layer
checks confirm it on eco_10's design, where the clock check still fails at
ss (1.018 ns of skew) and the layer check on the trunks' low-metal wires
(4,789), for the causes of section 3. The scan flush passed on eco_10's
netlist with chains of 2,091, 2,092, 2,091, 2,088, 2,090, 2,091, 2,092 and
109 flops.

7. Findings of the place_13 runs
================================

The runs of place_13, route_08, eco_14 and eco_15 (their records in runs/)
found the cases in this table, each from a log or a report of the run
named. No separate review was held on them.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F28    high      ABC recovers area on every path of a module up  The adder is mapped as a module of its own and   OpenSTA on place_13's           pass
                 to the module's deepest path, so the symbol     flattened back after mapping (synth.tcl)         synthesized netlist (5.84 ns
                 accumulator's adder became maj3 chains of the                                                    at ss); route_08's database
                 nibble products' depth (9.89 ns at ss before                                                     meets setup at ss (+0.04 ns)
                 placement) and missed setup after routing                                                        before repair
F29    high      50 of the 166 nets of route_08's first antenna  The incremental route takes the range up to      route_08's second attempt       pass
                 round are trunk nets with met5 wire; with met4  met5, and the database is written before the     (three rounds, no stop);
                 as top layer the incremental route that         rounds                                           ``make test-diode-legalize``
                 legalizes their diodes stopped on an assertion                                                   on route_08's database, which
                 in removeWireUsage (as F20), and the stage                                                       a copy with the met4 range
                 wrote no database                                                                                fails
F30    high      repair_timing clones gates on the routed        No gate is cloned on the routed database         eco_15 (no clone; setup +0.14   pass
                 database and times the clone's new input wire   (``-skip_gate_cloning``)                         ns at ss on the stage's
                 by the wire load model (EST-0027): in eco_14 a                                                   extraction; no sign-off run)
                 mux2_4 clone left its driving flop at 2.34 ns
                 of slew and a gate enable at -1.46 ns
F31    medium    The same wire load model times the buffers      Not fixed. The stage's estimate-based pass       none                            open
                 that repair_timing and repair_design insert on  after repair resizes new buffers that miss a
                 the routed database (two load-splitting         slew or capacitance limit, but does not time
                 buffers in eco_15)                              their paths again
F32    low       The checkpoint write of the antenna rounds      Written only where the folder exists             ``make test-diode-legalize``    pass
                 read RESULTS_DIR, which the diode legalization                                                   and its bad case on route_08's
                 test does not set, and the test stopped on a                                                     database
                 Tcl error
=====  ========  ==============================================  ===============================================  ==============================  ========

8. Findings of signoff_10 and the fix stage
===========================================

The recording run signoff_10 on eco_15's design, the runs of the fix
stage and the trunk routing trials (their records in runs/) found the cases
in this table, each from a
report or a log of the run named. No separate review was held on them.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F33    high      The flow's SDC keeps the port budgets'          The fix stage reads the constraints again after  fix_16: the stage read -0.05    pass
                 reference pins as an earlier stage chose them;  its own extraction, as sign-off reads them       ns of hold at scan_in[6], as
                 sign-off takes the register nearest the mean                                                     signoff_10 did (-0.046 ns);
                 clock arrival of the final wires                                                                 signoff_12: hold met at every
                 (lane_view[607], 0.18 ns earlier at ff than                                                      corner
                 lane_view[219]), so four scan inputs missed
                 hold at tt and ff in signoff_10 that the
                 repair stage had seen meet
F34    high      repair_design's clkbuf_1 cells on long nets     Drivers of nets over 1.2 ns of slew or over      fix_16: no slew pin over        pass
                 (wire15160, wire15158, u_cfg/wire15155), timed  their capacitance limit, on the stage's          (worst 1.42 ns), the three
                 by the wire load model (F31), drove up to 99.8  extraction, become stronger                      cells buf_8; signoff_12:
                 fF against 81.5 fF and gave a lane 0 net 1.831                                                   electrical 19 of 19
                 ns of slew in signoff_10
F35    high      A hold cell was withheld from every endpoint    Withheld only where setup does not cover 2.5     fix_16 log (cells before all    pass
                 within 1 ns of missing setup, so the scan       times the cell's hold gain at ff with 0.1 ns to  four scan input ends);
                 input ends (0.57 to 0.66 ns of setup at ss)     spare                                            signoff_12: setup +0.042 ns at
                 could take none                                                                                  ss at scan_in[4]
F36    medium    A new session of the detailed router does not   The first pass routes the whole block again;     fix_16 attempts 3 to 5; fix_17  pass
                 route the changed nets alone: it stopped on     the second pass routes only what changed, in     (second pass routed in four
                 132 nets with DRT-1010 (a wire path that        the same session                                 iterations)
                 begins with an extended point), and with those
                 nets' wires destroyed too its first iteration
                 left 776,952 shorts and spacing faults against
                 the kept wires
F37    medium    The full route moves what the first pass        A second pass repairs on the new wires; an SRAM  release_05's fix stage (the     pass
                 judged: in fix_16 bank 1's dout1[22] came out   output over its limit drives its net through a   buf_4 put in); signoff_12: no
                 at its capacitance limit (28.45 fF against      buf_4 at the pin                                 capacitance pin over
                 27.56 fF), and setup at ss fell from +0.14 to
                 +0.03 ns
F38    medium    report_check_types -violators listed neither    The misses are read from the worst 1,000 pins    OpenSTA on fix_17's database    pass
                 bank 1's dout1[22] capacitance miss nor slew    of each check                                    (the pin listed, a buf_4 put
                 pins up to 1.42 ns against a 1.2 ns limit on                                                     in and legalized)
                 fix_17's database, so the second pass of
                 fix_17 buffered nothing there
F39    medium    Two of lane 0's context address nets into the   Up to nine more antenna rounds in the second     release_05's fix stage (no net  pass
                 SRAM (addr0[1], addr0[6], met3) still broke     pass                                             after six rounds of the second
                 the side-area rule after six rounds; each                                                        pass); signoff_12: antenna
                 round's diodes raise the allowed ratio by                                                        pass
                 about 1,900
F40    high      Incremental global routes take a trunk net      The fix stage gives every trunk net its met4     trunk_01 trials 6 and 7;        pass
                 that ends on a gate as a signal: in fix_17's    and met5 guides again after its incremental      fix_19 (the stage's log)
                 database 26 trunk nets carried 8.4 mm of        global route
                 guides on met1 to met3, and the longest
                 trunk wires below met4 (up to 424 um) follow
                 them
F41    high      Routed with the signals, or alone with met1     The trunk nets are routed alone on met3 to met5  trunk_01; fix_19 and the own    open
                 in its range, the detailed router leaves        and the signals around them; met4 and met5       layer check of its design
                 thousands of trunk wires on met1 to met3; on    alone leave the pins unreachable (8,346
                 met4 and met5 alone it cannot reach the trunk   violations after three iterations)
                 cells' pins, whose via stacks must meet a
                 free met4 track
F42    high      Trunk nets routed ahead of the signals had no   The trunk nets take their guides back after the  fix_18 (the check stops on its  pass
                 guides in the antenna rounds, and seven of      whole route, and the stage stops on any net      database with 7 nets); fix_19
                 them were left without wires in fix_18          with two or more terminals and no wire
=====  ========  ==============================================  ===============================================  ==============================  ========

9. Findings of the clock-gating change review
=============================================

The change of commit 772d6ae, which moves the registers of 83 of the 89
free-clock enable gates behind root gates, was read against the
requirements and section 9 of the specification apart from its writing.
The gates' conditions were worked through the RTL cycle by cycle, and a
side-by-side simulation ran against the RTL before the change
(Verilator, random dumps, decoded bits and register traffic, resets of
each domain alone and together in mid-traffic, and test_mode): 3 x 1.5
million cycles in functional mode and 0.6 million with test_mode set gave
no output difference, and the same harness found 73,911 and 26,014
differences with the lane gate's push and enable-write terms removed. The
findings are listed in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
G1     medium    With the lane gate's enable-write term          A case in the mixed run locks the channels of    mixed run, reenable_idle_lane   pass
                 removed the bench still passed 16 of 16, while  odd_first, disables them, idles both lanes for   fails on the RTL copy without
                 a channel disabled and enabled again on an      16 cycles, enables them again and reads STATUS   the term (STATUS 0x0000000b)
                 idle lane keeps its old context and status      0x00000001, no lock and the case's pages again
G2     low       With the pages gate's page-completion term      A case in the mixed run feeds channels 2 and 15  mixed run, pages_in_one_cycle   pass
                 removed the bench still passed; the case, two   of the channels case in lock-step so that both   book_gate_open fires on the
                 lanes ending pages in one cycle, came up in no  end a page in one cycle, and compares both       RTL copy without the term
                 bench run                                       pages and registers
G3     low       The specification's rule for when a gate is     Reworded: a registered condition opens the edge  this section of the review      pass
                 open was one cycle off for a condition through  after the next, a direct term the edge that
                 the enable flop                                 ends its own cycle
G4     low       The direct terms were described as ORs of at    Reworded, and the deinterleaver comment now      this section of the review      pass
                 most four flops of neighbouring units; the      names the higher lane as the one whose
                 handshake's term is an AND-OR of its own flags  completion waits
=====  ========  ==============================================  ===============================================  ==============================  ========

The same reading found sound: every moved register's loads against its
gate's terms, the queue pop and read-side cover of the pages gate, the CRC
and register block terms, test_mode on the SCE pin of all ten root gates,
and the direct terms' budget (about 7 ns left for logic and wire after
clock-to-output and the gate's setup at ss). Not checked there: synthesis,
netlist simulation, the port path into the lane gate's enable flop (the
tree stage's worst setup slack fell from +0.10 to +0.02 ns without the
path being named), routed idle power, and the specification's figure of 34
trunks now that the block has ten root gates.

10. Findings of signoff_14 and signoff_15
=========================================

The recording run signoff_14 and the unfinished run signoff_15 (their
records in runs/) found the cases in this table, each from a report or a
log of the run named. No separate review was held on them.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F43    high      The repair stage's hold step chose a cell by    Both stages take the cheapest cell that covers   signoff_16: setup at ss in      pass
                 its hold gain alone: dlygate4sd3_1 cells on     the miss within the endpoint's setup slack, or   mode func +0.138 ns
                 two scan inputs missed setup by 0.473 and       the largest that fits (hold_cells.tcl); F35's
                 0.448 ns at ss in signoff_14                    2.5-times rule is replaced
F44    high      One late-clock cell drove two clock pins 197    Two pins share a cell only within 20 um, and     signoff_16: clock-pin slew at   pass
                 um apart: 315.68 ps of clock-pin slew at tt in  the cell stands between them                     tt 118.02 ps
                 signoff_14
F45    high      The chain-end step moved every clk chain end    Only flops with RESET_B or SET_B are taken       signoff_16: four-state reset    pass
                 onto flops without a reset: scan_out unknown                                                     simulation passed
                 after reset in signoff_14
F46    high      With the chain ends kept, scan_out[4]'s last    The plain buffers between the path's strong      signoff_16: scan_out[4] meets   pass
                 flop (clock 0.27 ns after the mean) missed by   buffer and the port buffer are removed in the    its budget; scan_out[0] and
                 0.06 ns with sign-off's budgets on the repair   fix stage                                        [1] miss (F51)
                 stage's wires, and 0.15 ns after the fix
                 stage's first route
F47    high      The fix stage's second incremental global       The nets of new, resized and removed cells lose  signoff_16's fix stage: both    pass
                 route aborted in removeWireUsage in signoff_15  their wires before each incremental global       incremental routes ended
                                                                 route ends
=====  ========  ==============================================  ===============================================  ==============================  ========

11. Findings of signoff_16 and of the mended RTL
================================================

The RTL faults below were shown on inputs that the specification allows,
and the flow cases were found in the logs and reports of signoff_16 and of
CI. They are listed in this table.

=====  ========  ==============================================  ===============================================  ==============================  ========
Ref    Severity  Failing case                                    Fix                                              Covered by                      Status
=====  ========  ==============================================  ===============================================  ==============================  ========
F48    high      The AHB side read the output of a reset         A two-stage level synchronizer of rst_n on hclk  signoff_16: crossing entry of   pass
                 synchronizer that rst_n cleared at any moment   without a reset (b321369)                        u_core_ready_sync; resets run
                 as data in about 40 flops, so a split sample                                                     check rst_n_first_edge (the
                 could give a one-cycle ERROR                                                                     view's delay; no simulation
                                                                                                                  shows the split sample)
F49    high      The level synchronizer's data pin was an        rst_n gets an arrival at hclk in both SDCs       CI setup check on CI's          pass
                 unconstrained endpoint in CI's setup check      (e3dd6fb, 28677fa)                               placement, early sign-off
F50    high      remove_buffers inside the fix stage's           Removal before the incremental route, the kept   signoff_16's fix stage ran to   pass
                 incremental global route stopped with GRT-0703  net's wire destroyed and one of its earlier      its end
                 in signoff_16                                   pins touched inside the route (69c6973)
F51    high      The chain ends of scan_out[1] and [0], 724 and  After its second pass the fix stage moves such   signoff_17: scan_out[1] +0.192  pass
                 732 um from their port buffers and clocked      a register's clock pin ahead of its leaf buffer  ns, scan_out[0] +0.222 ns at
                 0.32 ns after their clock gates by leaf         where hold and setup around it keep 0.1 ns       ss
                 buffers, missed their port budgets at ss by     (skew_moves.tcl, 78eab5a)
                 0.055 and 0.028 ns in signoff_16
F52    low       Every detailed route of signoff_16's fix stage  None: the drawn wires keep 0.33 um and more      signoff_16 and signoff_17:      open
                 ended with one met3 short marker between bank   between the two nets; cause not found            routing (0 shorts), DRC and
                 3's addr0[3] net and a clock trunk that runs                                                     LVS passed
                 along the SRAM's pin edge
F53    medium    Verilator with --trace-saif, as the idle-power  The delayed reset is a task call (29cff29)       the same Verilator command on   pass
                 check builds the bench, stopped with an                                                          the bench; signoff_17's power
                 internal error on a fork branch of the resets                                                    check passed (10.20%) and its
                 run in signoff_16, so the power check and its                                                    bad input failed (95.57%)
                 bad input did not run
=====  ========  ==============================================  ===============================================  ==============================  ========
