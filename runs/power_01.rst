.. ============================================================================
.. power_01.rst : idle power on the synthesized netlist
.. ============================================================================

====================================================
power_01: idle power on the synthesized netlist
====================================================

``make power-idle`` ran the bench's workload run on the synthesized netlist
in Verilator, wrote SAIF activity for the saturated and the idle window, and
read each into OpenSTA at tt_025C_1v80 with the functional SDC. Macro power
comes from the typical-only SRAM Liberty and is an estimate. It is left out
of the ratio, which counts standard cells only.

1. First measurement
====================

The netlist of 0fd69fd (synthesized 08:15, sha256 7a2d5714cfb9ed71) missed
the idle target::

    FIGURE gated_flop_pct 95.53
    FIGURE idle_power_mw 2.8110
    FIGURE full_power_mw 17.3521
    FIGURE idle_ratio_pct 16.20

Of the 652 ungated flops, 2.18 mW of the 2.81 mW idle power came from their
clock pins. Most were per-channel state, not the synchronizers and handshake
flops that are meant to stay on the free clock. The largest groups were the
deinterleaver's page bookkeeping (288 flops) and the CRC unit's verdict
flags, frame lock and flush register (128 flops). Each of those bits had an enable of its own, so
synthesis found groups below its minimum of four flops for a gate.

2. Fix
======

Commit 64527cf put the page bookkeeping behind a root gate of its own,
enabled from a flop while a byte is offered or accepted or the read gate's
condition holds, with an assertion that the gate is open at every
bookkeeping update. The CRC flags now load under one shared enable raised by
a verdict, a lane's take or a flush, and the flush register only around a
flush. All twelve bench runs passed after the change.

3. Result
=========

The netlist of 64527cf (sha256 66d34232ec656069), run with the same bench
and windows of 35,331 to 1,203,993 ns (saturated) and 1,329,018 to
1,430,018 ns (idle, 101 us), gave the figures in this table. The SAIF
annotated every pin in both windows.

=======================  ============  ============  =======
Figure                   Before        After         Target
=======================  ============  ============  =======
Flops                    14,597        14,672
Ungated flops            652           238
Gated flops              95.53%        98.38%        85%
Idle standard cells      2.811 mW      1.260 mW
Full standard cells      17.352 mW     16.073 mW
Idle to full ratio       16.20%        7.84%         15%
Macros, both windows     30.75 mW      30.75 mW
=======================  ============  ============  =======

4. Not checked
==============

The figures are on the synthesized netlist, with no clock tree or extracted
wires. The final netlist has not been measured.
