.. ============================================================================
.. signoff_07.rst : recording sign-off run on the design of eco_09
.. ============================================================================

==========================================================
signoff_07: recording sign-off run on the design of eco_09
==========================================================

``make signoff-run`` (``signoff run --record``, 14 jobs) ran alone on the
final database of eco_09, in the separate checkout of commit 257b94f and
its build folder, and took 52 minutes. It wrote runs/signoff.csv, which is
committed with this record::

   SIGNOFF FAIL guarana_nsd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The antenna group passes for the first time. The run's figures are given
in this table beside signoff_06, the run on release_03's design.

=========================================  ========================  ========================
Figure                                     signoff_06                signoff_07
=========================================  ========================  ========================
Setup WNS func, ss (ns, endpoints)         -0.811 (11)               -0.409 (6)
Setup TNS func, ss (ns)                    -4.10                     -1.211
Setup WNS func, tt / ff (ns)               0.570 / 1.031             0.862 / 1.225
Setup WNS shift, ss / tt / ff (ns)         7.085 / 9.558 / 10.578    7.084 / 9.558 / 10.578
Output setup func, ss (ns)                 -0.444 (4 ports)          -0.429 (4 ports)
Hold WHS, both modes, ss / tt / ff (ns)    0.226 / 0.062 / 0.014     0.204 / 0.058 / 0.012
Slew pins over, ss / tt / ff               2 / 0 / 0                 5 / 2 / 1
Capacitance pins over, ss / tt / ff        1 / 0 / 0                 1 / 1 / 0
Antenna nets                               1                         0
Static IR drop, VDD / VSS                  pass                      0.659% / 0.597%
Clock-pin slew at tt (ps)                  pass                      124.57
DRC, LVS, routing, clocks                  pass                      pass
=========================================  ========================  ========================

The register misses are the six top bits of lane 0's symbol accumulator.
read_word[0], the two slot_cfg bits, write_word[49] and bank_write_byte[2]
now meet. Every electrical miss at tt and ff, and the worst at ss, is one
net: the clkbuf_1 ``u_deint/u_bank_1/wire16020`` that the repair stage put
on bank 1's wmask0[3] net and legalization moved about 1,000 um from the
pin (4.475 ns of slew at the pin at ss, 183.8 fF on the buffer). The other
slew pins at ss are lane 0's context SRAM addr0[6] and addr0[5] (1.742 and
1.631 ns, as in signoff_06) and write_word[35] D (1.511 ns).
