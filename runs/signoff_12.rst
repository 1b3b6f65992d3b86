.. ============================================================================
.. signoff_12.rst : recording sign-off run of the release checkout
.. ============================================================================

===============================================================
signoff_12: recording sign-off run of the release checkout
===============================================================

``make signoff`` ran in a checkout of commit 1e0f448 whose build folder
began empty at 14:47 UTC. The flow was started there at commit 2b9bf48
and built synthesis, floorplan, placement, tree, global route, route and
the repair stage; 1e0f448 adds the fix stage and records and changes no
input of those stages, so their content keys stayed equal and ``make`` at
1e0f448 ran none of them again. It ran the fix stage, the final stage and
then ``signoff run --record`` at 14 jobs (28 minutes, 18:49 to 19:17
UTC). Each stage result up to the repair stage was byte for byte the
database of the same stage in place_13, route_08 and eco_15 (MD5 of
3_place.odb, 4_cts.odb, 5_route.odb and 5_eco.odb). The verdict was::

   SIGNOFF PASS guarana_nsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv is committed with this record. The run's figures are
given in this table beside signoff_10 and signoff_11.

=========================================  ======================  ======================  ======================
Figure                                     signoff_10 (eco_15)     signoff_11 (fix_17)     signoff_12
=========================================  ======================  ======================  ======================
Setup WNS func, ss (ns)                    +0.135                  +0.042                  +0.042
Setup WNS func, tt / ff (ns)               1.010 / 1.303           0.946 / 1.280           0.946 / 1.280
Setup WNS shift, ss / tt / ff (ns)         5.622 / 8.655 / 9.937   5.622 / 8.656 / 9.938   5.622 / 8.656 / 9.938
Hold WHS func, ss / tt / ff (ns)           0.067 / -0.022 / -0.046 0.124 / 0.092 / 0.031   0.123 / 0.092 / 0.031
Hold WHS shift, ss / tt / ff (ns)          0.067 / -0.022 / -0.046 0.243 / 0.092 / 0.031   0.243 / 0.092 / 0.031
Slew / capacitance pins over               9 / 3                   0 / 1                   0 / 0
Antenna nets                               3                       2                       0
Static IR drop, VDD / VSS                  0.66% / 0.60%           0.66% / 0.60%           0.66% / 0.60%
DRC, LVS, routing                          pass                    pass                    pass
Groups passed                              26                      27                      29
=========================================  ======================  ======================  ======================

The worst setup path at ss runs from scan_in[4] into the first flop of its
chain in lane 1 (read_word[7]), through the hold cell that the fix stage
put in front of it; the worst hold path at ff ends at lane 1's
slot_cfg[6]. The largest SRAM output load is bank 3's dout1[16] at 27.19
fF against 27.56 fF.

signoff_11 was a recording run at 6 jobs on fix_17's result in the
separate checkout of b68fab9 (39 minutes). Its verdict was::

   SIGNOFF FAIL guarana_nsd (not signed off): 27 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its electrical group failed only on bank 1's dout1[22] (28.45 fF against
27.56 fF) and its antenna group on lane 0's context addr0[1] and addr0[6],
which led to the stage's changes in 1e0f448. Its runs/signoff.csv was not
kept.
