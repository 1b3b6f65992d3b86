.. ============================================================================
.. eco_12.rst : repair stage with bounded skew cells and scan output buffers
.. ============================================================================

=====================================================================
eco_12: repair stage with bounded skew cells and scan output buffers
=====================================================================

The repair stage of commit cc86417 ran on route_07's routed database in the
separate build folder at 8 threads, then the final stage. Against eco_11 a
skew cell drives two clock pins at most, and the last flop of every
re-ended scan chain also gets its buf_8 for the wire to the port.

1. Steps
========

The scan step re-ended the seven ``clk`` chains on the same flops as in
eco_11 and put a buf_8 beside each new last flop. The SRAM step and the
earlier launch did as in eco_11. The skew step put 15 clkdlybuf4s25_2
cells, none before more than two clock pins, and the hold step put 7
dlygate4sd1_1 and left two endpoints that hold. The antenna rounds found
23, 3 and 1 nets and added 91 diodes, and the check after the last round
found one: lane 0's context addr0[4] net, as in eco_11.

2. Result
=========

The stage's extraction after routing, with sign-off's rules, gave the
figures in this table.

=========================================  ================  ================
Figure                                     eco_11 (stage)    eco_12 (stage)
=========================================  ================  ================
Setup WNS at ss (ns)                       -0.29             -0.29
Setup TNS at ss (ns)                       -1.04             -0.83
Accumulator acc_sum[33] to [38] (ns)       -0.29 to +0.05    -0.29 to -0.02
Worst scan output (ns)                     -0.24             +0.17
Hold WHS at ff (ns)                        -0.00             +0.01
Slew / capacitance pins at ss              1 / 0             1 / 1
Antenna nets after the last round          2                 1
Placed cells without taps and fill         80,309            80,295
=========================================  ================  ================

Every scan output now meets, and the only setup misses are the six top
bits of lane 0's symbol accumulator. The slew miss is bank 1's csb1
(1.64 ns at ss), whose driver, an inv_1 with 33 antenna diodes on its net,
the SRAM step does not make stronger, since it is no buffer. The capacitance pin is bank 1's dout1[30], at its limit of
0.03 pF (slack -0.00).
