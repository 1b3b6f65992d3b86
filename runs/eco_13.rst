.. ============================================================================
.. eco_13.rst : repair stage with stronger logic drivers of SRAM inputs
.. ============================================================================

==================================================================
eco_13: repair stage with stronger logic drivers of SRAM inputs
==================================================================

The repair stage of commit 3488d09 ran on route_07's routed database in the
separate build folder at 6 threads, then the final stage. Against eco_12 a
logic cell or register that drives an SRAM input net over 0.9 ns of slew at
ss takes a stronger size of its own function. No sign-off run was made on
its result.

1. Steps
========

The scan step re-ended the seven ``clk`` chains on the same flops as in
eco_12. The SRAM step left 343 nets out of repair and made 92 drivers
stronger: 78 buffers to buf_8, both banks' csb1 inverters from inv_1 to
inv_4, and 12 scan flops from sdfxtp_1 or sdfxtp_2 to sdfxtp_4. One
register launched earlier, the skew step put 15 clkdlybuf4s25_2 cells and
the hold step 4 dlygate4sd1_1. The antenna rounds found 25, 2 and 3 nets
and added 116 diodes, and the check after the last round found one net.

2. Result
=========

The stage's extraction after routing, with sign-off's rules, gave the
figures in this table.

=========================================  ================  ================
Figure                                     eco_12 (stage)    eco_13 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       -0.29             -0.43
Setup TNS at ss (ns)                       -0.83             -1.61
Hold WHS at ff (ns)                        +0.01             +0.01
Slew / capacitance pins at ss              1 / 1             1 / 0
Antenna nets after the last round          1                 1
=========================================  ================  ================

Bank 1's csb1 meets, and dout1[30] is at its limit of 0.03 pF with slack
0.00. The slew pin is now lane 0's context addr0[1] (1.51 ns against 1.5),
and the setup misses are again the symbol accumulator's top bits, 0.14 ns
worse than in eco_12 on the same placement, which the route of the whole
block from its guides changes from run to run. The accumulator's fix is the
adder mapping of commit 74f53e5, which needs a new synthesis and placement
(place_13), so this design was not taken further.
