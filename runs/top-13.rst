=========================================================
top-13: ring trunk, and the first global route of the top
=========================================================

What was run
============

Run top-12 with the ring trunk beside the px trunk and no chain segment ending on a trunk register,
then the first global route of the top after its clock tree, with a quarter of each layer held back
as at placement, and repair on the global routes.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-12
     - top-13
   * - clk_px slow WNS after the tree and repair
     - +0.3 ps
     - +0.6 ps
   * - clk_px at the partition pins (func, SS)
     - 291.7 to 391.3 ps
     - 291.6 to 293.5 ps
   * - clk_ring at the partition pins (shift, SS)
     - 163 to 367 ps tree
     - 310.2 to 311.1 ps, against clk_px 293.6 to 295.5 ps
   * - global route, first pass
     -
     - 6% of the die over what detailed routing can fill, 31 gcell edges short (a quarter held back);
       13%, 1 edge short (a tenth held back)
   * - clk_px slow WNS on global routes, before and after repair
     -
     - -455.3 ps, -175.3 ps (443 ends)

.. code-block:: text

   [WARNING GRT-1285] 4005 nets must cross the edge of the area from (238.8, 0.0) to (559.2, 153.4) um,
   but at these settings the router counts 3698 tracks across it, so the route can't finish.
   [ERROR GRT-0232] Routing congestion too high.

The horizontal overflow sits in two columns, x = 225 to 250 um and 550 to 575 um, from the band to
the die's north edge: the outer bank of each pair blocks M1 to M4, so every route between the row's
outer partitions, the pairs and the center crosses there in the 11.88 um band, on M6 over the bank
or in the 11.61 um north strip. The routes that detour round it made the worst setup paths: a
broadcast bit took 1.23 ns from the fan-out to partition 0, and L2 to the miss line in the lookup
ran through six buffers of 100 to 190 ps of slew. Keeping the partitions' bc_* and arb_* nets on M4 to
M7 made the first pass 22 ps worse (-477.7 ps), so it was not kept.

Decision
========

Detailed routing was not started. The north strip becomes a logic area of about 24 um, which adds
about 730 horizontal tracks across every cut, and the ring pin buffers become one stage, so that
clk_ring comes with clk_px in shift mode.
