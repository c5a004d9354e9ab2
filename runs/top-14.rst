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

Routing, finish and sign-off
============================

Detailed routing of this global route ended with 384 router faults (194 shorts and 114 spacing
faults on M5, the rest on M4 and M7), 333 of them at the south edge, where the grid's M5 and M7
straps crossed the partitions' mesh pins and the remote group's pins. Extraction needed
``-allow_connection_faults``; on the extracted wires setup came to -185.5 ps, and repair with an
incremental route brought it to -104.2 ps (255 ends), hold +13.8 ps at FF. The routed trunk reached
the port gates in 269.9 to 295.3 ps and the top gates in 211.1 to 213.9 ps (84.2 ps spread), since
the router kept the trunk's double-width rule at the least width, which the M6 and M7 width tables
do not list.

The whole sign-off of this layout (run top-14s, ``signoff run signoff/rap_top.toml -j 4 --record``,
configuration of commit c835fd0):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  size         1 of 2 items passed, 111 s
   FAIL  structure    5 of 7 items passed, 120 s
   FAIL  design       13 of 14 items passed, 129 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  bench        17 of 17 items passed, 606 s
   FAIL  equiv        5 of 6 items passed, 717 s
   FAIL  rtl          5 of 6 items passed, 980 s
   PASS  gatesim      24 of 24 items passed, 1465 s
   PASS  placement    4 of 4 items passed, 1714 s
   PASS  grid         7 of 7 items passed, 1994 s
   FAIL  crossings    5 of 8 items passed, 2111 s
   PASS  mutants      2 of 2 items passed, 2152 s
   FAIL  lvs          6 of 7 items passed, 4597 s
   FAIL  electrical   6 of 13 items passed, 7387 s
   FAIL  slack        34 of 45 items passed, 7397 s
   PASS  parasitics   3 of 3 items passed, 7412 s
   PASS  corners      11 of 11 items passed, 7414 s
   FAIL  drc          3 of 5 items passed, 9389 s
           fail cells: 51295 cells (at most 51000), buffers and ties aside; 34000 planned
           fail setup/func/SS: -0.084374 ns (at least 0), u_pipeline.u_lookup.u_pair1.set_filled[35] to u_pipeline.u_arbiter.credit_owed[12]; 162 of 25875 endpoints miss
           fail hold/shift/FF: -0.083263 ns (at least 0); 549 of 25870 endpoints miss
           fail shorts: 2 shorts: VDD to port0_req_data[13] ..., VSS to port0_req_data[12] ...
           fail rule/M5.AUX.3: 93 of 'M5 may not bend' at (372.84, 0.00) in rap_top ... and 90 more

The routing, power, IR, clocks, SDC, constraint, exception, macro, level, goal and record checks
had not reported when the run was stopped after 3 h 7 min to land the session (the timing audit
of func at SS was still running), so the run has no verdict line and no record row. The mutants check caught
28 of 30 (survivors 7 and 14, which change no pin of the top).

Decision
--------

The faults and the trunk width led to run top-15. The configuration items (reserved bits, the
bench's probes, the partitions' rewired scan inputs, the crossings' names) were mended in the
configuration and the bench afterwards.
