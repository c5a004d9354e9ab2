==============================================
top-16: the routed top on the fixed partition
==============================================

What was run
============

The stages of run top-15 on the views of port-final-05 (retry order fix), from top synthesis
(51,195 cells) to GDS with the partition merged, the views, the trunk report, the project's own
target checks and the scan shift through the final netlists. Not signed off.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-15
     - top-16
   * - clk_px slow WNS on global routes after repair
     - -160.5 ps
     - -160.7 ps
   * - router faults, antennas
     - 0, 0
     - 0, 0
   * - clk_px slow WNS extracted, after repair
     - -20.2 ps (52 ends)
     - -56.4 ps (117 ends)
   * - hold at FF, extracted
     - +13.3 ps
     - +10.8 ps
   * - routed trunk, longest and spread (SS)
     - 256.5 ps, 56.0 ps
     - 267.4 ps, 74.9 ps

.. code-block:: text

   FAIL flat_setup_func_SS -62.4 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -128.5 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -103.9 ps (limit >= 0 ps)
   PASS clk_px_insertion 515.6 ps (limit <= 600 ps)
   FAIL clk_px_skew 322.3 ps (limit <= 100 ps)
     top 7472 pins, 193.3 to 481.6 ps; all partitions together: spread 35.6 ps
   PASS clk_d2d_insertion 265.5 ps (limit <= 350 ps)
   PASS clk_d2d_skew 47.9 ps (limit <= 80 ps)
   PASS clk_px_gated_share 98.94% (limit >= 95%)
   PASS slvt_share 5.79% (limit <= 25%)
   PASS port_utilization 58.9% (limit 55% to 61% around the 58% aim)
   PASS top_channels 11.88 um (limit <= 12 um)

Setup lands 36 ps worse than top-15 on the same scripts, from the new netlist and placement, on the
same structure (pair 1's flags to the arbiter). The clk_px skew check takes every register: the
partitions' registers lie within 35.6 ps of each other, and the spread comes from the clock
control's enable registers, which stand on the trunk at their gates by design (193 ps), against the
top's deepest tree (482 ps). Flat timing in shift mode fails hold inside the partitions, on the px
reset's synchronizers between clk_px and clk_ring, whose top-level paths share no clock cell after
the root muxes, and on the remote link's outputs against the scan clock's mean arrival.

Decision
========

This is the layout that the README's picture shows. Next: the trunk's center branch and last
segments balanced on routed wires, a shared path for each partition's two clocks in shift mode, and
the RTL stage for pair 1's flags.
