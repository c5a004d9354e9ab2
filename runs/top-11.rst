===================================================
top-11: SLVT trees and enable registers at the gates
===================================================

What was run
============

Run top-10 with the clock trees below the gates built of SLVT buffers, the clock control's enable
registers moved from the ungated tree to the trunk net at their own gate, each scan chain started
on a clk_px flop (chains 5, 8 and 9 had started on d2d flops) and each partition's entry lockup latch
placed beside the partition's pin.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-10
     - top-11
   * - lookup tree below its gate
     - 279.2 to 356.2 ps
     - 219.8 to 255.0 ps
   * - fan-out tree below its gate
     - 252.9 to 310.3 ps
     - 236.5 to 263.4 ps
   * - clk_px slow WNS after repair, failing ends
     - -146.3 ps, 146
     - -175.6 ps, 12
   * - hold buffers at the tree
     - 1,763
     - 4,644

The scan input and entry latch misses are gone. Twelve ends still fail. Three are clock gate
enables, with these startpoints:

.. code-block:: text

   -173.6 u_pipeline.u_waiters.supply_count[0]   (fan-out gate)
    -66.3 u_pipeline.u_lookup.u_pair0.l2_way[0]
    -59.4 u_pipeline.u_waiters.free_map[1]
    -17.2 u_port0/arb_req_valid                   (lookup gate)

The waiter lists' activity took in the refill of the free-entry supply (a 256-entry search), the
lookup's appends and supply takes and the retry push, each decided late in L2. The fan-out gate's
enable is captured at the gate, about 330 ps before the unit's registers, so about 880 ps of logic
could not fit. The other misses are L2 way selection in pair 1 (-73.0 ps), the arbiter's
``buffer_used`` (-72.9 ps) and a bank address (-35.1 ps).

Decision
========

RTL: the waiter lists' and fan-out's activity keep only their own state. Appends, supply takes,
frees and retry pushes all come with the lookup's L2 or claim stage valid, which the pipeline's
``lookup_handoff`` already adds to the fan-out's activity, and a refill needs a supply queue below
two or a take. The gate then opens in every cycle that it did before, and in a few more while the
table is full.
