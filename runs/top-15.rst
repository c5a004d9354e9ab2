====================================================
top-15: core inset and a 0.16 um trunk, routed clean
====================================================

What was run
============

Run top-14 with the core three rows and fifteen sites inside the die, so that rails and straps end
clear of the edge pins, the M8 and M9 mesh extended to the die edge, and the trunk's routing rule at
0.16 um, the first width above the least in the M6 and M7 width tables. Built to GDS in a build
folder of its own, while the sign-off of top-14 ran; not signed off.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-14
     - top-15
   * - clk_px slow WNS on global routes after repair
     - -265.2 ps (1,805 ends)
     - -160.5 ps (434 ends)
   * - router faults after detailed routing
     - 384 (333 at the south edge's pins)
     - 0
   * - clk_px slow WNS extracted, before and after repair
     - -185.5 ps, -104.2 ps (255 ends)
     - -68.4 ps, -20.2 ps (52 ends)
   * - hold at FF, extracted
     - +13.8 ps
     - +13.3 ps
   * - routed trunk, root to the port gates and to the top gates (SS)
     - 269.9 to 295.3 ps, 211.1 to 213.9 ps
     - 239.5 to 256.5 ps, 200.6 to 204.0 ps
   * - trunk spread (SS)
     - 84.2 ps
     - 56.0 ps

.. code-block:: text

   drc: 0 router markers
   antennas: 0 violations
   TRUNK slow longest 256.5 ps (limit 250), spread 56.0 ps (limit 25): MISSED

The faults are gone. The trunk is 40 ps faster but still misses both limits on the routed wires,
where the floorplan's estimate with the same width gave 189.4 ps and 15.6 ps: the top gates' branch,
padded with wire on the estimate, routes about 50 ps shorter than the port branches.

Decision
========

The trunk needs a second look at the routed wires: the center branch padded to the port branches'
routed delay, and the port branches' last segments shortened. The extracted setup misses, grouped:

.. code-block:: text

   ends  worst ps  start -> end
     8   -20.2    u_pipeline.u_lookup.u_pair1.set_filled[*] -> u_pipeline.u_arbiter.credit_owed[*]
    11   -18.7    u_pipeline.u_lookup.u_pair1.set_filled[*] -> u_pipeline.u_arbiter.buffer_used[*]
     3   -16.8    u_pipeline.u_lookup.u_pair1.l0_bank -> the arbiter's credit and buffer state
     1   -13.2    u_portN -> u_clock_control.u_issue_gate.u_icg/ENA
     4    -9.1    port4 to port7 req_valid -> u_portN/mesh_req_valid
    10    -7.5    pair 0 and pair 1 L2 -> u_pipeline.u_fanout.desc_*

The broadcast and the px reset, which failed in top-14, now meet. What remains is mostly pair 1's
flags reaching the arbiter and pair 0 across 300 um in one cycle, an RTL matter.
