==============================================
top-21: trunk routes held to M6 and M7
==============================================

What was run
============

The build folder of top-20, copied, with the scripts of commit 5586afb: each net under the trunk's
routing rule is kept to M6 and M7 and to 15% over its pin box by the router's own request (the
place-and-route hook ``hold_net_route``), and the finish sizes slew drivers once more after hold and
setup repair. The partition's back end ran again because the hook file is one of its inputs, and
gave the same figures as before; the top ran again from its floorplan at the same thread counts.

Result
======

.. code-block:: text

   6_FINAL clk_px   slow  setup WNS   2.0 ps
   6_FINAL clk_px   fast  hold  WNS  11.5 ps
   6_FINAL scan_clk shift_fast hold WNS 10.0 ps
   electrical: 1 pin over a limit in every scene
     u_top_regs.u_node.out_data_q[2]$_SDFF_PP0_/SI  368.3 ps (limit 320), behind a BUFx10 on 68 um
   drc: 0 router markers

   TRUNK slow longest 257.8 ps (limit 250), spread 64.5 ps (limit 25): MISSED
   TRUNK fast longest 171.5 ps (limit 250), spread 44.5 ps (limit 25): MISSED
   FAIL flat_setup_func_SS -43.3 ps (limit >= 0 ps)
   PASS flat_hold_func_SS 38.5 ps (limit >= 0 ps)
   PASS flat_setup_func_FF 199.9 ps (limit >= 0 ps)
   PASS flat_hold_func_FF 10.0 ps (limit >= 0 ps)
   PASS flat_setup_shift_SS 4324.6 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -15.4 ps (limit >= 0 ps)
   PASS flat_setup_shift_FF 4591.0 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -23.2 ps (limit >= 0 ps)
   PASS clk_px_insertion 510.3 ps (limit <= 600 ps)
   FAIL clk_px_skew 316.7 ps (limit <= 100 ps)
   PASS clk_d2d_insertion 197.9 ps (limit <= 350 ps)
   PASS clk_d2d_skew 53.4 ps (limit <= 80 ps)
   PASS clk_px_gated_share 98.94% (limit >= 95%)
   PASS slvt_share 5.24% (limit <= 25%)
   PASS port_utilization 58.8% (limit 55% to 61% around the 58% aim)
   PASS top_channels 11.88 um (limit <= 12 um)

The held routes took the partitions' gates from 235.5 to 296.2 ps (top-20) to 243.8 to 257.8 ps,
and their registers now lie within 25.1 ps of each other (71.9 ps in top-20). The top gates' branch
still arrives first, at 193.3 to 194.6 ps, so the spread stays 64.5 ps: routed, the partition
branches are 55 to 65 ps slower than the floorplan's estimate and the center branch 4 ps. Flat hold
in shift mode, the ring node's px reset echo inside the partitions, improves with the partitions'
balance to -23.2 ps at FF. Global routing's first timing was worse than top-20's (-144.6 against
-73.4 ps after its repair), and the finish met at +2.0 ps.

The one pin over the slew limit is a scan input behind a hold buffer that the finish's repair made;
the second sizing reached BUFx24 on another net and could not go further.

Decision
========

Not signed off. The held routes stay in the flow. Sign-off of top-20 then showed that the flow's
slew listing missed nets that case analysis holds constant (commit 7d7c27e), and the grid's bump
feed points were added to the sign-off configuration (commit 72f9140); both are in the next build.
