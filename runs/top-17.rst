========================================================
top-17: the trunk nets routed first, a trial not kept
========================================================

What was run
============

The clock tree of run top-16, then global routing, detailed routing, finish and the trunk report,
with each trunk and ring-trunk net given a greatest length of 1.1 times its pins' half perimeter
plus 5 um, so that the router takes these nets first and keeps them short. In run top-16 the routed
trunk segments climbed in stairs of M6 and M7 jogs through the band, about 30 um longer than their
106 um run. The trial ran in a scratch build folder, with the limit set in a copy of the global
route stage; the scripts in the repository were not changed.

Result
======

.. code-block:: text

   TRUNK slow longest 323.9 ps (limit 250), spread 132.4 ps (limit 25): MISSED
   6_FINAL clk_px slow setup WNS -60.2 ps, 123 failing endpoints

The trunk came out 56 ps slower and 58 ps more spread than in top-16, with setup nearly the same.
The length limit did not keep the trunk straight, and it was dropped. The trunk's next trial should
reserve its tracks in the band before placement instead.
