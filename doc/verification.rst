.. ============================================================================
.. verification.rst : Guarana-NSD test plan and results
.. ============================================================================

=====================================
Guarana-NSD verification
=====================================

1. Approach
===========

The reference model (``model/nsd_model.py``) is written from the design
specification and is bit-exact for lane arithmetic, bit and secondary-code
sync, symbol forming and quantizing, preamble correlation, frame sync, the
deinterleaver order and CRC-24Q. Its generator (``model/gen_cases.py``)
writes the stimulus and expected outputs of each case into ``tests/cases/``,
and ``gen_cases.py --check`` holds the committed cases to the generator.

The self-checking top-level testbench (``tb/guarana_nsd_tb.sv``) is written
from the specification. It drives the ports only, acts as the Viterbi
decoder by returning each page's decoded bits from the case files, and
compares every soft-symbol transfer per channel and the final registers.
The lane checks on every dump that its context write-back ends 13 cycles
after acceptance, within the 14-cycle limit.
The bench's AHB master drives the bus 1 ns after each ``hclk`` edge, so
the slave samples at each edge the values of the cycle before.

2. Runs
=======

The bench has twelve runs, listed in this table.

=====================================  ==========================================  ==============
Run                                    Checks                                      Findings
=====================================  ==========================================  ==============
``+test=workload +seed=1``             32 channels fed in turn with the queues     R1, R3, R8
                                       kept full, page output, decoded-bit
                                       return, then 101 us idle. Prints
                                       ``FIGURE lane_interval`` and the power
                                       window edges
``+test=cases +case=e1b_ref``          reference I/NAV configuration on seven      R2, R3, R5
                                       channels of both lanes
``+test=cases +case=pilotless``        histogram bit sync, a channel at 180        S5
                                       degrees
``+test=cases +case=page_8x61``        one-buffer pages with odd rows              R3, S4
``+test=cases +case=widths``           full-scale dumps, 20 dumps per symbol,      R6
                                       16-symbol preamble at -8
``+test=cases +case=false_preamble``   sync-pattern copies in pages, a false       R4, S2
                                       candidate ending in a reject
``+test=cases +case=odd_first``        first page found is odd                     S1
``+test=cases +case=crc_reject``       one flipped decoded bit, reject and relock  R2
``+test=mixed +seed=9``                four cases interleaved on both lanes,       R5, R11,
                                       disabled dumps between slots, a locked      G1, G2, S2
                                       channel disabled and enabled again on an
                                       idle lane (no lock, clean context after),
                                       two lanes ending pages in one cycle, a
                                       false candidate nine symbols early whose
                                       pages all fail the mark (left with a
                                       reject, then locked with aligned pages),
                                       and a lock shifted by one extra symbol
                                       (left, then found again)
``+test=resets +seed=10``              each reset alone in mid-traffic, first      R9, R10, R11,
                                       access after each reset, an access taken    R13, S6
                                       at the first ``hclk`` edge after ``rst_n``
                                       falls (not an ERROR at once), 60 ns resets
                                       alone and together from random states,
                                       reset swept over every cycle of a
                                       configuration write
``+test=flow +seed=11``                back-pressure, decoded-bit bursts,          R2, R4, R7,
                                       interrupts, reconfiguration during a page   R9, R12, S3
                                       read, start dump during a page read,
                                       page overrun, then on all 32 channels:
                                       CRC words, flushes, stale pages and
                                       overruns, short codes and pilotless
                                       channels on both lanes, pages of one
                                       and three transfers, and eight pages
                                       outstanding at a start dump (read 1.1
                                       page periods after completion, returned
                                       5.93 after ``sym_last``), all stale
``+test=ahb +seed=12``                 reset values, sub-word and W1C writes,      R7, R13
                                       ERROR cases, unmapped space, bus noise in
                                       the data phase, transfers to another
                                       slave, the exact edge at which the core
                                       answers after its reset
=====================================  ==========================================  ==============

3. Results
==========

The sign-off run signoff_17 (a clean checkout of eca94a9, the RTL of
b321369) gave the results of this table.

============  ==================================================  ====================
Check         Result                                              Bar
============  ==================================================  ====================
bench         16 of 16 items (the twelve runs, the design         every item
              instance, both clock periods and the reset),
              102.2 s with the Verilator build,
              ``FIGURE lane_interval 10.000``
mutants       28 of 30 caught over all modules (93.33%), 20 of    85% and 70%
              20 in control logic (100%), one more proved
              equivalent
coverage      lines 1,225 of 1,225 (100%), branches 522 of 526    90% each
              (99.24%)
============  ==================================================  ====================

The two surviving mutants and the four branches not taken are given in
section 5. Coverage is part of ``make ci``.

Each directed check below was run once on an RTL copy, or an earlier RTL,
that lacks what it checks, and failed there as given.

- ``reject_in_search`` (``flow``): a reject read in the search state must
  still request a flush of the channel's CRC (specification 5.7). On the
  RTL before c26785d, whose lane requested none in that state, it failed 2
  of 4 comparisons.
- Clock-gate cases (``mixed``). In the first, the channels of the
  ``odd_first`` case lock, are disabled, see both lanes idle for 16 cycles
  and are enabled again. Each channel's STATUS must then read 0x00000001,
  no sync or frame lock may remain, and the same dumps sent again without
  a start dump must give the case's pages and registers. With the lane
  gate's ``enable_write`` term removed from an RTL copy, the run failed
  with channels 3 and 4 reading STATUS 0x0000000b after the enable and
  SYNC_LOCK 0x00000018. In the second, channel 2 (lane 0) and channel 15
  (lane 1) of the ``channels`` case are fed in lock-step so that both end
  a page in the same cycle, and both pages and both channels' registers
  are compared. With the pages gate's ``page_done_valid`` term removed,
  the ``book_gate_open`` assertion fired at the cycle after the two
  completions. No other run failed on either copy.
- Mark and stale-page parts (``mixed`` and ``flow``). Each feeds one pilot
  channel of lane 0 with one dump every 10 cycles, so that the bench knows
  the edge at which each dump is taken, and the decoder returns each
  page's hard decisions. In the first, a false candidate found nine
  symbols before the true page sends pages that all fail the mark. The run
  needs a reject event, then FRAME_LOCK, the locked state and a confirm
  event, and its last four pages must be all zero and offered at the time
  that an aligned page was offered in the same run. In the second, a lock
  on valid CRC words is shifted by one extra symbol. The run needs a
  reject, a fall of FRAME_LOCK and a new lock, and the last four pages
  must equal the words sent. In the third, eight pages are outstanding
  when a start dump flushes the channel (12 pages written and 4 returned,
  counted by the bench), each page read 1.1 page periods after its
  completion and returned 1,068 cycles after its ``sym_last``. FRAME_LOCK
  must stay 0, no confirm or reject may follow, and all 12 pages must have
  been sent and returned. On the RTL of 9a8548e the ``mixed`` run failed
  these parts with 6 failed checks (no reject, no lock, pages shifted) and
  the ``flow`` run with ``stale_pages_ignored`` (FRAME_LOCK set and
  IRQ_STATUS.CONFIRM after the start dump).
- ``rst_n_first_edge`` (``resets``): an access is driven 1 ns after an
  ``hclk`` edge and ``rst_n`` falls 2 to 18 ns after that edge, five
  times. The core counts as in reset only from the second or third
  ``hclk`` edge after the fall (specification 2.2), so the access, taken
  at the first, must not get an ERROR at once: OKAY, or ERROR after at
  least two wait cycles. On the RTL of b321369's parent, where ``rst_n``
  cleared the AHB side's view at once, the check failed all five accesses
  (ERROR after one wait cycle). It shows the view's delay, not the split
  sample that the synchronizer removes, which no simulation shows.

Two of these checks depend on data that the bench cannot see inside the
design. The second clock-gate case depends on the committed ``channels``
case and the lane latency: the coincidence of the two completions was
shown once by a trace in a scratch copy, and with other case data the case
could pass without them meeting. The third mark part takes a page's
completion as 13 cycles after its last dump is taken, so it depends on the
lane's latency.

4. Own checks
=============

These checks cover what the sign-off command does not measure. Each one
ends with a ``CHECK name PASS`` or ``CHECK name FAIL`` line, has a target
that plants a fault in a copy of its input, and runs under ``make signoff``.

============  ====================================================  ==========================
Target        Measures                                              Bad input
============  ====================================================  ==========================
check-bound   cycles from each dump's acceptance to its last        RTL copies with one and
              context write, and from the port for a dump that      two extra write stages
              finds its lane idle, over every bench run
check-scan    a marked pseudo-random pattern shifted through each   unstitched netlist, two
              chain of the gate netlist, chain lengths against      links swapped, a gate's
              the netlist and every scan flop on one chain          test enable tied low
check-xprop   four-state simulation of the gate netlist through     core reset, AHB reset or
              both resets, with no control output unknown and       both left out
              register reads correct
power-idle    idle-to-full standard-cell power and the share of     every gate enable tied
              gated flops                                           high
============  ====================================================  ==========================

The bound monitor is bound into the RTL and sees only RTL signals. On the
bench it measured 173,133 dumps at 13 cycles from acceptance and 1,878 dumps
at 14 cycles from the port in signoff_17's own checks, with the ``ahb``
run, which sends no dumps, listed as such. Both faulty copies failed. The scan flush and the
four-state simulation run in Icarus Verilog on the kit's cell models,
without delays in combinational and clock cells.

5. Not covered
==============

An event meeting a write-one-to-clear in exactly the same cycle cannot be
forced from the ports. The ``flow`` run clears at random times against a
stream of overrun events and checks that no event is lost. Two mutants
survive. Histogram bins that keep counting after lock have no effect that the ports
show, because bins matter only before lock and lock lasts until the context
is cleared. A register handshake that repeats an access in the next cycle
or two changes only a write-one-to-clear that meets a new event in that
window, which the specification fixes only to within a cycle or two.

Four branches are not taken in signoff_17's coverage run, listed in this
table. No run drives ``test_mode`` high, since mode shift is exercised
only on the gate netlist by the scan flush check.

=================================  =============  ============================================
Line                               Branch         Condition
=================================  =============  ============================================
``rtl/nsd_ahb_regs.sv:142``        else           start-wait state with the core ready and
                                                  ``host_idle`` low, which keeps the state
``rtl/nsd_crc24q.sv:284``          then           the count held at 0xFF
``rtl/nsd_crc24q_account.sv:45``   else           ``rst_n`` low at a clock edge in the
                                                  block of assertions, which holds no logic
``rtl/nsd_reset_sync.sv:26``       then           ``test_mode`` high, ``rst_n`` passed
                                                  directly
=================================  =============  ============================================
