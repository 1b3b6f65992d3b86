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

The antenna repair ran five rounds (1,618, 353, 134, 53 and 29 nets;
4,995, 1,592, 616, 228 and 155 diodes, 7,586 in all), taking about an
hour. The trunk router then put the 721 trunk nets on 15,112 met4 and
18,066 met5 routing cells with 807 cells over the trunks' capacity, and no
net outside the trunk had a met5 guide::

   clock guides: 721 trunk nets on met4 and met5, 15112 routing cells of met4 and 18066 of met5, 6 rounds
   clock guides: 807 routing cells over the trunks' capacity (worst by 4 tracks), 218 met5 rows and 423 met4 columns with trunk tracks
   signal guides: 0 met5 guides of 0 nets outside the trunk moved to met3

The stage passed. Its detailed route has not been run, since it would not
have ended with time left for the sign-off run.
