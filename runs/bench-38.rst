bench-38: stale returns after a px reset, and random-bank draws
===============================================================

Bench changes of this round, run with ``make bench`` (Verilator, seed 1 unless named) and
``make four-state``. The stale-return cases A to D of the interface's px reset rules were written
from the documents, apart from the RTL's mend, and seen to fail before it.

Stale returns
-------------

On the RTL of 7a1535f each case sends the new lines with the entry and generation of a read that the
remote side still holds, and when the old reads are answered every port receives the old line's
data:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - case
     - example port and transaction
     - new line requested
     - line received
   * - A
     - port 1, 0xe09
     - 0xe4e9eab1e1
     - 0x33eb77c6e1
   * - B
     - port 1, 0x71f
     - 0xadc50fe63d
     - 0x1fe72e9b3d
   * - C
     - port 4, 0xb32
     - 0xc68a0d7b4d
     - 0xfcf660e04d
   * - D
     - port 2, 0x6d0
     - 0x0a9911b221
     - 0xa244be2721

On the RTL of 038ebe3 all four pass at seeds 1 to 4, with DROPS after the px reset (8 in A, B and D,
0 in C) and all 64 return credits back; an expectation of 0 drops in every case failed A, B and D.
Sign-off's bench holds at most 12 runs (the partition's first sign-off of this round failed its
design check on 16), so ``reset_px`` goes on with the four cases, each from its own power-up. The
combined run passes on 038ebe3 (1.2 s) and fails on the RTL of 7a1535f:

.. code-block:: text

   [13335.498 ns] reset_px goes on with reset_stale_a
   ERROR at 15438.186 ns: remote request with generation 0, expected 1
   ERROR at 15438.186 ns: remote request of line 0xf184ed8af3 with entry 0x3f0 generation 0 while the
     remote side may still answer the read of line 0xe6c75a3ff3 with that entry and generation

``make four-state`` passes ``idle_wake`` and ``reset_px`` with the four cases. Without the
power-up setting of the generation, the four-state runs failed (the trackers' credit bound assertion
fired in ports 4 and 5), which is why power-up sets it.

Random-bank draws
-----------------

The burst run ends with 64 draws of 256 new lines, each in a bank and a set drawn at random, each
measured against 255 ``clk_px`` cycles. It notes each draw over the limit and prints the slowest rate
and their count, which a sign-off goal judges:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - seed
     - draws over 255 cycles
     - slowest rate
   * - 1
     - 5 of 64 (286.0 and 287.0 ns against 285.305 ns)
     - 0.987
   * - 2
     - 9 of 64
     - 0.984
   * - 3
     - 7 of 64
     - 0.987

Sign-off's bench and goals (``--only bench,goals`` on the tree of this round) read
``bench_burst_random_banks_missed`` 5 against at most 0, listed in ``signoff/pending``. The cause
and the attempts on the lookup are in run lookup-01.

Not covered
-----------

No run answers a read made before a link reset between the end of a px reset's drain and
``px_ready``, so whether DROPS counts that drop is untested.
