.. ============================================================================
.. signoff_04.rst : sign-off of the repaired route
.. ============================================================================

==============================================
signoff_04: sign-off of the repaired route
==============================================

The design of route_05 was repaired on its routed database by the stage of
commit 6e82d56 (the run of eco_03 again, with the database written before
the stage's last extraction, eco_04), and the final stage streamed it. The
pieces of ``make signoff`` then ran as separate targets in one checkout of
6e82d56: ``make signoff-run`` (``signoff run signoff/guarana_nsd.toml
--record -j 12``), the own checks in two groups (the clock and view checks
after the sign-off run, whose parasitics they read) and ``make
own-checks-bad``. Its verdict was SIGNOFF FAIL, with 23 checks passed and routing, antenna,
drc, slack, clocks and electrical failed::

   SIGNOFF FAIL guarana_nsd (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The checkout's list of open items was still that of signoff_02, so no
failure was counted as open.

1. Figures
==========

The table compares the run with signoff_02 and with signoff_03, the
sign-off run of the same route before the repair.

=======================================  ====================  ====================  ====================
Figure                                   signoff_02            signoff_03            signoff_04
=======================================  ====================  ====================  ====================
Setup WNS func, ss (ns, endpoints)       -3.848 (341)          -7.141 (1,513)        -2.190 (312)
Setup TNS func, ss (ns)                  -121.4                -6,738                -338.8
Setup WNS func, tt / ff (ns)             0.749 / 1.118         0.871 / 1.250         0.883 / 1.253
Output setup func, ss (ns)               -0.257                -0.463                -0.468
Hold WHS, ss / tt / ff (ns)              -1.089 / -0.743 /     -0.196 / -0.159 /     0.172 / 0.079 /
                                         -0.458                -0.110                0.025
clk skew, ss / tt / ff (ns)              2.035 / 1.181 /       1.101 / 0.524 /       1.079 / 0.519 /
                                         0.719                 0.302                 0.298
clk insertion, ss / tt / ff (ns)         5.089 / 2.855 /       4.108 / 2.196 /       4.083 / 2.182 /
                                         1.820                 1.410                 1.399
Clock-pin slew at tt (pins over 150 ps)  0                     11 (222.8 ps)         11 (220.4 ps)
Slew / capacitance pins, ss              346 / 33              1,109 / 57            238 / 8
Router violations                        28                    5                     1
DRC (deck)                               12 (m4.1)             5 (m4.2)              1 (m4.2)
Antenna nets, diodes                     3, 7,976              5, 8,480              1, 8,645
LVS                                      pass                  pass                  pass
IR drop VDD / VSS                        0.66% / 0.60%         0.66% / 0.60%         0.66% / 0.60%
Trunk wires below met4 (own check)       5,599                 5,161                 4,767
Padding sites taken (own check)          52                    41                    65
Idle ratio (own check)                   20.83%                21.12%                21.06%
Placed cells without taps and fill       75,942                77,314                77,553
=======================================  ====================  ====================  ====================

The clock figures are the own clock check's, from the sign-off parasitics.
The placed cells of signoff_04 are 57,917 logic cells, 3,244 clock tree
cells, 202 port buffers, 7,545 repair buffers and 8,645 diodes, and
synthesis gave 61,619 cells (``make cell-counts``). Utilization at the end
is 51.61% (cells, taps and macros, fill left out), and 46.13% at the
floorplan.

2. Setup misses by kind
=======================

``make slack-classes`` sorted the 316 failing setup endpoints at
ss_100C_1v60 in mode func, 312 register endpoints and 4 output ports
(their counts agree with OpenSTA's). No hold
endpoint fails at any corner.

===========================  =========  ===========  ===========  =====================================================
Kind                         Endpoints  Worst (ns)   TNS (ns)     Worst path
===========================  =========  ===========  ===========  =====================================================
Gate enables                 156        -2.190       -210.4       ``g_lane[1].u_queue/read_pointer_q[1]`` to
                                                                  ``g_lane[1].u_queue/enable_gate_6_clone_2``
SRAM to SRAM                 0
SRAM reads                   0
Deinterleaver bank crossbar  6          -0.450       -1.4         ``u_deint/u_write/accept_q[0][31]`` to
                                                                  ``bank_write_addr[23]``
Ports                        4          -0.468       -1.1         ``g_lane[1].u_queue/pending_data_q[38]`` to
                                                                  ``scan_out[0]``
Other                        150        -1.799       -126.9       ``g_lane[1].u_queue/read_pointer_q[1]`` to
                                                                  ``g_lane[1].u_lane/context_valid[5]``
===========================  =========  ===========  ===========  =====================================================

Two registers start 294 of the 316 paths: ``g_lane[1].u_queue/read_pointer_q[1]``
(210) and ``g_lane[0].u_queue/stored_q[1]`` (84). Both drive the dump
queue's head decode, which fans out to the queue's enable gates and the
lanes' context-valid registers. The CRC unit, which held 1,186 endpoints in
signoff_03, keeps 71 (worst -1.380 ns). The fix at the cause is an earlier
or registered decode of the queue head, an RTL change for which this table
is the reason, or a placement that keeps the decode near its loads.

3. Own checks
=============

The own checks gave these results on the final database and netlist.

===========  ======  =====================================================
Check        Result  Figure
===========  ======  =====================================================
floorplan    fail    spacing: 65 diodes beside padded cells, every other
                     item passes
utilization  pass    46.13% at the floorplan
clock        fail    clk skew 1.079 ns and insertion delay 4.083 ns at ss
                     (limits 0.6 and 3.5 ns); tt and ff pass
tracks       pass    no met4 wire or via on a reserved track
layers       fail    4,767 trunk wires below met4 over 2 um from a pin
                     (worst 505.9 um); no shape of 65,301 signal and 3,287
                     leaf nets off met1 to met4
padding      fail    65 padding sites taken by antenna diodes
scan         pass    8 chains, 14,602 flops flushed
xprop        pass    four-state reset simulation
power        fail    idle 8.71 mW, full 41.39 mW, ratio 21.06% (limit 15%);
                     98.38% of flops gated
bound        pass    13 cycles from acceptance, 14 from the port
===========  ======  =====================================================

The view check, which reads the sign-off parasitics, ran after the sign-off
run and passed (hand-off views against the routed design). ``make
own-checks-bad`` then saw each own check fail on its planted bad input
(layout, netlist simulations, bound, idle power and views).

4. Causes of what stays open
============================

* Setup at ss: the dump-queue head decode (section 2), and nets that the
  global router detoured in the crowded centre of the band, which the
  repair on the routed database could not reroute (place_10 judged a lower
  placement density at global routing).
* Clock skew and insertion delay at ss: the detailed router routes parts of
  the trunk nets on met1 to met3 within their guides' cells, and the
  latest sinks sit in the CRC unit.
* Router, m4.2 and antenna faults: the met4 track next to a west SRAM edge
  lies 0.43 um from the edge, so a wire on it ends 0.28 um from a pin
  (limit 0.3 um); the macro x positions must also keep this spacing. The
  antenna net ends at an SRAM read-address pin.
* Padding: the antenna rounds after detailed routing place diodes without
  their neighbours' padding.
* Idle power: the free-running clock network, as in power_02; the 149
  enable gates outside every root gate need an RTL change.

