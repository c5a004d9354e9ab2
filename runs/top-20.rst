==========================================================
top-20: shift mode repaired beside func, d2d scan tap
==========================================================

What was run
============

A whole build in a fresh folder from the commits up to e8cf3d5: the partition from synthesis to its
routed views (the same figures as port-final-06: 21,835 cells, 63.1 ps setup and 10.6 ps hold at the
flow's final timing), top synthesis on its views (51,375 cells, the same netlist as top-19), and the
top with three changes:

- the d2d root mux's scan input hangs on the ungated tap's first buffer at the trunk's center branch,
  in place of eight delay buffers on the scan clock's own path (commit 2060032);
- from the clock tree on, each back-end stage times mode shift in scenes of its own at SS and FF
  beside func, so that design-rule and hold repair see the scan clock's paths (commit a71dad8);
- the finish sizes up the drivers of nets near the slew limit on the extracted wires and sizes
  nothing down in setup repair (commit a71dad8).

The front stages ran at four threads and the back end at eight, as the Makefile pins them.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - top-19
     - top-20
   * - clk_px slow WNS after the tree and repair
     - +58.1 ps
     - +11.2 ps
   * - shift hold at FF after the tree and repair
     - not timed
     - +10.0 ps (421 ends at -137.5 ps before it)
   * - clk_px slow WNS on global routes, before and after repair
     - -350.9, -299.0 ps
     - -372.5, -73.4 ps
   * - detailed routing
     - clean in 17 minutes
     - clean
   * - clk_px slow WNS extracted, before and after repair
     - -183.0, -56.5 ps
     - -91.9, +4.9 ps
   * - hold at FF, extracted, func and shift
     - +10.5 ps, not timed
     - +11.2 ps, +10.0 ps
   * - pins over a slew or capacitance limit, any scene
     - 39 (sign-off)
     - 0

Hold repair put 1,694 buffers in at the tree and 5,960 on global routes, most of them on the d2d to
px crossings and scan paths that mode shift now shows. The first finish of this layout left 23 pins
up to 89 ps over the slew limit at SS, on long nets of the fan-out and pair 1's L2 results, after
setup repair had sized 150 cells down; a general design-rule repair on the extracted wires then
buffered 8,627 nets and the incremental route grew to 197,816 markers, so it was dropped for sizing
alone. Sizing one step left three pins up to 4% over, and three steps beyond the limit cleared them;
a buffer halfway along two such nets, which run round a table bank, put its own input 200 ps over
and was dropped too.

The project's own checks on this layout (``make trunk-report-top``, ``make check-targets`` and
``make scan-sim-top`` in the same build folder):

.. code-block:: text

   TRUNK slow longest 296.2 ps (limit 250), spread 95.9 ps (limit 25): MISSED
   TRUNK fast longest 210.1 ps (limit 250), spread 74.9 ps (limit 25): MISSED
   FAIL flat_setup_func_SS -52.3 ps (limit >= 0 ps)
   PASS flat_hold_func_SS 39.4 ps (limit >= 0 ps)
   PASS flat_setup_func_FF 212.4 ps (limit >= 0 ps)
   PASS flat_hold_func_FF 10.0 ps (limit >= 0 ps)
   PASS flat_setup_shift_SS 4277.0 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -32.4 ps (limit >= 0 ps)
   PASS flat_setup_shift_FF 4541.7 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -39.1 ps (limit >= 0 ps)
   PASS clk_px_insertion 548.2 ps (limit <= 600 ps)
   FAIL clk_px_skew 347.0 ps (limit <= 100 ps)
   PASS clk_d2d_insertion 196.5 ps (limit <= 350 ps)
   PASS clk_d2d_skew 52.6 ps (limit <= 80 ps)
   PASS clk_px_gated_share 98.94% (limit >= 95%)
   PASS slvt_share 5.75% (limit <= 25%)
   PASS port_utilization 58.8% (limit 55% to 61% around the 58% aim)
   PASS top_channels 11.88 um (limit <= 12 um)
   scan_shift: PASS: 16 chains shift (3602 cycles simulated)

The trunk at the floorplan met (189.7 ps, spread 16.7 ps at SS). Routed as any other net, the west
half's segments took detours of up to 100 um and stretches of M4 (``trunk_west_clk`` 319 um of wire
for a 107 um segment), and the inner partitions' gates came last (296.2 ps at ports 2 and 3 against
200.4 to 202.6 ps at the top gates). The partitions' registers spread over 71.9 ps.

Flat setup at SS now fails at the mesh stops' request inputs into the partitions (-52.3 ps,
``port2_req_data[54]`` into ``u_port2``), whose budgets count from the mean arrival of every clk_px
register in the flat netlist, partitions included, where the top's own flow and its sign-off count
from the top's registers only. Flat hold in shift mode fails inside the partitions, from the ring
node's px reset synchronizer (clk_ring) into its px reset echo (clk_px), which holds only while the
top's ring trunk and px trunk reach each partition together (-39.1 ps at FF in ``u_port1``); the
d2d to px crossings that failed in top-19 now meet. The gating share and flat timing's arrival list
leave out the d2d registers that clk_px reaches on the netlist through the d2d root mux's scan input,
which scan_mode at 0 closes (commit e8cf3d5); 2,148 registers take clk_d2d in func mode.

Sign-off
========

The whole sign-off of this layout (run top-20s, ``signoff run signoff/rap_top.toml -j 8 --record``,
configuration of commit 12f7798) printed, in the order the checks ended:

.. code-block:: text

   PASS  lock, design, structure, bench, coverage, equiv, rtl, gatesim, crossings, placement, grid,
         mutants, lvs (3,877 s), power, drc (5,302 s), macros, parasitics, slack (45 of 45), corners
   OPEN  size         cells: 51202 cells (at most 51000), buffers and ties aside
   FAIL  electrical   11 of 13 items passed
         slew/func/SS: 17 pins over; worst _061749_/A 0.3837 ns (at most 0.32)
         slew/shift/SS: the same 17 pins
   OPEN  ir           drop/VDD 12.792 % (89.5 mV), drop/VSS 12.058 % (84.4 mV), at
         u_remote.u_return.g_part[5].u_line.u_macro; fed over the 78 M9 pin shapes at the die's edges

When this record was written the run was in its timing audits, 3 h 55 min in: constrained (19 of
19) and sdc (22 of 22) had passed since, clocks had failed (below), and the routing, exception,
level, goal and record checks had not reported.

.. code-block:: text

   FAIL  clocks   8 of 13 items passed
         port_skew/func/SS/clk_px: 0.18135 ns (at most 0.05555), u_clock_control.req_valid_q[7] at
         0.2255, mean 0.4069; 24 of 40 port registers over (TT 0.13952, FF 0.11788)
         slew/func/TT and slew/shift/TT: 72.445 ps (at most 60),
         u_pipeline.u_lookup.u_pair0.l2_set[169] CLK; 544 of 9683 pins over Its router check had
found a few markers in one strip (M3 corner spacing, M4 end of line, M2 end-of-line keep-out), which
the flow's own check of the same layout had not, and was checking that strip again in smaller tiles.

Setup and hold pass in both modes at SS, TT and FF: the shift-mode repair cleared the 348 d2d to px
hold ends, the removal at ``rst_d2d_n`` and the scan inputs' func-mode hold of top-19s. The 17 pins
over the slew limit are mostly scan enable inputs of pair 0's set images and L2 registers, on nets
that each mode's case analysis holds constant; the flow's own listing had left them out, and with
scan_en and scan_mode freed it finds them on this layout too (24 pins, worst 393 ps; commit 7d7c27e
sizes their drivers).

The configuration of this run named no power sources, so the IR check fed each supply over its pin
shapes at the die's north and south edges. With the bump feed points and the analysis at SS (commit
72f9140), the IR check alone on the same layout (run top-20i, ``--only ir -j 4``) read:

.. code-block:: text

   OPEN  ir   drop/VDD: 10.422 % (at most 2), 65.7 mV at u_remote.u_return.g_part[0].u_line.u_macro
              drop/VSS: 8.5422 % (at most 2), 53.8 mV at u_remote.u_return.g_part[5].u_line.u_macro
              VDD at the 114 points of power.sources; VSS at the 114 points of power.sources

The drop gathers in the bay: 40 to 66 mV over the register files, 10 to 17 mV over the strip's center
and 5 to 13 mV over the partitions, read from the check's voltage file. Each register file draws
6.8 mW in the analysis (5.3 mW from its Liberty view at the workload, plus the 1.5 mW that the
configuration's macro power adds), ten of them in 64 x 80 um.

Decision
========

Signed off as far as above. The trunk routes are held next (run top-21), and the flow's slew listing
frees the scan pins' case analysis.
