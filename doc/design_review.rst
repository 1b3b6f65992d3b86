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
those of the sign-off bench check on commit dbd5cd2, in which all twelve
runs passed. The findings are listed in this table.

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
R14    high      Reserved met4 tracks fall on SRAM pins in R0    Macros turned 90 degrees, pin edges midway       floorplan check in CI,          open
                                                                 between reserved tracks                          routed reserved-track check
R15    medium    85% gating does not reach 15% idle power        Root gates over lanes, read side and storage,    idle-power script on the        open
                                                                 95% of flops gated                               synthesized netlist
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
S2     high      A false candidate waits forever for a verdict   Pages run at every page period while a          model case ``false_preamble``   pass
                 because no second page is sent                  candidate is pending, so a reject always comes
S3     high      Pages of a channel's previous signal confirm    Pages outstanding per channel, flush on start,  ``flow`` run, start dump        pass
                 lock for its new signal                         reject and enable change, stale pages ignored   during a page read
S4     medium    Pairing by page pointer breaks odd-length rows  Pairing restarts at every row, a lone last      model case ``page_8x61``        pass
                                                                 symbol per odd row
S5     high      Pilotless channels at 180 degrees never lock    Match on the correlation magnitude, polarity    model case ``pilotless``        pass
                                                                 kept per channel, page symbols negated
S6     medium    An AHB reset during a configuration write can   Level request, only the flags reset, held       ``resets`` run, reset in each   pass
                 write a partly cleared word to another channel  words without reset and stable                  cycle of a register write
=====  ========  ==============================================  ==============================================  ==============================  ========

R14 and R15 rest partly on layout runs. The pin-access check of R14 passes
at the floorplan, where the closest used met4 pin lies 1.030 um from a
reserved track and all 636 reserved tracks carry a blockage. On the routed layout of
run signoff_01 the reserved-track check found 4 signal met4 wires on
reserved tracks and none of the clock or grid, so R14 stays open. R15
passed on the synthesized netlist (run power_01, 7.84% idle power). On the
final netlist 98.38% of the flops are gated, but the idle ratio could not be
measured there (OpenSTA rejected the power script's SAIF), so R15 stays open
for the final netlist.