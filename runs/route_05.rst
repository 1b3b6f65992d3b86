.. ============================================================================
.. route_05.rst : detailed route of grt_17 and its sign-off run
.. ============================================================================

==============================================================
route_05: detailed route of grt_17 and its sign-off run
==============================================================

The route stage ran on the global-route database of grt_17 (flow of
8ee59da, unchanged at f58d7a0), with 8 threads and the route stage's
arguments (40 iterations at most), followed by the final stage. The whole
sign-off run on that result, signoff_03, ran with ``signoff run
signoff/guarana_nsd.toml --record -j 6`` from a checkout of 6f36362, whose
stages up to routing are those of f58d7a0. The own checks did not run on
it.

1. Route
========

The router converged in 18 iterations and then held 5 violations to its
40th. The three antenna rounds after it found 153, 19 and 8 nets, placed
655, 140 and 99 diodes, and left 5 nets. Each round's route ended at 10 to
20 violations that were the same 5 faults counted again::

   [INFO DRT-0199]   Number of violations = 45651.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 5.        (iterations 18 to 40)
   antennas: round 1, 153 nets break a rule
   antennas: round 3, 8 nets break a rule

All 5 faults are met4 spacing beside an SRAM's met4 pin on a west macro
edge (x = 126.01 and 664.21 um). The last met4 track outside each such edge
lies 0.43 um from it, so a 0.3 um wire on that track ends 0.28 um from the
pin, against 0.3 um. The router placed a wire of the pin's own net on that
track in five places. None lies at a trunk node, and no trunk cell is among
them.

2. Sign-off run signoff_03
==========================

The verdict was SIGNOFF FAIL, with 23 checks passed. The figures are given
in this table, against those of signoff_02.

======================================  ====================  ====================
Figure                                  signoff_02            signoff_03
======================================  ====================  ====================
Setup WNS func, ss (ns, endpoints)      -3.848 (341)          -7.141 (1,513)
Setup TNS func, ss (ns)                 -121.4                -6,738
Setup WNS func, tt / ff (ns)            0.749 / 1.118         0.871 / 1.250
Hold WHS, ss / tt / ff (ns)             -1.089 / -0.743 /     -0.196 / -0.159 /
                                        -0.458                -0.110
Hold endpoints, ss / tt / ff            100 / 235 / 268       2 / 5 / 6
Clock-pin slew at tt                    pass                  11 pins, 222.8 ps
Port skew clk, ss (ns)                  not recorded          0.384
Router violations, DRC                  28, 12 (m4.1)         5, 5 (m4.2)
Antenna nets                            3                     5
Slew / capacitance pins at ss           346 / 33              1,109 / 57
IR drop VDD / VSS                       0.66% / 0.60%         0.66% / 0.60%
LVS                                     pass                  pass
======================================  ====================  ====================

Hold fell from 268 endpoints to 6 with the trunks on met4 and met5. Setup
at ss became much worse, and the cause is in the CRC unit: 1,186 of the
1,517 failing setup endpoints lie in ``u_crc``. Its worst path crosses a
net of 18 pins in a box of 207 by 122 um that was routed with 1.195 pF,
for 7.4 ns of slew::

     17    1.12    4.31    2.04    6.27 ^ place12370/X (sky130_fd_sc_hd__buf_4)
                   7.37    3.24    9.51 ^ u_crc/_2249_/A1 (sky130_fd_sc_hd__a22oi_1)

The net was routed over 6,207 um (met1 968, met2 2,804, met3 2,003, met4
432 um, from the final DEF) for a box whose half perimeter is 329 um, along
443 global-routing guides. The global route of grt_17 had already given it
1.12 pF. The detour comes from the global
router: with met5 closed to signals (grt_16 onward), the centre of the
band keeps only met1 and met3 for horizontal wires, and the 100 overflow
rounds of the route before the antenna repair removed the overflow by
detours. The congestion map of the final stage shows the placed logic in
one dense area in the centre of the band, with empty core beside it; the
placer's target density is 0.62 against a utilization of 31% as the
placer counts it.

3. Failing endpoints by kind
============================

``make slack-classes`` sorted the failing endpoints of signoff_03, one
corner a session, and its counts agree with OpenSTA's. The table gives
setup at ss_100C_1v60 in mode func.

===========================  =========  ===========  ===========  =====================================================
Kind                         Endpoints  Worst (ns)   TNS (ns)     Worst path
===========================  =========  ===========  ===========  =====================================================
Gate enables                 179        -5.398       -192.8       ``u_crc/check_select_q[1]`` to ``u_crc/enable_gate_9``
SRAM to SRAM                 0
SRAM reads                   0
Deinterleaver bank crossbar  41         -3.957       -30.6        ``u_deint/u_write/accept_q[1][32]`` to
                                                                  ``bank_write_addr[21]``
Ports                        4          -0.463       -1.2         ``g_lane[1].u_queue/pending_data_q[38]`` to
                                                                  ``scan_out[0]``
Other                        1,293      -7.141       -6,514.5     ``u_crc/check_select_q[1]`` to ``u_crc/crc_q[9][17]``
===========================  =========  ===========  ===========  =====================================================

The hold misses (2, 5 and 6 endpoints at ss, tt and ff) are all of kind
other, scan-data inputs of CRC registers fed from other CRC registers.

4. What follows
===============

The routed-database repair stage (eco_02) runs on this route. The CRC
detours need less congestion in the centre of the band, which is a
placement change (a lower target density is being judged at global
routing). The five m4.2 faults need the met4 track beside each macro edge
with met4 pins kept free beside the pins.
