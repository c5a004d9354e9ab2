==================================================
top-19: the frozen RTL, taps at the branch's end
==================================================

What was run
============

A whole build in a fresh folder from the commits up to 71ba99d: the partition with the px reset
echo buffer (port-final-06, RTL of commit 7a1535f), top synthesis on its views (51,375 cells), and
the top with the trunk of c154f94 (ungated tap and the top's ring tap at the center branch's end,
clk_ring repeated from its pin, scan_clk's port buffer, the d2d scan-clock delay).

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top-16
     - top-18
     - top-19
   * - clk_px slow WNS after the tree and repair
     - +0.3 ps
     - +0.1 ps
     - +58.1 ps
   * - clk_px slow WNS on global routes, before and after repair
     - -273.4, -160.7 ps
     - -309.4, -211.6 ps
     - -350.9, -299.0 ps
   * - detailed routing
     - clean
     - 449 faults at pass 9, stopped
     - clean in 17 minutes
   * - clk_px slow WNS extracted, before and after repair
     - -77.4, -56.4 ps
     - 
     - -183.0, -56.5 ps (533 ends)
   * - hold at FF, extracted
     - +10.8 ps
     - 
     - +10.5 ps

Global routing's repair left one structure far behind: pair 1's ``l2_set`` to the waiter lists'
free map, through cells that the repair had rebuilt with one-fold drive on 300 um of wire (slews of
200 to 265 ps). On the extracted wires, the first finish run repaired setup to -18.0 ps with 6,635
new buffers, but the incremental route of the 4,952 nets that this opened grew to 81,000 faults by
its 28th pass and was stopped. Repair by sizing and rebuilt logic alone (commit 71ba99d) resized
190 cells, and the route stayed clean.

The worst ends are now pair 1's L2 results into the fan-out's descriptors (``l2_reissue`` to
``desc_head``, -56.5 ps).

The project's own checks on this layout (``make check-targets`` and ``make scan-sim-top`` in the
same build folder):

.. code-block:: text

   FAIL flat_setup_func_SS -104.5 ps (limit >= 0 ps)
   PASS flat_hold_func_SS 12.9 ps (limit >= 0 ps)
   PASS flat_setup_func_FF 226.4 ps (limit >= 0 ps)
   PASS flat_hold_func_FF 4.9 ps (limit >= 0 ps)
   PASS flat_setup_shift_SS 4214.2 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -49.5 ps (limit >= 0 ps)
   PASS flat_setup_shift_FF 4486.1 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -99.6 ps (limit >= 0 ps)
   PASS clk_px_insertion 537.0 ps (limit <= 600 ps)
   FAIL clk_px_skew 327.8 ps (limit <= 100 ps)
   PASS clk_d2d_insertion 187.2 ps (limit <= 350 ps)
   PASS clk_d2d_skew 38.5 ps (limit <= 80 ps)
   PASS clk_px_gated_share 98.94% (limit >= 95%)
   PASS slvt_share 2.55% (limit <= 25%)
   PASS port_utilization 58.8% (limit 55% to 61% around the 58% aim)
   PASS top_channels 11.88 um (limit <= 12 um)
   TRUNK slow longest 283.7 ps (limit 250), spread 76.7 ps (limit 25): MISSED
   traced 16 chains through 55051 scan flops and 32 lockup latches

Flat setup at SS fails worst from the top's ring reset synchronizer into each partition's own
reset synchronizer on the px side (``u_ring_reset_to_px``), a path that the partition's view times
against clk_ring only, and then at the mesh stops' request inputs (-67.1 ps into ``u_port5``).
Flat hold in shift mode now fails at the remote unit's invalidation pointer (d2d) into its px
synchronizer: the ungated tap, which clocks that synchronizer, moved later by more than the eight
buffers on the d2d tree's scan clock. The routed trunk comes out slower than in top-16, at the
inner partitions' gates (278 to 284 ps).
