.. ============================================================================
.. signoff_09.rst : recording sign-off run on the design of eco_12
.. ============================================================================

==========================================================
signoff_09: recording sign-off run on the design of eco_12
==========================================================

``make signoff-run`` (``signoff run --record``, 14 jobs) ran on the final
database of eco_12, in the separate checkout of commit d5e2c3d (the flow of
cc86417 and records), alone, and took 46 minutes. The verdict was::

   SIGNOFF FAIL guarana_nsd (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv was not committed, since no release run followed it.
The run's figures are given in this table beside signoff_08 and
signoff_07.

=========================================  ======================  ======================  ======================
Figure                                     signoff_07              signoff_08              signoff_09
=========================================  ======================  ======================  ======================
Setup WNS func, ss (ns, endpoints)         -0.409 (6)              -0.306 (6)              -0.291 (8)
Setup TNS func, ss (ns)                    -1.211                  -0.963                  -0.903
Setup WNS func, tt / ff (ns)               0.862 / 1.225           0.763 / 1.141           0.766 / 1.164
Setup WNS shift, ss / tt / ff (ns)         7.084 / 9.558 / 10.578  5.357 / 8.449 / 9.796  5.369 / 8.455 / 9.798
Output setup func, ss (ns)                 -0.429 (4 ports)        -0.177 (1 port)         pass
Hold WHS, both modes, ss / tt / ff (ns)    0.204 / 0.058 / 0.012   0.138 / 0.024 / -0.018  0.145 / 0.058 / 0.010
Slew / capacitance pins over, ss           5 / 1                   0 / 0                   1 / 1
Antenna nets                               0                       4                       1
Clock group                                pass                    fail (184.24 ps at tt)  pass
Static IR drop, VDD / VSS                  0.659% / 0.597%         0.66% / 0.60%           0.66% / 0.60%
DRC, LVS, routing                          pass                    pass                    pass
=========================================  ======================  ======================  ======================

The setup misses start at term_signed[0] of lane 0's symbol unit and end
at the accumulator's top bits, worst acc_sum[37]. Every output meets, and
hold meets at every corner. The slew pin is bank 1's csb1 (1.641 ns at
ss, against 1.5), driven by an inv_1 that the repair stage leaves alone,
and the capacitance pin is bank 1's dout1[30] (28.2 fF against 27.56). The
antenna net is lane 0's context addr0[4] on met3 (ratio 25,975 against
9,051), which the stage's own check after its last round also found.

Three own checks then ran on the same database and parasitics. The other
own checks were not run on this design.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
clock        fail    clk skew / insertion 1.010 / 4.192 ns at ss, 0.538 / 2.275
                     at tt, 0.360 / 1.500 at ff
layers       fail    4,784 trunk wires below met4 over 2 um from a pin (worst
                     497.85 um), no register clock pin on a trunk net
scan         pass    flush of all eight chains (2,088 to 2,092 flops, and 109)
===========  ======  ===========================================================
