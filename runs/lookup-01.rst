lookup-01: new lines in random banks at one request per cycle
=============================================================

The interface's burst run admits 256 new lines, each in a bank and a set drawn at random, in 255
``clk_px`` cycles. The lookup misses this on some draws. We traced the cause, made three attempts
on the RTL of commit 5de1f45 (the lookup as frozen at 7a1535f), and kept none of them. The random
bank rate is a listed miss of the design (``signoff/pending`` and the README).

Measurement
-----------

The burst run's last phase now makes 64 draws of the stream and prints the slowest rate and the
number of draws over 255 cycles (``FIGURE burst_random_banks_rate`` and ``burst_random_banks_missed``).
At seed 1, 5 of 64 draws miss, spanning 286.0 and 287.0 ns against 255 x 1.111 + 2 x 1.0 = 285.305
ns (slowest 0.987). Seeds 2 and 3 miss 9 and 7 of 64 (slowest 0.984 and 0.987).

For the attempts a copy of the bench, kept outside the repository, drew the same stream over 1,000
seeds and counted the cycles in which L0 holds a request. On the frozen RTL 424 draws lose at least
one cycle (670 in all, at most 7 in one draw) and 112 fail the 255-cycle check, worst 0.974. One
lost cycle always passes, inside the two ``clk_d2d`` periods of slack.

Cause
-----

A new line whose set already has a valid way costs its bank a read at the edge where it leaves L0
and a write of its L3 update two edges later. In a run of such lines in one bank, each read falls on
the edge where the line two ahead wants to write through, so every write is blocked and one dirty
set image piles up per line until that bank has an idle edge. L1 and L2 hold two of the pair's four
images, so two dirty images exhaust the pair and L0 holds. An example from the trace (seed 18, pair
1): from 7,641 to 7,644 ns bank 3 takes sets 53 (read), 15 (empty, no read), 48 (read) and 8 (read).
At 7,646.093 ns images hold 15 and 53 dirty, 48 in L2 and 8 in L1, and L0 holds bank 2 set 23,
although bank 2 is idle and 48's write-through happens at that edge, its image freeing a cycle later.
Every remaining hold in every variant below was of this one-bank kind: the limit is one port per
bank, with the images as its write-back buffer.

Attempts
--------

Rates over the 1,000 draws; cells from synthesis (the frozen RTL gives 51,375); placed ``clk_px``
setup slack at SS from the top's placement at four threads (the frozen RTL gives +62.9 ps); the last
three columns are the placed slack of the lookup's L1 to L2 compare, of the paths to the bank macros
and of the paths into L0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 9 9 11 9 9 9 8

   * - RTL
     - draws losing a cycle
     - draws failing
     - worst rate
     - cells
     - placed WNS ps
     - L1 to L2
     - to banks
     - into L0
   * - frozen (7a1535f)
     - 424
     - 112
     - 0.974
     - 51,375
     - +62.9
     - +108.5
     - +85.6
     - +66.5
   * - 1: image reused at its write-back edge
     - 160
     - 25
     - 0.984
     - 51,754
     - +34.1
     - +76.8
     - +75.0
     - +69.2
   * - 2: attempt 1 and a fifth image
     - 29
     - 1
     - 0.991
     - 55,410
     - -56.8
     - +25.5
     - -20.8
     - -50.3
   * - 3: attempt 1 and a sixth image
     - 2
     - 0
     - 0.994
     - 58,420
     - +29.4
     - +34.1
     - +70.8
     - +61.2

1. L0 may take an image at the edge where it is written back into its bank (L3's write-through, or
   the lowest dirty image's drain, in a bank that L0 does not read and no ready claim may read), with
   a one-cycle flag that makes L0 read the bank for the set that lost its image, since the set-filled
   flag lags the write by a cycle. It halved the holds; the one-bank runs remain.
2. A fifth image per pair failed placement: the worst path ran from the return buffer's head through
   the claim logic into the L0 registers and bank addresses.
3. A sixth image per pair still left two draws losing a cycle (none failing), for 13.7% more cells
   and 33 ps of placed slack. The top loses about 46 ps from placement to the finish, so it would not
   close. Without attempt 1 it left 15 of 800 draws losing a cycle.

Each image costs about 1,950 cells, mostly four 256-bit read multiplexers, and the L1 image read
sits on the L1 to L2 compare, which is why each image costs timing. Choosing the oldest free image
instead of the lowest gave no gain (159 draws against 160).

What was not tried
------------------

A blocked pair could stop holding L0 for the other pair, for example with a slot per pair and the
arbiter choosing by pair. That changes the arbiter to L0 path (+66.5 ps placed), the round-robin rule
of the interface and the protocol model, so it is a redesign of the admission, not a repair. The
attempts' patches and the probe bench were not committed; none of them ran the four-state
simulation or the protocol model.
