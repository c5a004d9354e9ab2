==================================================
top-12: gate enables from the units' own state
==================================================

What was run
============

Run top-11 on the netlist of the RTL change that takes the lookup's late L2 results and the
free-entry refill out of the waiter lists' and fan-out's activity. Synthesis' worst slack went from
-169 to -80 ps.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-11
     - top-12
   * - clk_px slow WNS at placement
     - -18.5 ps
     - -7.3 ps
   * - clk_px slow WNS after the tree, before and after repair
     - -181.7 ps, -175.6 ps
     - -215.0 ps, +0.3 ps
   * - clk_d2d slow WNS after repair
     - +35.7 ps
     - +14.2 ps
   * - hold at FF after repair, hold buffers
     - +10.1 ps, 4,644
     - +9.3 ps, 2,784

Timing at the tree now closes on estimated wires. Flat timing on this database (the partitions read
with their own netlists and SPEF) found what the top's own timing cannot see:

.. code-block:: text

   -133.1  u_port1/u_ring_node.u_px_reset_to_ring.stage2 -> u_port1/u_ring_node.u_px_reset_echo.stage2  (shift, SS hold)
   clk_px at the partition pins: u_port0 311.4 ps, u_port1 391.3 ps, the others 291.7 to 294.1 ps

The ring tree ran 163 to 367 ps deep (twelve levels over 800 um), so in shift mode, where the scan
clock drives both clock pins of a partition, clk_ring reached some partitions long before clk_px, and
the px reset echo inside them (ring to px, no lockup) failed hold. The trunk leaf of partitions 0 and 1
also drove the entry lockup latch of chain 8, which stands at u_port4's pin, 330 um away, and that
wire made the west pair's gates 76 ps late.

Decision
========

clk_ring runs as a second trunk beside the px trunk, through the same stages, with two buffers at
each partition's clk_ring pin in place of the gate; the top's own ring registers get a tree of
their own. No chain segment may end on a register clocked from the trunk.
