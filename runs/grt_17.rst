.. ============================================================================
.. grt_17.rst : global routing on met1 to met4 with 100 overflow rounds
.. ============================================================================

==================================================================
grt_17: global routing on met1 to met4 with 100 overflow rounds
==================================================================

The stage of grt_16 ran again (commit 8ee59da) with 100 overflow rounds
for the full route before the antenna repair. The first route and the
repair gave the same figures as grt_16 (-3.52 ns setup, -0.57 ns hold,
-91.35 ns TNS on the global router's trunk routes). The full route then
ended without overflow::

   Total          2076657        677858           32.64%             0 /  0 /  0

The antenna repair found 1,618 nets and inserted 4,995 diodes in its first
round, then 353 nets and 1,592 diodes. Its third round was still running
when this record was written, an hour after the stage started, so the
trunk guides, the signal guide check and the detailed route of this
global route have not been seen.
