bench-37: tests for the mutant survivors, the credit counts and the four-bank burst
=====================================================================================

The testbench gained runs and checks for what the mutant runs of top-36s and the reading of the
bench left open. Each change was first shown to fail on its mutant, applied to a scratch copy of the
RTL outside the repository. The RTL itself is unchanged (commit 7a1535f).

What changed
------------

- Top mutant 14 holds the lookup and fan-out clock gates open. A check of all eleven gates' idle
  output is bound into the clock gate cell, and a second sign-off bench (idle_wake with
  ``+gate_cells``) runs it. Sign-off refuses a bind inside the design in the main bench, and its
  gate-level runs flatten the netlist into primitives, where no bind reaches a gate.
- Top mutant 93 moves the retry round-robin position after a fast pick. The interface now states the
  RTL's rule (design review row 37), and full_set_retry checks it at the pins at every port.
- Top mutant 98 takes one stage from a reset synchronizer into the ring domain. ring_access now holds
  a read through a px reset at each partition and expects its answer at the eighth ``clk_ring`` edge
  after the partition's reset ends, as the interface now states.
- Partition mutant 4 (the REQUESTS counter's carry): ring_access with ``+request_carry`` sends 65,536
  requests at port 0 and reads REQUESTS at 0xFFFE, 0xFFFF and 0x10000.
- idle_wake ends with a px reset and checks the full 15 response credits at every port; full_set_retry
  reads exactly 32 retries under the largest retry delay, before any slot can return.
- burst has a phase of 256 new lines over the four table banks, checked at one request per cycle.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - sign-off mutants, top (main bench and the gate-cell bench)
     - 30 of 30 and 20 of 20 killed; the main bench alone 29 of 30 (mutant 14 survives it)
   * - sign-off mutants, partition
     - 30 of 30 and 20 of 20 killed
   * - four-bank burst rate (``bench_burst_four_banks_rate``, seed 1)
     - 1.001 requests per cycle
   * - longest retry wait (make bench, seed 1)
     - 376 cycles (merge_claim, port 3 slot 9); 5,860 cycles where sets are held full on purpose
   * - RTL simulation of all runs
     - top 16.0 s, partition 32.7 s

Not run, and weaknesses
-----------------------

- Gate-level simulation and coverage were not run on these changes. The partition's gate-level check
  will run the 196,000-cycle carry run on its netlists, and its time there is not known.
- An extra bench does not count at a release, so a release run would count top mutant 14 as a
  survivor again (96.7% by the main bench alone).
- The probe-based checks of the bench (retry order, rotation, latency budgets) run in ``make bench``
  only, not in sign-off's runs.
- The retry wait has no bound in the interface, so none is checked (design review row 20).
