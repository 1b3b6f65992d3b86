.. ============================================================================
.. place_06.rst : placement after the RTL timing fixes
.. ============================================================================

===============================================
place_06: placement after the RTL timing fixes
===============================================

``make place`` ran on e08abd7, which carries the RTL changes of 91fcab7,
and ``make place-timing`` timed the placed database at ss_100C_1v60 with
ideal clocks, scan flops, clock gates, 5% OCV (10% on the SRAMs) and 0.37 ns
setup uncertainty.

1. Cause and fix
================

Run place_04 ended 0.998 ns short on the path from ``dump_data[64]`` to the
``dump_ready`` flop, through the 32-way lookup of the channel's enable, and
0.728 ns short on the register read multiplexer of the core-side register
block. Commit 91fcab7 queued dumps of disabled channels and let the lane
drop them at the queue head, and registered the register read response in
two parts. Run place_05 added setup repair after the resize step.

2. Results
==========

The table gives clk at ss_100C_1v60 for the three runs.

==========  =======  ==========  ==========  ============  ======
Run         RTL      WNS (ns)    TNS (ns)    Placed cells  Target
==========  =======  ==========  ==========  ============  ======
place_04    0fd69fd  -0.998      -3.318      62,155        -0.61
place_05    0fd69fd  -0.522      -1.479      62,163        -0.61
place_06    e08abd7  -0.107      -0.221      62,136        -0.61
==========  =======  ==========  ==========  ============  ======

The worst path left runs from the quadrature product to the term adder of
the lane's symbol unit, 23 cells deep. The next ones run from a queue's read
pointer through the head-entry multiplexer into the lane's slot
configuration registers. ``runs/place_paths_06.txt`` lists the ten worst.
hclk has 7.037 ns of slack. The worst hold slack with ideal clocks is
-0.167 ns, before any hold repair.

3. Not checked
==============

The clock tree, routing and hold repair were not run. The RTL committed
after e08abd7 (page bookkeeping gate, shared CRC flag enable, the lane's
flush on a reject in search) has not been placed.
