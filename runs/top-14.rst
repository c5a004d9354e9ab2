=====================================================
top-14: a 23.49 um north strip, global route passes
=====================================================

What was run
============

Run top-13 with the north strip grown from an 11.61 um channel to a 23.49 um logic area in each
pair's region (die 798.55 x 165.24 um), one buffer at each partition's ``clk_ring`` pin, and global
routing that holds back a tenth of each layer.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-13
     - top-14
   * - clk_px slow WNS at placement
     - +14.1 ps
     - +52.0 ps
   * - gcell edges short at placement
     - 3,972 tracks over 115%
     - 2 edges
   * - clk_px slow WNS after the tree and repair
     - +0.6 ps
     - +1.0 ps
   * - global route after repair
     - 3 gcell edges short, stopped
     - 10% of the die over 100%, peak 140%, no gcell edge short
   * - clk_px slow WNS on global routes, before and after repair
     - -455.3 ps, -175.3 ps
     - -270.6 ps, -265.2 ps (1,805 ends)
   * - hold at FF on global routes
     - +10.0 ps
     - +10.0 ps

The route now fits. Setup repair on the global routes reached -107.7 ps and was taken back by the
tool because it cost hold slack, so the stage ends near its first figure. The failing ends, grouped
by start and end:

.. code-block:: text

   ends  worst ps  start -> end
     8   -267.9    u_pipeline.u_fanout.bc_line[*] -> u_portN/bc_data[*]
   395   -245.3    u_pipeline.u_fanout.bc_retry -> u_portN/bc_data[*]
    67   -260.1    u_pipeline.u_lookup.u_pair1.l2_set[*] -> u_pipeline.u_fanout.desc_*
   ~150  -230.1    u_pipeline.u_lookup.u_pair1.set_filled[*] -> the arbiter and pair 0's L0
   258   -160.8    u_pipeline.u_lookup.u_pair1.l2_set[*] -> pair 1's L2 and bank write data
     3   -197.0    u_px_reset_sync.stage2 -> u_portN/rst_px_n
    22   -125.2    u_remote.u_return.head[*] -> the return buffer's load pointer

Three structures of the RTL set these paths, and none of them closes by repair:

- The broadcast's retry mask is applied after the fan-out's registers, so every broadcast bit goes
  through the mask gate and then 350 um of row to the far partitions.
- Pair 1 (east) reaches the fan-out's descriptors at the center and, through ``set_filled``, the
  arbiter and pair 0's L0 in the same cycle, across 300 um.
- The px reset leaves its synchronizer at the center and reaches all eight partitions in one cycle.

Decision
========

Detailed routing, finish and sign-off run on this global route, so that every check of the top has
a layout to judge. The RTL changes above are the next step: the retry mask registered into the
broadcast's own registers, a register stage for pair 1's results toward the center and for the
set-filled flags, and a pipelined px reset to the partitions.
