.. ============================================================================
.. signoff_10.rst : recording sign-off run on the design of eco_15
.. ============================================================================

==========================================================
signoff_10: recording sign-off run on the design of eco_15
==========================================================

``make signoff-run`` (``signoff run --record``) ran at 6 jobs on the final
database of eco_15 (place_13, route_08 and the repair stage of commit
b68fab9), in the separate checkout of b68fab9, beside a flow run, and took
34 minutes. The verdict was::

   SIGNOFF FAIL guarana_nsd (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv was not committed, since no release run followed it
on this database. The run's figures are given in this table beside
signoff_09.

=========================================  ======================  ======================
Figure                                     signoff_09              signoff_10
=========================================  ======================  ======================
Setup WNS func, ss (ns)                    -0.291 (8 endpoints)    +0.135
Setup WNS func, tt / ff (ns)               0.766 / 1.164           1.010 / 1.303
Setup WNS shift, ss / tt / ff (ns)         5.369 / 8.455 / 9.798   5.622 / 8.655 / 9.937
Hold WHS, both modes, ss / tt / ff (ns)    0.145 / 0.058 / 0.010   0.067 / -0.022 / -0.046
Hold endpoints missing, tt / ff            0 / 0                   1 / 7
Slew / capacitance pins over, ss           1 / 1                   9 / 3 (one net and
                                                                   three drivers)
Antenna nets                               1                       3
Clock group                                pass                    pass (16 of 16)
Static IR drop, VDD / VSS                  0.66% / 0.60%           0.66% / 0.60%
DRC, LVS, routing                          pass                    pass
Synthesized cells                          63,313                  63,346
=========================================  ======================  ======================

Setup meets at every corner and in both modes, for the first time on this
block; the worst path at ss ends at a clone of lane 1's dump queue enable
gate (+0.135 ns), and the symbol accumulator now has margin. What fails is
small and has one cause each:

- Hold at tt and ff: scan_in[6], [0], [1] and [2] into the first flops of
  their chains in lane 1 (worst -0.046 ns at ff), and one register path in
  lane 0's dump queue (-0.010 ns at ff). Sign-off times the scan inputs
  against the register nearest the mean clock arrival of the final wires
  (u_cfg lane_view[607]); the flow's SDC, written by an earlier stage,
  still named lane_view[219], 0.18 ns later at ff, so the repair stage saw
  those paths meet.
- Slew and capacitance at ss: three clkbuf_1 cells that the repair stage's
  repair_design put on long nets (wire15160, wire15158, u_cfg/wire15155),
  timed by the wire load model (review finding F31). wire15160 drives 99.8
  fF against 81.5 fF, and its net gives lane 0's place11346/A and its
  eight antenna diodes 1.831 ns of slew against 1.5 ns.
- Antenna: net11611 on met1 into a u_cfg lane_view flop (ratio 425.95
  against 400), and lane 0's context addr0[1] and addr0[6] on met3 at the
  SRAM pins (25,798 and 25,812 against 15,658 and 9,051), the three nets
  that the repair stage's check after its last antenna round found.

Three own checks then ran on the same database and sign-off's
parasitics. The other own checks were not run on this design.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
clock        fail    clk skew / insertion 1.052 / 4.168 ns at ss, 0.578 / 2.271
                     at tt, 0.373 / 1.490 at ff, equal in both modes; earliest
                     sink at ss is bank 3's SRAM clock pin, latest lane 1's
                     slot_cfg[37]
layers       fail    4,463 trunk wires below met4 over 2 um from a pin (worst
                     517.57 um)
scan         pass    flush of all eight chains
===========  ======  ===========================================================
