.. ============================================================================
.. fix_16.rst : first runs of the fix stage on eco_15's database
.. ============================================================================

=======================================================
fix_16: first runs of the fix stage on eco_15's database
=======================================================

The fix stage (``flow/scripts/route_fix.tcl``, ``make fix``) ran at 8
threads on eco_15's routed database in the separate checkout of b68fab9
with the stage's script and make rules added, beside the flow run of the
release checkout. Its aim was the misses of signoff_10: hold at four scan
inputs and one queue register, three clkbuf_1 repair buffers on long nets,
and three antenna nets. These runs had one repair pass.

1. Attempts
===========

Each attempt is given in this table with its result.

==========  ===============================================  ====================================================
Attempt     Change                                           Result
==========  ===============================================  ====================================================
1           first script                                     stopped on a Tcl error in the driver loop
                                                             (``isBlock`` called without its object)
2           error mended; hold cells withheld within 1 ns    stopped by hand before routing: the four scan
            of setup, as in the repair stage                 input ends had 0.57 to 0.66 ns of setup at ss, so
                                                             they took no cell
3           a hold cell is withheld only where setup does    the detailed router, in its new session, stopped
            not cover 2.5 times its gain at ff with 0.1 ns   on 132 nets with DRT-1010 ("unsupported
            to spare; only the 78 changed nets rerouted      non-orthogonal wire"): each holds a wire path that
                                                             begins with an extended point
4           the wires of the 1,628 nets with an extended     first iteration left 776,952 violations, nearly all
            point destroyed as well                          shorts and spacing faults against the kept wires;
                                                             stopped by hand
5           every signal wire destroyed and the block        ran to the end (below)
            routed again from its guides, as in the repair
            stage
==========  ===============================================  ====================================================

2. Result of attempt 5
======================

With the constraints read again after the stage's own extraction, the
stage saw what sign-off had seen: hold -0.05 ns at ff at scan_in[6], where
the repair stage's own figure had been -0.01 ns. The pass made eight
drivers stronger (the three clkbuf_1 cells became buf_8, two SRAM address
drivers buf_16) and put 31 hold cells in. The block then routed without a
violation in nine iterations, and three antenna rounds found 12, 4 and 2
nets and added 82 diodes. The stage's extraction gave the figures in this
table.

=========================================  ================  ================
Figure                                     eco_15 (start)    fix_16
=========================================  ================  ================
Setup WNS at ss (ns)                       +0.14             +0.03
Setup TNS at ss (ns)                       0.00              0.00
Hold WHS (ns)                              -0.05             +0.03
Slew pins over (worst)                     1 (1.83 ns)       0 (1.42 ns)
Capacitance pins over                      1                 1 (bank 1's dout1[22], at its limit)
Antenna nets after the last round          --                2
Router violations                          0                 0
=========================================  ================  ================

Hold and slew are mended. What the new route left is bank 1's SRAM output
dout1[22] at its capacitance limit, and lane 0's context address nets
addr0[1] and addr0[6] into the SRAM on met3, whose allowed side-area ratio
three diodes raised to 21,396 and 14,789 against 25,541 and 25,658. The
full route also took 0.11 ns of setup at ss. No sign-off run was made on
this result; the stage now has a second pass (fix_17).
