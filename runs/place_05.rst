.. ============================================================================
.. place_05.rst : placement with setup repair
.. ============================================================================

=======================================
place_05: placement with setup repair
=======================================

The RTL of 0fd69fd was run with ``make place`` after the setup repair hook
(``place_repair.tcl``) was added after the resizer step. It was then timed
at ss_100C_1v60 with ideal clocks by ``report_placed.tcl``.

1. Results
==========

The table compares the run with place_04, on the same RTL.

===========================  ==============  ==============
Figure                       place_04        place_05
===========================  ==============  ==============
WNS, clk                     -0.998 ns       -0.522 ns
TNS, clk                     -3.318 ns       -1.479 ns
Violating endpoints, clk     12              5
WNS, hclk                    +6.960 ns       +6.968 ns
Placed cells (no taps)       62,155          62,163
Cell area                    786,543 um2     786,802 um2
Global placement             not recorded    2,058 s
===========================  ==============  ==============

The WNS at placement is within the target of -0.61 ns. The worst paths
(``runs/place_paths_05.txt``) still start at ``dump_data[64]`` with its
4.9 ns input delay. The early sign-off run gave ``SIGNOFF PARTIAL`` with
sdc, constrained, exceptions and placement passing.

2. Cause and fix
================

Detailed placement first failed its own check::

    [WARNING DPL-0011] Padding check failed (1).
     g_lane\[0\].u_lane/u_symbol/_06545_
    [ERROR DPL-0033] detailed placement checks failed.

The pass of ``improve_placement`` after legalization had left two padded
cells (``o211ai_1`` and ``a211o_1``) one site apart. ``ENABLE_DPO`` is now 0,
and the detailed placement step alone was run again on the resized
database, which passed. The figures above are from that database.

3. Not checked
==============

The global placer reported ``Routability final weighted congestion:
1.0821`` and could not reach its target, so global routing may overflow.
Routing, the clock tree and hold were not reached. The scan chains are not
stitched.
