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

Sign-off
========

The whole sign-off of this layout (run top-19s, ``signoff run signoff/rap_top.toml -j 8 --record``,
configuration of commit 603e4a8) was stopped after 3 h 33 min to land the session, while the timing
audit of mode shift at SS was running; the audit of mode func at SS alone had taken 50 minutes. The
routing, IR, clock, SDC, constraint, exception, macro, level, goal and record checks had not
reported, so the run has no verdict line and no record row. Printed before the stop:

.. code-block:: text

   PASS  lock, design, structure, bench, coverage, equiv, rtl, placement, gatesim, mutants,
         parasitics, corners, grid, power
   OPEN  size         cells: 51202 cells (at most 51000)
   FAIL  lvs          only the stale pending row (shorts) fails
   FAIL  drc          only the stale pending rows (M5.AUX.3, M7.AUX.3) fail; 272 of 1360 windows
   FAIL  crossings    only the stale pending row (reset/rst_px_n) fails
   FAIL  electrical   4 of 14 items passed
         capacitance/shift/SS: _067941_/Y 74.24 fF (at most 46.08)
         slew/func/SS: 37 pins over; worst _089638_/A1 1.246 ns (at most 0.32)
   FAIL  slack        34 of 47 items passed
         setup/func/SS: -53.1 ps, u_port0/arb_req_valid to u_clock_control.u_issue_gate.u_icg/ENA; 277 ends
         hold/func/FF: -14.5 ps, scan_in[6] to u_pipeline.u_arbiter.l0_next[8] scan input; 7 ends
         hold/shift/FF: -117.7 ps, u_remote.u_invalidation.u_push_pointer.gray[1] to u_push_sync.stage1[1]; 348 ends
         removal/shift/FF: -54.7 ps, rst_d2d_n to u_remote.u_reset.u_d2d_reset_sync.stage2 SETN; 8 ends

The reset synchronizers' kept terms cleared the crossings, the shorts and bends at the south edge are
gone since top-15, the scan_clk port buffer and the repeated clk_ring cleared the port-buffer item and
the clk_ring slew, and the d2d scan-clock delay cleared output hold in shift mode at SS and TT. The
new slew and capacitance misses sit on the px reset synchronizer's kept bypass term: the inverter
after it drives the px reset's loads in shift mode, and the flow repairs design rules with
``scan_mode`` at 0, where that net is constant. Before the stop, the IR check's analysis log for VDD
read a worst drop of 12.13% (85 mV) at the return buffer's register files in the center bay, against
2%; the check itself had not reported. The routing check was running the router's rule check in
strips and had found markers in one of them (M3 and M5 spacing, end of line and minimum width), where
the flow's own check of the same layout had found none.

Decision
========

This is the layout that the README's picture and table show. Next: design rules repaired with
``scan_mode`` free as well, hold repaired in shift mode, the d2d scan-clock delay matched to the
ungated tap, a macro grid over the register files in the center bay, the routing check's strip
markers read against the router's own, and the sign-off of the new layout run to its end.
