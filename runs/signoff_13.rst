.. ============================================================================
.. signoff_13.rst : sign-off of the design with the trunks routed first
.. ============================================================================

==================================================================
signoff_13: sign-off of the design with the trunks routed first
==================================================================

``make signoff`` ran in the checkout of commit 50a109b on fix_19's result
(the RTL and placement of release 1.0, with the fix stage of 035f8f8). Its
``signoff run --record`` at 14 jobs took 39 minutes (01:15 to 01:54 UTC),
beside other runs. The verdict was::

   SIGNOFF PASS guarana_nsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are given in this table beside signoff_12, the recording run
of release 1.0. The worst slack per mode and corner was read from the
run's setup and hold reports.

=========================================  ======================  ======================
Figure                                     signoff_12 (release)    signoff_13
=========================================  ======================  ======================
Setup WNS func, ss / tt / ff (ns)          0.042 / 0.946 / 1.280   0.063 / 0.954 / 1.286
Setup WNS shift, ss / tt / ff (ns)         5.622 / 8.656 / 9.938   5.624 / 8.656 / 9.936
Hold WHS func, ss / tt / ff (ns)           0.123 / 0.092 / 0.031   0.106 / 0.087 / 0.031
Hold WHS shift, ss / tt / ff (ns)          0.243 / 0.092 / 0.031   0.189 / 0.087 / 0.031
Slew / capacitance pins over               0 / 0                   0 / 0
Antenna nets                               0                       0
Static IR drop, VDD / VSS                  0.66% / 0.60%           0.66% / 0.60%
DRC, LVS, routing                          pass                    pass
Groups passed                              29                      29
=========================================  ======================  ======================

The own clock check of the same ``make signoff``, on the run's parasitics,
gave the clk figures in this table (both modes alike).

=========================================  ======================  ======================
Skew / insertion delay, clk (ns)           signoff_12 (release)    signoff_13
=========================================  ======================  ======================
ss_100C_1v60                               1.105 / 4.171           1.147 / 4.277
tt_025C_1v80                               0.611 / 2.272           0.631 / 2.326
ff_n40C_1v95                               0.395 / 1.492           0.408 / 1.522
=========================================  ======================  ======================

The trunks routed first meet the layer rule better (fix_19) but delay the
clock by about 2.5% at every corner, so the clock check fails by more. The
run's runs/signoff.csv stays in that checkout. The checkout on this
line keeps signoff_12's, because release 1.0 is judged against it and the
RTL here has moved on (power_03).
