========================================================
top-18: the frozen RTL with buffered clock inputs, stopped
========================================================

What was run
============

The stages of run top-16 with the RTL of commit 7a1535f (``l0_move`` chosen last by the set-filled
flag, reset synchronizer terms kept apart) and the trunk of commit 4d890a2: clk_ring repeated from its
west pin, a port buffer on scan_clk, eight delay buffers on the d2d root mux's scan clock input and the
top's ring tap behind two stages. The partition was the one built at commit 4d890a2 (no px reset echo
buffer). Top synthesis gave 51,257 cells.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-16
     - top-18
   * - clk_px slow WNS after the tree and repair
     - +0.3 ps
     - +0.1 ps
   * - clk_px slow WNS on global routes, before and after repair
     - -273.4 ps, -160.7 ps
     - -309.4 ps, -211.6 ps
   * - hold at FF on global routes after repair
     - +3.2 ps
     - +8.5 ps
   * - detailed routing
     - clean
     - 449 faults left at the ninth pass after 43 minutes, stopped

The worst path on global routes still starts at pair 1's ``l0_bank``, but the set-filled read now
ends 120 ps before the long wire to the arbiter, where it ended 260 ps before it in top-16. What
remains is clock skew inside the lookup tree (pair 1's registers 110 ps after the arbiter's) and
hold padding: at the tree, the ungated tap clocked ``u_remote.u_reset.d2d_hold`` 167 ps into the
period at FF against 348 ps for the arbiter's ``reissue_count``, and hold repair put two buffers
(92 ps at SS) on the end that this path shares with pair 1's setup path.

Decision
========

Stopped in detailed routing to run top-19, which moves the ungated tap and the top's ring tap to the
center branch's end and takes the partition with the px reset echo buffer.
