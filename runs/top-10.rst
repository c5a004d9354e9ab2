==============================================
top-10: first clock tree on the routed views
==============================================

What was run
============

The top now reads the partition's routed and extracted timing views in place of its placed ones,
from synthesis on (netlist 51,364 cells). The floorplan and placement are those of run top-9. A new
clock tree stage builds the trees below the three top gates, on the ungated tap and from the d2d and
ring root muxes, with RVT buffers and a 40 ps skew bound, then repairs setup and hold.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-9, placed views
     - top-10, routed views
   * - clk_px slow WNS at placement
     - -51.1 ps
     - +3.0 ps
   * - clk_d2d slow WNS at placement
     - +65.9 ps
     - +124.6 ps
   * - path delay group at placement
     - -61.4 ps
     - +3.0 ps
   * - clk_px slow WNS after the tree, before and after repair
     -
     - -166.9 ps, -146.3 ps (146 ends)
   * - hold at FF after repair
     -
     - +10.0 ps

.. code-block:: text

   [INFO CTS-0901]  Latency 279.2 - 356.2 ps, skew 77.0 ps   (lookup gate, 4,390 sinks)
   [INFO CTS-0901]  Latency 252.9 - 310.3 ps, skew 57.5 ps   (fan-out gate, 2,409 sinks)
   [INFO CTS-0901]  Latency 248.2 - 293.0 ps, skew 44.8 ps   (ungated tap, 570 sinks)
   [WARNING CTS-0928] By the timer the registers of clk_px lie 295.7 ps apart

The routed views removed the ring reset miss and most of the clk_px misses of top-9, since the
partition's routed tree and output paths are shorter than the placed estimates. With the tree built,
the top's registers sit 100 to 180 ps behind the partitions' (whose own tree is about 175 ps behind
their pin). The worst paths are the enables of the issue and fan-out gates (-146 ps): their
registers were clocked from the ungated tree, about 100 ps after the gate. A scan input that starts
a chain on a d2d flop failed the px to d2d bound (-138 ps), since the input's budget counts from the
px registers' mean arrival, and the entry latch into u_port7 stood beside the segment's last flop,
so its half cycle had to cross the die (-81 ps).

Decision
========

Next run: SLVT buffers in the top's trees, the enable registers clocked from the trunk net at their
gate, every chain started on a clk_px flop, and each partition's entry latch placed at its pin.
