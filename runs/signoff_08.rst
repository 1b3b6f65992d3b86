.. ============================================================================
.. signoff_08.rst : recording sign-off run on the design of eco_10
.. ============================================================================

==========================================================
signoff_08: recording sign-off run on the design of eco_10
==========================================================

``make signoff-run`` (``signoff run --record``, 8 jobs) ran on the final
database of eco_10, in a separate checkout of commit 362b578 whose build
folder held copies of eco_10's stage results, beside the repair stage of
eco_11, and took about 50 minutes. The verdict was::

   SIGNOFF FAIL guarana_nsd (not signed off): 26 passed; failed: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The electrical group passes for the first time. The run's figures are
given in this table beside signoff_07, the run on eco_09's design. Its
runs/signoff.csv was not committed, since no release run followed it.

=========================================  ========================  ========================
Figure                                     signoff_07                signoff_08
=========================================  ========================  ========================
Setup WNS func, ss (ns, endpoints)         -0.409 (6)                -0.306 (6)
Setup TNS func, ss (ns)                    -1.211                    -0.963
Setup WNS func, tt / ff (ns)               0.862 / 1.225             0.763 / 1.141
Setup WNS shift, ss / tt / ff (ns)         7.084 / 9.558 / 10.578    5.357 / 8.449 / 9.796
Output setup func, ss (ns)                 -0.429 (4 ports)          -0.177 (1 port)
Hold WHS, both modes, ss / tt / ff (ns)    0.204 / 0.058 / 0.012     0.138 / 0.024 / -0.018
Slew / capacitance pins over, ss           5 / 1                     0 / 0
Antenna nets                               0                         4
Clock-pin slew at tt (ps)                  124.57                    184.24 (4 pins over 150)
Static IR drop, VDD / VSS                  0.659% / 0.597%           0.66% / 0.60%
DRC, LVS, routing                          pass                      pass
=========================================  ========================  ========================

The setup misses are the top bits of lane 0's symbol accumulator, now
worst from term_signed[0] through the hold step's buf_1 on acc_sum[38]. The
output miss is scan_out[2], the one chain whose last flop stayed 982 um
from the pins. The hold miss is slot_cfg[9]'s scan input at ff, in both
modes. The four antenna nets are the three context address nets and the
configuration net named in runs/eco_10.rst. The four clock pins over
150 ps at tt (worst slot_cfg[4] of lane 1) are those of the skew step's
clkdlybuf4s25_2 that drives four slot_cfg registers of lane 1. The skew
step does not bound the clock pins on one cell, and is listed as a
weakness.

Three own checks then ran on the same database and parasitics, beside the
repair stage of eco_12. The other own checks were not run on this design.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
clock        fail    clk skew / insertion 1.018 / 4.207 ns at ss, 0.540 / 2.277
                     at tt, 0.361 / 1.502 at ff
layers       fail    4,789 trunk wires below met4 over 2 um from a pin (worst
                     497.85 um), no register clock pin on a trunk net
scan         pass    flush of all eight chains (2,088 to 2,092 flops, and 109)
===========  ======  ===========================================================
