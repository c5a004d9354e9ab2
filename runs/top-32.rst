top-31x and top-32: setup at the d2d input, by a wider area trade and by threshold swaps
=====================================================================================

Both runs start from the routed database of run top-31 (main's flow of commit 14ab5fb, rebuilt
from the committed files on a new machine; its figures equal those of top-30) and run the finish
stage alone, at eight threads.

The miss: sign-off read setup at SS 2.5 ps short (run top-30c, and again in the whole run top-31s)
on the d2d input rmt_rsp_data[270] into the counters u_remote.u_reset.outstanding and
u_remote.u_return.owed. The flow's extraction read the same ends 12.9 and 16.3 ps positive: sign-off
reads them about 14 ps worse, which the finish's 15 ps setup margin was meant to cover. The finish's
setup repair stopped at +0.02 ps of that margin on every group with the table's note that further
steps gained less than their area at the tool's default trade, and it left an RVT AO21x2 on the
path (50 ps at 3.6 fF).

- top-31x: the finish's setup repair allowed to spend more area for slack than the tool's default
  trade (a setting of the place-and-route tool, given through its hook). It resized 2,123 cells
  (1,638 threshold swaps, 485 sizes up).
  The d2d group reached +28.6 ps, but once routed one lookup end (pair 0's l0_bank to pair 1's
  l0_bank) came out 3.9 ps short at SS behind an OAI22x1 that drives 13 fF and has no larger size.
  A setup round with buffering on the final wires, tried on that database, made no change when held to
  steps of a few cells and inserted 417 buffers (247 nets to route again) at a 5 ps margin. Not
  kept.
- top-32 (commit on this record): the finish as in main, and then, on the final extraction, every
  end at SS still under the 15 ps margin has the RVT and LVT logic cells of its worst path swapped
  to SLVT. Flops, clock gates and hold buffers keep theirs. The cells keep their footprints and
  pins, so no wire changes; fill is placed again, since a filler takes the threshold voltage of its
  neighbours. The hold ECO round after it now also repairs setup, with buffering, if any end at SS
  is short; it did not run here.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow's extraction unless named)
     - top-31
     - top-31x
     - top-32
   * - setup WNS at SS, clk_px
     - +4.2 ps
     - -3.9 ps (1 end)
     - +4.2 ps
   * - setup WNS at SS, clk_d2d
     - +12.9 ps
     - +28.6 ps
     - +16.3 ps
   * - hold WNS at FF, clk_px and clk_d2d
     - +11.5, +10.0 ps
     - +11.5, +10.0 ps
     - +11.5, +10.0 ps
   * - cells swapped after routing
     - none
     - none
     - 30 on 23 paths
   * - router markers; pins over a slew or capacitance limit
     - 0; 0
     - 0; not read
     - 0; 0
   * - sign-off, setup at SS (func)
     - -2.5 ps, 2 ends (top-31s)
     - not run
     - +2.5 ps (top-32c)
   * - sign-off, hold (worst of both modes)
     - passes (top-31s)
     - not run
     - +8.3 ps (top-32c)

.. code-block:: text

   threshold swap: 30 cells on 23 paths under 15 ps swapped to SLVT
   6_FINAL clk_px slow setup WNS 4.2 ps; clk_d2d slow setup WNS 16.3 ps
   timing eco: worst setup 4.2 ps at SS, worst hold 10.0 ps on the final wires
   electrical: slow 0, fast 0, shift_slow 0, shift_fast 0 pins over a limit
   drc: 0 router markers

On outstanding[8], the AO21x2 went from RVT to SLVT and the path from +12.9 to +34.6 ps in the
flow; owed[6] became the worst d2d end at +16.3 ps, with every logic cell already SLVT and two LVT
hold buffers (45 ps) on it, so the swap gained it 3.4 ps.

Sign-off of top-32
------------------

Run top-32c is ``signoff run --only slack,electrical`` on this layout in a folder of its own, with the
configuration and pending rows of commit 5e8116d, beside the whole run top-31s. It is no sign-off.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3247 s
   FAIL  slack        45 of 46 items passed, 3248 s
           fail pending/setup/func/SS: nothing fails under the pending row rap_top:slack:setup/func/SS: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.002485 hold_slack_ns=0.008263
   setup/func/SS: 0.002485 ns (at least 0), rmt_rsp_data[270] to u_remote.u_return.owed[6]$_SDFF_PP0_/D

Setup and hold pass in both modes at SS, TT and FF; the only failure is the pending row of the miss
that this finish mends, which goes with it. The margin at SS is 2.5 ps, on the end that the flow
reads 13.8 ps better than sign-off does.

The reason for the gap is not settled. The flow's reference pin for the d2d port budgets arrives
within 3 ps of the mean at SS (151.3 ps mean, the reference 148.5 ps midway between its early and
late arrival), so the two-corner session's choice of reference explains little of it; the capture
register's clock reads 43 ps before the mean in sign-off and 24 ps in the flow. Both readings come
from different extractions of the same wires.

Own checks on top-32
--------------------

``make check-targets``, ``make trunk-report-top`` and ``make scan-sim-top`` on this layout:

.. code-block:: text

   FAIL flat_setup_func_SS -37.7 ps; FAIL flat_hold_shift_SS -17.7 ps; FAIL flat_hold_shift_FF -23.2 ps
   PASS clk_px_insertion 510.5 ps; FAIL clk_px_skew 317.3 ps
   PASS clk_d2d_insertion 197.9 ps; PASS clk_d2d_skew 53.4 ps
   PASS clk_px_gated_share 98.94%; PASS slvt_share 5.25%; PASS port_utilization 58.8%
   PASS top_channels 11.88 um
   TRUNK slow longest 257.9 ps (limit 250), spread 65.5 ps (limit 25): MISSED
   scan_shift: PASS: 16 chains shift (3602 cycles simulated)

These equal top-30's but for flat setup (-37.9 to -37.7 ps) and the SLVT share (5.24 to 5.25%). The
README's picture of this layout does not differ from top-30's, since only cell masters changed.

A probe on the clock pin slew
-----------------------------

On the database of top-32, the place-and-route tool's evening-out of a routed clock tree (aimed at
55 ps of slew at SS, routed and extracted in its rounds) changed 8 clock cells in its first round and
none in its second, and left the worst register clock pin at 84.0 ps at SS
(u_pipeline.u_lookup.u_pair0.l2_set[169], 1,695 of 9,715 pins over 60 ps, the same before and
after). The leaf net there has 57 sinks behind one BUFx12f. The probe was not kept.

Routing check of top-32 (top-32r)
---------------------------------

``signoff run --only routing`` on this layout, 27 minutes at four jobs: the router's rule check found
markers in two strips (end-of-line keep-out on M5 and M6 near (36, 84) and (53, 86) um, among
others), checked both again in smaller tiles and found none there, so every rule item passed. The
check failed only on the pending row ``rap_top:routing:rules``, which had nothing under it and
leaves the list with this record.
