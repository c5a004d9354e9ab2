Merula-RAP specification
========================

Merula-RAP is the remote read aggregation proxy of the node-controller chiplet. Eight mesh stops send
it the reads that miss to remote memory. Reads of the same 64 B line become one remote request, and
the returned line and its coherence state go back to every waiter. The chiplet has two proxies, one
per socket link.

The block is built in ASAP7 at 900 MHz (``clk_px``, 1.111 ns) as two levels. The port partition
``rap_port`` is hardened once and placed eight times (``u_port0`` to ``u_port7``). The top ``rap_top``
holds the arbiter, the lookup, the waiter lists, the fan-out, the remote interface and all 16 SRAM
macros.

The plan's estimate is 8 x 22,000 + 17,000 = 193,000 placed cells. Trial synthesis puts the partition
at its share and the top well over its own. The partition's trial synthesis (run port-depth-02,
``REQ_QUEUE_DEPTH`` 16) gives 21,865 cells and 5,682 registers. The trial synthesis of ``rap_pipeline``
alone (RTL of commit f9b2036) gives 37,801 cells and 6,008 registers, about 5,000 um2 of logic beside
its six macros. The top therefore holds at least 37,800 cells of its own against the plan's 17,000,
before the remote interface, the clock control and the top registers are counted, and the block at
least 8 x 21,900 + 37,800 = 213,000 cells. The set images are the pipeline's largest unit. A generic
gate-level synthesis of the pipeline with its hierarchy kept (RTL of commit ff05ceb) puts 44% of its
gates in the set images, 23% in the rest of the lookup and 20% in the waiter lists. These are
synthesis counts, not placed ones.

The synthesis of the frozen RTL gives the top 51,375 cells of its own, so its estimate is corrected
to 51,400 and the planned size becomes 8 x 22,000 + 51,400 = 227,400 cells. Each level's cell limit
is twice its estimate (44,000 for the partition, 102,800 for the top). Neither level is padded or
cut to meet an estimate.

Everything seen at the pins and in the registers, with the outcome wherever requests meet, is given
in *Merula-RAP interface*. This document gives the structure behind it and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - level
     - unit
     - clock
     - contents
   * - rap_port
     - request queue
     - ``clk_px``
     - ``REQ_QUEUE_DEPTH`` entries in flops, bypassed when empty, request credits to the mesh stop
   * - rap_port
     - outstanding tracker
     - ``clk_px``
     - 32 slots of {transaction ID, line}, retry delay per slot
   * - rap_port
     - egress queue
     - ``clk_px``
     - 3 lines of 512 bits with their header, each sent as two 272-bit beats, bypassed when empty,
       response credits from the mesh stop
   * - rap_port
     - ring node
     - ``clk_ring``
     - ring transport, toggle handshake to the partition's registers
   * - rap_top
     - arbiter
     - ``clk_px``
     - 2-entry input buffer per partition, round-robin 8:1, second-step queue (4 entries), table clear
       and sweep counters, L0 winner register
   * - rap_top
     - lookup
     - ``clk_px``
     - pending-line table (4 banks of 64 sets x 4 ways) in two bank pairs, each with its 4 set
       images, way compare, bypass and drains, and L3's decisions at the center
   * - rap_top
     - waiter lists
     - ``clk_px``
     - 512 slots of {port, tracker slot, next} in two SRAMs, free bitmaps, 4-entry write buffer,
       append, walk
   * - rap_top
     - remote issue
     - ``clk_px`` / ``clk_d2d``
     - remote request build, request crossing, remote request credits, generation bit
   * - rap_top
     - return buffer
     - ``clk_d2d`` / ``clk_px``
     - 64 lines written as two beats on ``clk_d2d`` and read as one 512-bit line on ``clk_px``, header
       array in flops, return credits
   * - rap_top
     - invalidation sequencer
     - ``clk_d2d`` / ``clk_px``
     - 8-entry invalidation crossing, probe, acknowledge release, acknowledge credits
   * - rap_top
     - fan-out
     - ``clk_px``
     - two line registers, walk at one waiter per cycle, 528-bit broadcast register, 4-entry retry
       queue, egress credit counters, acknowledge release
   * - rap_top
     - clock control
     - ``clk_px`` trunk
     - wake and busy registers, 11 regional gate enables
   * - rap_top
     - top node
     - ``clk_ring``
     - top configuration, status and counters

In RTL the top is split into ``rap_pipeline`` (arbiter, lookup, waiter lists, fan-out),
``rap_remote`` (remote issue, return buffer, invalidation sequencer and their crossings),
``rap_clock_control`` and ``rap_top_regs``.

Request flow
------------

A partition takes a request from its mesh stop, gives it a tracker slot and sends ``{slot, line}`` to
the arbiter. The lookup compares the line against its set. A hit appends the request to the line's
waiter list. A miss allocates an entry and a first waiter and hands ``{line, entry}`` to remote issue,
which writes the request crossing. The d2d side sends the request with the entry and the current
generation as its tag. The remote side returns the line as two beats, which the return buffer stores.
The fan-out claims the entry, walks its waiters and broadcasts the line once per waiter with the
valid of the target partition only. The partition looks up the slot's transaction ID, queues the line
and sends it as two beats.

Lookup pipeline
~~~~~~~~~~~~~~~

One operation enters per ``clk_px`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - stage
     - work
   * - L0
     - arbiter
     - winner registered, and copied at the same edge into each bank pair: a table clear, a second
       step, a probe, a sweep step or a port request
   * - L1
     - bank read
     - the set's bank is read when the operation took a new image at L0 and the set has a valid way
   * - L2
     - compare
     - way compare on registered tags in the bank pair, with the set from L3's update, the bank, zeros
       or the image, then hit, allocate or retry, registered
   * - L3
     - update
     - entry update into the set image, waiter append, miss to remote issue

Line bits map as bank = ``line[1:0]``, set = ``line[7:2]`` and tag = ``line[39:8]``. An entry is
``{bank, set, way}`` (10 bits).

L0 takes one source per cycle, in this priority. A source takes L0 only when no source above it may
enter, and the partitions are served round-robin among themselves.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - source
     - may enter L0 when
   * - table clear
     - from the px reset until all 64 sets have been cleared, one set a cycle in all four banks
       (``clear_done`` follows the last)
   * - second step
     - the clear is done, the second-step queue is not empty, ``d2d_hold`` is 0 and ``issue_ready`` is 1
   * - probe
     - the clear is done, ``probe_valid`` is 1 and no probe was taken in the previous cycle
   * - sweep step
     - the clear is done, a sweep is running and ``issue_ready`` is 1
   * - port request
     - the clear is done, an arbiter input buffer holds a request, ``CONTROL.hold`` and ``d2d_hold``
       are 0, ``issue_ready`` is 1, and the retry broadcasts queued in the fan-out plus the port
       requests in L0, L1 and L2 are fewer than 4, since each of those requests can still become a
       retry

An operation stays in L0 while its set has no image and its bank pair has none free, and also in a
cycle in which the claim of that pair takes the bank or the image that it needs (see below). That is
the L0 bubble.

A bank word is the set's four ways, way ``w`` in bits ``64w+63:64w``. The way layout is:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 31:0
     - tag
     - ``line[39:8]``
   * - 32
     - valid
     - the entry is pending
   * - 34:33
     - state
     - 0 remote request outstanding, 1 marked claim taken and second step not yet done
   * - 35
     - mark
     - an invalidation probe hit the entry
   * - 44:36
     - head
     - first waiter slot
   * - 53:45
     - tail
     - reserved empty slot at the end of the list
   * - 62:54
     - count
     - waiters in the list, including a served head until its second step
   * - 63
     - 
     - 0

Set images and the write-back buffer
    The banks are single-port SRAMs without a write mask, so a bank serves one access a cycle and every
    write rewrites all four ways of a set. The lookup therefore works on whole-set images, 8 of them.
    They sit in two bank pairs, banks 0 and 1 (``u_pair0``) and banks 2 and 3 (``u_pair1``), each
    with its two banks, 4 images for the sets of those banks, L1, L2 and the patch of L3's update.
    Each pair registers its own copy of the L0 winner, so its bank inputs start from a register beside
    the banks. Between the center and a pair pass only the winner, the claim's entry, the L2 and claim
    results and the waiter slots for L3, 168 signals a pair besides the clock and reset.

    An operation takes an image of its pair for its set when it leaves L0, and a claim when it is taken,
    so every set in flight owns one. An operation whose set has an image uses it and reads no bank.
    Otherwise it takes a free image, and its bank is read at L1 unless the bank's copy of the set has no
    valid way. Each pair keeps a bit per set of its banks that tells this, written one cycle after each
    bank write, while the written set still has its clean image. A new image of such a set starts from
    zeros, since a way is always cleared whole when it is freed. An image is free when it is unused, or
    when it is clean and no operation in L1 or L2 and no claim holds it. L0 and the claim keep off each
    other's image as described under The claim beside L2. L2 takes its set from L3's update when L3
    holds the same image, else from the bank or zeros when the operation took a new image, else from
    the image. Each L3 update or claim writes its whole set into the image, and also into the bank
    when that bank is neither read nor cleared at that edge (the claim's first), so the image stays
    clean. Any other dirty image drains into its bank at an edge at which that bank is otherwise free,
    one image per bank, and stays as a clean copy of its set.

    A stream on one line, or on up to four sets of one bank, needs no bank read after the first. A
    one-bank stream over more than four sets reads and writes the bank for most requests. It runs at
    0.760 requests per cycle over eight sets and 0.691 over 64 sets (burst run, seeds 1 to 4, RTL of
    commit 7a1535f), with the sets in the order of the burst run given in *Merula-RAP interface*,
    section Latency and throughput.

The claim beside L2
    The return that the remote unit presents (``ret_valid``) is claimed in the cycle in which its bank
    is read, and ``ret_claim`` pulses in that cycle. The claim is applied beside L2 one cycle later and
    needs no L0 slot. It takes its set through the same bypass (L3's update, the bank or its image), so
    it sees every earlier append, and it is ordered after the operation in L3 and before the one in
    L2. A claim is taken when the table clear is done, a fan-out line register is free, the unfinished
    walks and queued second steps together are fewer than 4, and its set has an image of its pair or a
    free image of its pair can be taken. The claim goes ahead of L0 for its pair's banks and images,
    so it never waits behind an operation, and its decision does not depend on L0's, which keeps
    ``ret_claim`` off L0's logic. Its bank is read only when it takes a new image, and the bank goes
    to the claim's read first, then L0's, then a write. A new image for the claim is the highest free
    one, and not the clean image of L0's set unless no other is free. L0 takes the lowest free image
    and leaves alone the clean image of a ready claim's set. L0 waits a cycle when the claim reads the
    bank that L0 must read, takes the only free image, takes a new image of L0's own set, which L0
    then finds, or takes the image of L0's set. An unmarked claim clears its way, so a request of
    that line in L2 misses and allocates anew. Its reserved slot is freed at the claim, because no
    append can reach the list after it.

Marked claims and the second step
    A marked claim keeps its way valid, sets its state to 1 and hands only the head waiter to the
    fan-out. When the walk has read the head waiter, the fan-out pushes ``{entry, next}`` into the
    4-entry second-step queue of the arbiter. The second step is an L0 operation. It reads count, head
    and tail at its own L2 through the bypass, so the waiters that appended meanwhile count. At L3 it
    moves the head to ``next``, takes one from the count, clears the mark, sets the state to 0 and
    issues the line again with the same entry. When the count was 1 it frees the way and its reserved
    slot instead. Requests that arrive meanwhile append behind the remaining waiters. A marked claim
    never frees or rewrites its way in place, so the set can never hold the line twice.

Waiter lists
    The two waiter SRAMs are single-port with 256 slots each, and bit 8 of a slot number selects the
    SRAM. A waiter word is ``{next[16:8], tracker slot[7:3], port[2:0]}`` with bits 31:17 at 0. Each
    list keeps one reserved empty slot at its end, and the table's tail points to it. A miss takes
    two slots, the first waiter and a new reserved slot, one from each SRAM when it can. A merge takes
    one and writes the new waiter, with the pointer to its newly reserved slot, into the old reserved
    slot, so an append is one SRAM write. Each SRAM keeps a bitmap of its free slots and a two-slot
    queue in front of it, refilled with the lowest free slot once a cycle. Writes go through a 4-entry
    buffer that drains into the SRAM that the walk does not read in that cycle, and the walk bypasses
    from it. When the buffer holds three entries, all for one SRAM, the walk skips a cycle, so that
    this SRAM takes a write. Entries for both SRAMs need no skip, because one of them drains beside
    the walk's read. A slot is freed when the walk reads it, and a reserved slot at the unmarked claim
    or at the second step that frees its way.

Waiter slot shortage
    At most 8 x 32 = 256 requests are outstanding, but a marked entry whose head has been served keeps
    its reserved slot and counts the served head until its second step passes L3, while the head's
    port may already have a new request outstanding. Waiters and reserved slots can therefore exceed
    512 by the number of pending second steps. A request that finds too few free slots at L3 (two for
    a miss, one for a merge) is sent back as a retry broadcast, as for a full set. This happens only
    while one SRAM has no free slot.

Fan-out
    The fan-out holds up to two claimed lines in two line registers, with a two-entry queue of walks.
    A walk starts when the previous one has issued its last read. It reads one waiter per cycle, and
    the broadcast register is loaded straight from the waiter SRAM's output and the line register. The
    line moves into the broadcast register with its head waiter and stays there for the rest of its
    walk, so its line register is free from that edge. A waiter whose partition has no egress credit
    waits in a hold register and the walk stops, keeping its order. Retry broadcasts from L3 wait in a
    4-entry queue and take the bus in every cycle without a data broadcast, including every cycle in
    which the walk waits for a credit. The line field keeps the walk's line through a retry and is
    forced to 0 on the bus.

Acknowledge release
    After a probe has passed L3 (``probe_done``), its release waits until every walk claimed up to that
    point has finished, whatever its line, and then until every line then held in any partition's
    egress queue has left, which as many returned egress credits show. Releases are made one at a time
    in probe order. The rule needs only the walks of the probed line that started before the probe,
    so the RTL is conservative. An acknowledge can wait behind unrelated lines, including lines held
    by a partition whose mesh stop withholds response credits.

Returns and invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~

Returns and invalidations keep the link's arrival order across their two crossings. The d2d side
counts invalidations as they arrive, and each return header records that count at its first beat, so
an invalidation accepted in the same ``clk_d2d`` cycle as a first beat, or between the two beats,
counts as later than that return. The header array holds ``{invalidation count (4), error, generation,
state, entry}`` per line and is written from the pins with the first beat. A return's claim waits
until every earlier probe has passed L3. Each invalidation waits until every return that arrived
before it has been claimed or dropped. A probe that hits sets the mark.

``ret_valid`` is registered and rises at the third ``clk_px`` edge after the ``clk_d2d`` edge that
writes the line's second beat. The claim therefore always sees the whole line, and a d2d reset can
never take a claimed line away, because the return buffer's read data hold after the claim's read.
The invalidation's ID stays on the d2d side from its arrival until its acknowledge is sent, so a px
reset cannot lose it.

A return whose generation bit differs from the current one is dropped at the claim point, its buffer
line is freed and its credit returned. The generation is a single bit kept in px. It flips at the
start of every d2d reset as seen in px, also one that comes while px is in reset, and a px reset
alone leaves it unchanged. Power-up, with all three resets asserted together, sets it to 0. One bit
is enough only under the remote-side rule on reads across link resets given in *Merula-RAP
interface*, section Returns and invalidations.

Stall and retry conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~

These are all the conditions under which an operation waits or is sent back.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - condition
     - effect
   * - px reset and table clear
     - L0 takes only the clear, and the partitions are held in reset until ``px_ready``
   * - top ``CONTROL.hold`` is 1
     - L0 admits no port request
   * - ``d2d_hold`` (d2d reset until the sweep ends)
     - L0 admits no port request and no second step
   * - fewer than 8 free places in the px side of the request path (``issue_ready`` 0)
     - L0 admits no port request, second step or sweep step
   * - queued retry broadcasts plus port requests in L0 to L2 reach 4
     - L0 admits no port request
   * - a probe was taken in the previous cycle
     - L0 admits no probe
   * - no free image in its pair for an operation whose set has none
     - the operation stays in L0
   * - the claim of its pair reads the bank that the operation must read, takes the only free
       image, takes a new image of the operation's set, or takes the image of the operation's set
     - the L0 operation of that pair stays in L0 for the cycle
   * - claim: no free image in its pair
     - the claim waits
   * - claim: both line registers full, or unfinished walks and queued second steps reach 4
     - the claim waits
   * - return: second beat not visible, earlier probes not done
     - the return is not presented
   * - miss in a set with four valid ways, or too few free waiter slots at L3
     - retry broadcast, re-presented by the partition after ``CONTROL.retry_delay`` cycles
   * - invalidation: an earlier return not yet claimed or dropped
     - the probe waits
   * - walk: target partition without egress credit
     - the walk waits, the waiter in the hold register
   * - waiter write buffer holds three entries, all for one SRAM
     - the walk skips a cycle
   * - a data broadcast in the cycle
     - the retry broadcast waits in its queue
   * - acknowledge: earlier walks not finished, held egress lines not yet left, or no acknowledge
       credit
     - the acknowledge waits, in order
   * - partition: no arbiter credit, tracker full, fewer than two response credits, egress full
     - the partition holds the request or line, and gives no request or broadcast credit for it

A retried request has no reserved way, so under steady allocation in one set it can be retried many
times. No bound on its wait is given. This is a known weakness, listed in *Merula-RAP design review*.

Rates
~~~~~

At 32 GB/s a line returns every 2 ns, which is every 1.8 ``clk_px`` cycles, and each line needs a
claim and one broadcast per waiter. The fan-out's one waiter per cycle therefore bounds the merge
ratio. At 1.5 waiters per line the walk runs 0.83 broadcasts per cycle. At one request per cycle and
32 GB/s the ratio would be 1.8 waiters per line, which uses the walk and both waiter SRAMs fully,
so any stall would accumulate. The workload therefore runs at most 1.5 waiters per line, and a
separate burst run shows the lookup taking one request per cycle. A claim can be taken in every
cycle, because ``ret_claim`` pulses in the bank-read cycle and the next return is presented in the
following one.

The RTL sets these further limits:

* A one-bank stream over more than four sets falls to 0.760 requests per cycle over eight sets in the
  burst run's order (section Set images and the write-back buffer). The burst run checks one request per
  cycle over four sets of one bank and for one draw of new lines over the four banks, and prints the
  rate over eight sets, which the sign-off goal of 0.99 holds as a listed miss.
* New lines in random banks and sets miss one request per cycle on some draws, where a short run of
  them goes to sets of one bank that already hold a pending line: each reads and then writes its
  bank, and the pair's four set images fill. The burst run's 64 draws miss on 5 at seed 1, the
  slowest at 0.987 (RTL of commit 038ebe3), which a sign-off goal holds as a listed miss.
* L0 takes at most one probe every two cycles.
* The sweep after a d2d reset takes one L0 cycle per entry, so ``d2d_hold`` lasts at least 1,024
  ``clk_px`` cycles after ``sweep_start``.
* While retry broadcasts wait behind a walk, L0 admits at most three port requests in every four
  cycles with one retry queued, one in two with two, one in four with three and none with four.

Latency budgets
---------------

Neither path has a spare stage. A register added to either needs this table changed first.

Port edge to request crossing write, at most 10 cycles, planned 9. Cycle 1 is the edge at which the
partition's input register captures the request.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register
   * - 1
     - partition input register
   * - 2
     - tracker and output register, request queue bypassed when empty
   * - 3
     - arbiter input buffer
   * - 4
     - L0
   * - 5
     - L1
   * - 6
     - L2
   * - 7
     - L3
   * - 8
     - remote request register
   * - 9
     - request crossing write

Return buffer to first beat out, at most 9 cycles, counted in ``clk_px`` from the ``clk_d2d`` edge that
writes the line's second beat to the edge that registers its first beat at the partition's output.
The synchronizer of the crossing counts. The header is written with the first beat, two ``clk_d2d``
cycles ahead of the second beat's write, so the px side has loaded it when the second beat becomes
visible.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycles
     - step
   * - 2 to 3
     - second beat's write pointer through the two synchronizer flops, ``ret_valid`` registered
   * - 3 to 4
     - claim taken (``ret_claim``), its bank and the return buffer read
   * - 4 to 5
     - claim applied beside L2, line registered from the return buffer, walk queued
   * - 5 to 6
     - head waiter read from the waiter SRAM
   * - 6 to 7
     - broadcast register loaded straight from the waiter SRAM's output and the line
   * - 7 to 8
     - partition input register
   * - 8 to 9
     - first beat output register, egress queue bypassed when empty

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 7 13 13 17

   * - use
     - macro
     - count
     - write clock
     - read clock
     - wrapper
   * - pending-line table, one bank each
     - fakeram7_64x256
     - 4
     - ``clk_px``
     - ``clk_px``
     - ``rap_sram_64x256``
   * - waiter lists, 256 slots each
     - fakeram7_256x32
     - 2
     - ``clk_px``
     - ``clk_px``
     - ``rap_sram_256x32``
   * - return buffer, 64 bits of each line each
     - fakeregfile_64x64
     - 8
     - ``clk_d2d``
     - ``clk_px``
     - ``rap_regfile_64x64``
   * - request crossing, 128 bits wide together
     - fakeregfile_64x64
     - 2
     - ``clk_px``
     - ``clk_d2d``
     - ``rap_regfile_64x64``

The table's way layout and the waiter word are given under Lookup pipeline. Return buffer macro ``k``
holds line bits ``64k+63:64k``, so macros 0 to 3 are written by the first beat and 4 to 7 by the
second, and one read gives the whole line. The request crossing uses 51 of its 128 bits, the line
(40 bits) in one macro and ``{generation, entry}`` (11 bits) in the other. The return header (18 bits
with the invalidation count) and the invalidation entries ``{returns accepted (7), line (40)}`` are
kept in flops on the d2d side.

Every macro stands behind its own wrapper, and the project writes the simulation models of all
three in ``rtl/models``, because the kit's models do not match the macros' ports. The macros' Liberty
is a single typical view, so sign-off derates them by 10%, and every figure that rests on it is an
estimate. The 64x256 has 218 ps clock to output at SS.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - clock
     - period
     - source
     - domain
   * - ``clk_px``
     - 1.111 ns
     - chiplet clock generator, south-edge center
     - partitions, arbiter, lookup, waiters, fan-out, read side of returns
   * - ``clk_d2d``
     - 1.000 ns
     - die-to-die adapter, south-edge center
     - remote interface, write side of returns, read side of requests
   * - ``clk_ring``
     - 5.000 ns
     - configuration controller, south-edge center
     - ring nodes in the top and every partition
   * - ``scan_clk``
     - 10.0 ns
     - tester
     - every register in mode ``shift``

The three functional clocks are asynchronous to each other. The modes are ``func`` and ``shift``. Each
root has a clock mux behind ``rap_clock_mux`` that selects ``scan_clk`` when ``scan_mode`` is 1. In the
partition's own constraints, mode ``shift`` creates ``scan_clk`` on both clock pins.

Clock trunk and regional gates
------------------------------

``clk_px`` runs as a planned trunk from the root at the south-edge center to eleven regional gates:
one above each partition's clock pin (``clk_port[7:0]``) and one each for lookup (``clk_lookup``),
fan-out (``clk_fanout``) and remote issue (``clk_issue``). The trunk is a balanced binary tree, so that
every gate sees the root within 250 ps and within 25 ps of the others. The farthest gate, above
partition 0, is about 325 um west and 85 um north of the root, about 410 um of wire. Over that
distance at SS the trunk needs low-Vt ``BUFx12f`` or ``BUFx16f`` stages about every 80 um on M6 and M7
with a double-width rule, and the nearer gates are padded with wire. A trunk-only timing report is
made at the floorplan. Run top-0 measured the far gate at 226 ps and the spread at 11 ps at SS, on a
structural stand-in of the top, and the report must be made again on the synthesized top. The gates
are ICG cells behind ``rap_clock_gate``, with the test enable on ``scan_en``.

The trunk and the ring trunk are routed right after placement, alone, with the 0.16 um rule on M6
and M7, and held from then on, so that the clock trees and every other net route around them. Routed
among the band's other nets they were pushed to M4 and M2, ran up to twice their pins' box, and every
change of the trees or the band left Rect Only markers where the router narrowed them (runs top-33x
to top-37a). Routed first they run within 1.10 of their pins' box. Once routed straight, the center
branch reached the top gates 27.8 ps before the partitions' gates, so the top gates take one more
buffer beside its last one (run top-37).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - gate
     - enable
   * - ``clk_port[i]``
     - OR of the port's wake, request valid and response credit (each sampled from the top pins), the
       partition's busy, the synchronized ``ring_wake`` and the partition reset (``rst_px`` or
       ``px_ready`` 0), held for three cycles after the last of these
   * - ``clk_lookup``
     - ``lookup_active``, ``crossing_pending`` or the registered px reset
   * - ``clk_fanout``
     - ``fanout_active``, ``crossing_pending`` or the registered px reset
   * - ``clk_issue``
     - ``issue_active``, ``lookup_active``, ``fanout_active`` or the registered px reset

The partition enables come from registers on the ungated clock, registered in the cycle before the
gate edge that they open, and placed beside their gate. The registers that sample a top input pin
(the port's wake, request valid and response credit, 24 in all) capture port paths, so they stay on
the ungated tree at the mean leaf latency, and their path to the gate loses the gate-to-leaf latency
(about 210 ps). Clocked at the gate's own pin they came 170 ps before the mean, against 5% of the
period for port registers (run top-36s). The other enable registers take their clock from the
trunk net that clocks the gate, so their path to the gate has the whole cycle. With every enable register on the ungated tree, the enable path lost the
latency behind long logic and missed by up to 146 ps (run top-10). The top's busy register of each partition resets
to 1, so the gate stays open after reset until the initial credits are out. The partition's own busy
is itself a register, so the top sees it two cycles after its cause.

The top enables are the units' ``*_active`` outputs, which are functions of registers and so already
lead the edge they open by one cycle, ORed with ``crossing_pending`` and a register of the px reset
that holds the top gates open while the reset lasts. A unit's ``*_active`` output is 1 in every cycle
in which one of its registers must capture something at the next edge, including a pulse that another
unit sends it (second steps into the arbiter, L3 and the claim into the fan-out and the waiter lists).
These paths are captured at the gate, about 250 ps before the units' registers, so each enable must be
a shallow function of registers. The waiter lists and the fan-out count only their own state. Every
append, supply take, free and retry push that the lookup sends them comes with its L2 or claim stage
valid (``lookup_handoff``), which ``fanout_active`` adds, and a refill of the free-entry supply needs a
supply queue below two entries or a take. Built from the late L2 results and the 256-entry free
search, the fan-out enable missed by 175.6 ps (run top-11).

Below the top gates, on the ungated tap and from the d2d root mux, the clock trees are built of SLVT
buffers with a skew bound of 40 ps. ``clk_ring`` runs as a second trunk beside the px trunk, through
the same stages, with two buffers at each partition's ``clk_ring`` pin in place of the gate. In mode
``shift`` the scan clock reaches both clock pins of each partition through these trunks, and the
partition's ring-to-px paths without a lockup latch (its px reset echo) hold only while the two arrive
together. A tree built from the ring mux spread over 200 ps and failed them by 133 ps in flat timing
(run top-12). The top's own ring registers have a tree of their own.

On the ungated trunk stay only the registers that must see events while a gate is closed: the wake,
busy and enable registers, the egress credit counters and the acknowledge release, the reset
recovery control, the crossing pointer synchronizers and the top registers. The arbiter's input
buffers are behind ``clk_lookup``, whose enable includes every partition's request valid and every
arbiter credit to be sent. Trial synthesis gives 5,682 registers per partition (run port-depth-02,
nearly all on ``clk_px``) and 6,008 in the pipeline alone, at least 51,500 in all. At least 95% must
be behind a gate, which allows about 2,600 ungated flops. We hold the top's ungated flops under about
1,500.

Resets
------

Each domain has an active-low reset pin with asynchronous assertion and synchronous release in
``rap_reset_sync``. All other registers reset synchronously, so that every one can be a scan flop.
The partitions get the synchronized px reset, held also while ``px_ready`` is 0, and the synchronized
ring reset. A partition registers its px reset once at its edge, so its own reset ends one ``clk_px``
cycle after the top's, and uses its ring reset as it comes. Each crossing gets both of its domains'
resets, each synchronized into the other domain. A reset on either side clears both halves' pointers,
credit counters and handshake toggles, discards what the crossing holds, and keeps the crossing idle
until both sides are out of reset. The outcome at the pins of each reset alone is given in
*Merula-RAP interface*, section Resets.

px alone
    Every px register is cleared, and the gates are held open while the reset lasts. The lookup then
    clears the table in 64 L0 cycles, one set a cycle in all four banks (``clear_done``). The
    generation keeps its value. The d2d side keeps its count of lines outstanding on the link: requests
    sent since the last d2d reset, less the first beats returned with the generation of those
    requests, floored at 0. A return of an earlier link generation is not counted. A request already
    read from the crossing when the reset reaches the d2d side still goes out and counts. From the reset, as seen in d2d, until the count reaches zero after it, the d2d side
    drops every return at its first beat and returns a credit for it. It returns a credit for every
    line held in the return buffer at the reset. It releases the acknowledge of every invalidation
    accepted up to the end of the reset as seen in d2d, from the IDs it holds. An invalidation accepted
    after that enters the crossing and is probed once the table is clear, finds nothing, and is
    acknowledged through the normal release. When the count reaches zero the d2d side reports this
    through a synchronizer. ``px_ready`` rises when the table is clear and that report has arrived, and
    only then do the partitions leave reset. Every read made before the reset that the remote side
    may still answer then either has returned or carries the other generation, so a stale return can
    never meet a reused entry, and a return presented before ``px_ready`` is dropped at the claim
    point. A d2d reset during a px reset or its drain clears the count and flips the generation, so
    the reads made before it can no longer match. Reset recovery sits on the
    ungated trunk, so a report that arrives long after the table clear is still seen.

d2d alone
    The link's messages in flight and the return buffer's contents are lost. The px side keeps its
    table. ``d2d_hold`` rises one cycle after the reset is seen in px, and L0 then admits no port
    request and no second step. The generation flips, and the remote unit discards every miss from
    the reset, as seen in px, up to and including the ``sweep_start`` cycle, together with every remote
    request still held on the px side. When the d2d reset is no longer seen in px, the table is clear
    and no earlier sweep is running, it pulses ``sweep_start``. The sweep then steps through all 1,024
    entries, one L0 cycle each and respecting ``issue_ready``, issues every valid entry in state 0,
    and pulses ``sweep_done``, which ends ``d2d_hold``. An entry in state 1 (marked claim taken, second
    step not yet done) is skipped, and its second step, which waits for the end of the hold, issues it.
    A miss made at L3 or by a second step between the start of the reset and ``sweep_start`` is
    discarded, and its entry, already in state 0, is issued by the sweep. No entry has two live
    requests. A sweep cut short by a second d2d reset runs to its end, and the next waits for it.

ring alone
    Only ring transport and the ring side of each handshake are reset. Configuration lives in the px
    domain and keeps its value. The px side applies a write only when the handshake shows a complete
    request with its held data, so a ring reset can never write a partial or zero value.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - from
     - to
     - scheme
   * - remote issue (px)
     - remote interface (d2d)
     - request crossing in two two-clock register files, Gray pointers
   * - remote interface (d2d)
     - fan-out (px)
     - return buffer in eight two-clock register files, header array in flops read once the
       synchronized header pointer shows it written, Gray pointers, credits back to d2d
   * - invalidation in (d2d)
     - sequencer (px)
     - 8-entry FIFO in flops read once the synchronized push pointer shows it written, Gray pointers,
       in one arrival order with the returns
   * - acknowledge release (px)
     - remote interface (d2d)
     - Gray-coded count of released acknowledges, the IDs stay on the d2d side
   * - ring node (ring)
     - configuration registers (px)
     - toggle handshake with held data, one per node. After a px reset the px half stays in reset until
       the ring half has cleared its toggle, so a short px reset never repeats the last access.
   * - outstanding count zero (d2d)
     - px reset recovery
     - ``rap_sync``
   * - ``ring_wake`` (ring)
     - clock control (px)
     - ``rap_sync``
   * - resets
     - each domain and the other side of each crossing, the d2d and ring resets also to the px reset
       recovery (``d2d_hold``, generation, sweep start; the ring reset only for power-up)
     - ``rap_reset_sync``, then ``rap_sync`` of the reset level

Every crossing is on a Gray pointer, a held-data handshake or a single synchronized level, so no
multi-bit value is sampled while it changes.

Floorplan
---------

The die is a wide rectangle of about 5:1 with the partitions in one row along the south edge and the
top's logic and SRAMs behind them. The figures below are the plan's first estimate. The partition has
since been resized from its synthesis to 87.264 x 78.840 um (run port-place-05), and the top's
floorplan derives the placed figures from that abstract.

Partition
    22,000 cells at about 0.15 um2 each (estimate) are about 3,300 um2. At 58% utilization that needs
    5,700 um2, and we take 80 x 72 um (5,760 um2, 266 rows of 0.27 um). The 373 mesh pins on the south
    edge at four M5 tracks (0.192 um) take 71.6 um of the 80 um. The north edge has 588 pins
    (``arb_*`` 47, ``bc_*`` 530, the rest 11), which at two M5 tracks (0.096 um) take 56.4 um. Ring in is
    on the west edge and ring out on the east edge. All eight instances are R0.

Row and die
    Each group of four partitions with 4 um channels is 4 x 80 + 3 x 4 = 332 um. Two groups and a 64 um
    center bay make 728 um, and 6 um at each end for the ring pins and the edge give 740 um. From the
    south the die stacks a 4 um channel for the top's port buffers, the 72 um row, a 12 um band, the
    46.8 um table banks and 13.2 um above them, 148 um in all, 5.0:1. The space above the banks holds
    cell rows (broadcast repeaters and the north pins) and no macro. If the channel check counts it as
    a channel, the die shrinks to 146.8 um.

Center bay
    The bay (64 x 72 um) holds the remote interface and the ten two-clock macros next to the remote
    and clock pins. In two rows of five they take 41.8 um of its width and 56 um of its height, each
    pin edge facing a channel of at least 3 um.

Band
    North of the row, a band of at most 12 um carries the request buses, credits, wake and busy nets,
    the trunk and the regional gates, each gate above its partition's clock pin. The band is a
    channel, so the table SRAMs' south edges stand within 12 um of the row.

Strip
    The arbiter, L0 and L3, the waiter logic and the fan-out sit at the center, with the waiter SRAMs
    beside them, their pin edges facing the logic. The table banks stand in two pairs, west and east of
    the center. The macros have their pins on the west edge in R0. In the west pair the outer bank is
    MY and the inner R0. In the east pair the outer bank is R0 and the inner MY. Both pin edges of a
    pair then face a logic column between them that holds their read registers, way compare, set
    images and the hold buffers of their inputs. Only a request's tag and set and the L2 result cross
    the inner bank. Every other channel of the top is at most 12 um. The strip's size follows from the
    row, not from its cells. The plan gave it 17,000 cells (about 2,600 um2, estimate). The pipeline
    alone synthesizes to about 5,000 um2 of logic (trial synthesis, RTL of commit f9b2036), nearly
    twice that, and the set images, its largest unit, belong in the bank columns. One bank pair's
    logic alone synthesizes to about 1,730 um2 (trial synthesis of ``rap_lookup_pair``, RTL of commit
    97c30ae), three times the 556 um2 of a column 11.88 um wide, so the column must grow or the pair
    must spread beyond it. The rest of the strip carries the broadcast.

Routing
    The broadcast, the request buses and the bank traffic are the widest horizontal routes, and over
    the partitions the top has only M7, which is vertical. The worst cross-section is at the inner bank
    column. It carries the broadcast (528), the request buses of four partitions (4 x 47 = 188), their
    broadcast valids and credits (8), the 168 signals between the center and the bank pair, and the
    trunk, about 890 nets. The horizontal tracks there are M4 and M6 in the band (250 + 187), M6 over
    the bank (731 at 64 nm over 46.8 um) and M4 and M6 north of it (275 + 206), about 1,650 in all,
    so the demand is a little over half. The band alone carries the request buses and gate nets, about 200
    nets against 437 tracks. These are track counts, not a route. The first global route after the
    clock tree counted 4,005 nets across the outer bank of each pair against 3,698 tracks, with the
    buffered broadcast, the hold buffers and the pair traffic, and stopped short (run top-13). The
    space north of the banks therefore became a logic area of 23.49 um, part of each pair's region,
    which makes the die 798.55 x 165.24 um (4.8:1).

Layers and pins
    Partitions route on M1 to M6 and leave M7 to the top. The top routes to M7 and crosses the
    partitions on M7 only. M8 and M9 carry power. South-edge pins are, west to east, ports 0 to 3, the
    remote group with ``clk_px``, ``clk_d2d``, ``scan_clk``, ``clk_ring`` and the resets at the center, then
    ports 4 to 7, each port in the mesh stop's order (*Merula-RAP interface*, section Pin order). Ring in
    is on the west edge and ring out on the east. The ring runs west to east through partitions 0 to 3,
    the top's node in the bay and partitions 4 to 7. Scan data and mode pins are on the north edge.

Power grid
----------

The partition grid has M1 and M2 rails along the rows and M5 and M6 straps, with its supply pins on
M6. The top has the same low grid in its own rows, and macro grids that strap over the SRAMs' M4
supply pins. M7 strap pairs about every 10 um over the whole die (about 74 pairs) join the
partitions' M6 pins and the top's M6 straps to an M8 and M9 mesh. The mesh is fed from the chiplet's
bumps at a 40 um pitch, given to sign-off as power sources on M9, 19 x 4 sites over the die.

M8 and M9 carry nothing else, so each is a mesh of 1.92 um straps in pairs every 6.668 um, a sixth of
the bump pitch, near the layers' 2 um width limit. Each net then covers about 29% of both layers.
With 1.6 um pairs every 20 um the mesh's spreading resistance made most of the drop, 8.1% at the bay
in a probe of the placed top against 3.2% with the new mesh (run top-37). The bay's ten register
files draw about 53 mW in 2,300 um2, a third of the top's own power, so each has a grid of its own
from its M4 pins to M8, with M5 every 1.08 um, M6 every 1.35 um and M7 every 2.56 um. The probe read
2.33% with it. The grid over the register files leaves fewer vertical tracks for the bay's traffic
(design review row 39).

The static IR-drop budget of 3% per rail is shared out because the drops of the two levels add. The
partition gets 0.5% (3.15 mV at 0.63 V), since it measures about 0.25%, and the top 2.5% (15.75 mV).
The drop is analysed at SS. Every SRAM is analysed at no less than the power the customer's
requirements give for it. Sign-off takes each macro's power from its Liberty view at the workload's
activity and adds the limits' ``macro_mw`` to it. The views' clock-pin energy alone gives about
2.5 mW per SRAM and 5.3 mW per register file, so only the 64x256 needs an addition (0.6 mW), and
the other two stand above their figures:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18

   * - macro
     - count
     - specified power each
     - analysed power each (about)
   * - fakeram7_64x256
     - 4
     - 3 mW
     - 3.1 mW (2.5 mW view, 0.6 mW added)
   * - fakeram7_256x32
     - 2
     - 2 mW
     - 2.5 mW (view)
   * - fakeregfile_64x64
     - 10
     - 1.5 mW
     - 5.3 mW (view)

The logic's power comes from the workload run's activity. The IR figures are in the runs.

Timing targets
--------------

All at SS, 0.63 V, 100 C with 5% OCV. Hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - limit
   * - setup uncertainty
     - 35 ps on ``clk_px``, ``clk_ring`` and ``scan_clk``, 30 ps on ``clk_d2d``
   * - hold uncertainty
     - 8 ps on every clock
   * - input and output delay, mesh-stop ports
     - 445 ps
   * - input and output delay, remote ports
     - 500 ps
   * - input and output delay, ring
     - 2.5 ns
   * - trunk, root to each regional gate
     - at most 250 ps, spread at most 25 ps
   * - ``clk_px`` insertion, root to every register in every partition
     - at most 600 ps, skew at most 100 ps
   * - ``clk_d2d`` insertion and skew
     - at most 350 ps and 80 ps
   * - ``clk_px`` flops behind a regional gate
     - at least 95%
   * - SLVT share of cells (the trunk's low-Vt buffers count)
     - at most 25%
   * - partition utilization
     - 58%
   * - top channels
     - at most 12 um
   * - static IR drop
     - at most 3% per rail (0.5% partition, 2.5% top)
   * - port edge to request crossing write
     - at most 10 cycles
   * - return buffer to first beat out
     - at most 9 cycles

Top inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF, in both modes. Minimum delays are
0 ns, and the top's budgets count from the mean clock arrival at the top's own registers, the
partitions' registers left out, as the top's sign-off counts them. The flat run across the hierarchy
counts them from the same arrival.

The partition's own budgets follow from these and from the floorplan. Every partition port is
registered on its own side, so the partition needs only a flop and a pin buffer on each path, and
the top's wires take the rest. The ring input is the exception: a ring node's one register is at its
output, so ``ring_in_*`` pass the hop decrement and the response mux first, within the ring's 2.5 ns.
``rst_px_n`` is registered like any input, and ``rst_ring_n`` is used as it comes, since it has a whole
ring period.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - partition ports
     - input delay
     - output delay
   * - ``mesh_*``
     - 480 ps (445 ps outside, 35 ps through the south channel, estimate)
     - 480 ps
   * - ``arb_*``, ``bc_*``, ``busy``
     - 700 ps (top wire across the row)
     - 700 ps
   * - ``ring_*``, ``ring_wake``
     - 2.5 ns
     - 2.5 ns

The partition's clock tree from its clock pin gets at most 330 ps of insertion (600 ps less the trunk
and the gate) and at most 60 ps of skew, so that the 100 ps across all partitions holds with the
trunk's 25 ps spread. These are derived budgets and will be checked against the first placed top.

Sizing
------

``REQ_QUEUE_DEPTH`` is 16 as planned. Any value from 8 to 24 is allowed after trial synthesis, and the
partition's ID register reports the value built. A change of depth changes only the partition's queue
and its initial request credits. Trial synthesis at depths 14 to 18 (run port-depth-02) found 16
nearest to the plan's 22,000 cells, at 21,865, so 16 stands.

Die outline
-----------

The floorplan and the partition's utilization give these outlines for the frozen RTL. The limits
hold them as goals on the die area, at most 6,900 um2 for the partition and 132,000 um2 for the top.
The top's outline follows from the row of partitions and the bank columns.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - width (um)
     - height (um)
     - area (um2)
   * - ``rap_port``
     - 87.264
     - 78.840
     - 6,879.9 (59.2% of its core filled, run port-final-06s)
   * - ``rap_top``
     - 798.552
     - 165.240
     - 131,953 (runs top-14 to top-21)

RTL freeze
----------

The RTL is frozen at commit 7a1535f. From then on an RTL change needs a reason from a report, a
review or a failing test. The last two changes came from the runs of the first full pass, and neither
changes the function:

- In each bank pair, ``l0_move`` is chosen last by the set-filled flag of L0's set. Both outcomes are
  kept as wires, so that the flag's 128-way read runs beside the rest of the decision. In run top-16
  the read was the first stage of the top's worst path, from pair 1's ``l0_bank`` to the arbiter's
  credit state and pair 0's L0, which missed setup by 56.4 ps at SS. A register stage there would have
  cost a cycle of the lookup.
- In the reset synchronizer, the scan-mode bypass and the synchronized reset are kept as two terms.
  Synthesis had merged them into one gate with a redundant path from the reset pin, which the
  crossing search of the functional mode followed into about 3,500 registers.

Verification plan
-----------------

This specification, the interface document and a reference model in SystemVerilog come before the
RTL. One self-checking top-level testbench, written from these documents apart from the RTL, serves
both levels. Its partition configuration points it at ``dut.u_port0``. The testbench models the mesh
stops, the remote side and the configuration controller, checks every response against the
reference model, and asserts every credit and ordering rule of the interface document. Runs are
selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - run
     - stimulus
     - checks
   * - workload
     - eight ports, sustained reads with at most 1.5 waiters per line, remote side with full credits
     - every response, ``FIGURE remote_gbps`` over at least 16,384 ``clk_d2d`` cycles after warm-up,
       activity for power
   * - burst
     - eight ports on one line, a one-bank stream over four sets, 256 new lines over the four banks,
       then a one-bank stream over eight and 64 sets, and 64 draws of 256 new lines, each in a bank
       and a set drawn at random with at most four lines in a set
     - one request admitted per cycle for at least 256 cycles on one line, over four sets and over
       the four banks (``FIGURE burst_four_banks_rate``), bubbles only for a condition of the stall
       table, nothing lost in any phase. The rate over eight sets (``FIGURE burst_eight_sets_rate``)
       and the rate of each draw are measured but do not fail the run. Each draw is compared with 255
       cycles on its own and a draw over it is noted, and the run prints the slowest (``FIGURE
       burst_random_banks_rate``) and the number over 255 cycles (``FIGURE
       burst_random_banks_missed``). Sign-off goals judge the eight-set rate and that number.
   * - merge_claim
     - same-line requests in every cycle from four before to four after a return's claim, unmarked and
       marked
     - each waiter served once, one remote request per pending period, a new request after the claim
   * - inv_order
     - invalidation of a line in the cycle before its return, with its first beat, between the beats
       and after, with 20 waiters and withheld response credits
     - mark outcome, acknowledge only after the earlier return's beats have left, acknowledge order
   * - reissue
     - invalidation, return and new requests of the same line and set, invalidation during the
       re-issue and between a marked claim and its second step
     - oldest waiter only, one merged re-issue in arrival order, one live request per entry
   * - full_set_retry
     - four pending lines fill a set, their returns held and then released together, a fifth line in
       that set, ``retry_delay`` 0, 1, 16 and 255, and all 32 tracker slots of each port in turn
       filled with lines of the full set under 255, then 16; retried slots due together behind
       withheld arbiter credits, groups of three and eight slots kept retrying, and at every port a
       retry captured under ``retry_delay`` 2 with nothing due, timed to hold the pick register while
       two slots become due
     - the fifth line is retried and then allocated with nothing else pending, at every port
       exactly 32 retries counted before any slot can come back, so every slot was retried once
       before the set is freed, and all 32 lines on the remote link after it is freed (seen to fail
       when one slot of one port never becomes due, and when one slot is retried twice), retry
       counters, each retry presented after exactly its delay, the round-robin order of due retries
       (16, 24, 8 and, across the wrap, 31, 2, 30 at the block's pins), each retried slot's line on
       the remote link within its delay and 120 cycles of its set being freed, a retry 55 cycles
       later under ``retry_delay`` 255 than under 200, the retry period one cycle longer for each
       step of ``retry_delay`` from 1 to 3, and no retried slot passed over twice (with the probes
       bound); the due slot taken after that retry follows the last slot taken from the due retries
       (the order of two remote requests); the longest retry wait as ``FIGURE retry_wait_cycles``
       (with the probes bound, in every run, and here over the five lines of one set only)
   * - credits_zero
     - each credit held at zero in turn for a long time, at both levels
     - nothing lost or reordered, ``issue_ready`` backpressure, walk and acknowledge stalls, every
       acknowledge held while a partition holds egress lines without response credits
   * - idle_wake
     - wakes low through reset, single requests with idle gaps, response credits withheld 50 cycles
       after a single read, an invalidation into an idle block, 13 initial response credits from
       every mesh stop but port 5's, and at each partition in turn a lone wake pulse followed by one
       response credit against the wake rule; then a px reset, all 15 initial response credits
       from every mesh stop, and at each partition eight reads with the beats' credits withheld
     - no lost transfer, all eleven gates closed in idle (checked at the gate cells, also in the
       sign-off's mutant and coverage runs through a second bench), egress credits counted with the
       fan-out gate closed, a response credit sent to an idle partition against the wake rule lost at
       its closed gate, at every partition the credit sent five cycles after a lone wake pulse lost
       and the one sent four cycles after taken at the last held edge (seen to fail when one
       partition's gate hold ends a cycle early or late), and at every partition exactly seven lines
       on the 15 credits and the eighth after one more
   * - reset_px
     - px reset in mid-traffic with lines outstanding, invalidations in the crossing and sequencer,
       lines in the return buffer, a drain longer than the table clear; then the four stale-return
       cases below, each from a power-up of its own, which also run alone by their names
     - every invalidation acknowledged, those accepted after the reset through a probe, all 64
       return credits back, no stale return at a port, request in the cycle after the first credit
   * - reset_d2d
     - d2d reset in mid-traffic, just after a claim, between the beats of a return, with a miss in
       the remote request register, between a marked claim and its second step, with ports loaded
       during the sweep, and while px only waits for returns
     - every pending entry requested once with the new generation, no lost waiter, old generation
       dropped, first return after the first credit
   * - reset_stale_a
     - eight reads of new lines in eight sets with generation 0 (one more d2d reset when power-up
       leaves 1), held by the remote side through a d2d reset whose sweep is answered, then a px
       reset, new lines of the same sets, and the held reads answered last
     - every response carries the data, state and error flag of a return of its own line, each new
       read is served, no request repeats the tag of a read that the remote side may still answer,
       the ports get request credits only after the table clear, STATUS reads ``px_ready`` 0 while
       they wait, every return credit is back (64 held with 64 reads waiting), and DROPS read after
       the px reset equals the reads made before a link reset that were answered after ``px_ready``
   * - reset_stale_b
     - as reset_stale_a with generation 1, and a d2d reset 100 cycles after the px reset, during its
       drain, in place of the first
     - as reset_stale_a
   * - reset_stale_c
     - reads with generation 1 held through a d2d reset, the sweep's requests held and only the
       old reads answered, then a px reset, new lines of the same sets, and the sweep's reads
       answered last
     - as reset_stale_a, DROPS grows by 8 before the px reset and reads 0 after it, and no request
       credit while the sweep's reads are out
   * - reset_stale_d
     - as reset_stale_a with the d2d reset inside the px reset, from 6 cycles after it falls to 40
       cycles before it rises
     - as reset_stale_a
   * - reset_ring
     - ring reset in mid-traffic and during a write to ``CONTROL``
     - configuration keeps its value or takes the written one, packet at the third edge answered
   * - ring_access
     - every register of every node, unmapped addresses, hops above 8, an access during a px reset,
       an access while the partition's gate is closed, a read of each partition held through a px
       reset of its own; in the partition's run (``+request_carry``) then 65,536 requests at port 0,
       the last two one at a time with the port idle around each
     - register values and counters against the reference model, responses on time, each held
       read answered at the eighth ``clk_ring`` edge after the partition's reset ends (counted from
       the mesh stop's first request credit), port 0's ``REQUESTS`` at 0xFFFE, 0xFFFF and 0x10000
       across the carry into its upper half

Each reset is tested alone, in mid-traffic, with an access in the first cycle after it ends.
The project's own scripts measure latency (both paths against the budget tables), trunk delay and
spread per regional gate, the gated share of ``clk_px`` flops, skew and insertion, SLVT share,
utilization and channel widths. The runs recorded so far are the trial syntheses named above, the
partition's placement (run port-place-05, 57.5% utilization) and the trunk report on a structural
stand-in of the top (run top-0). No testbench run is recorded as a run yet. The lookup rates cited
come from the burst run on the RTL of commit 97c30ae, and no figure in this document is a sign-off
measurement.

Protocol models
---------------

The merge, claim, invalidation and re-issue rules are model-checked in Murphi. The models are in
``model/`` and run with ``make model``, outside CI. The pipeline model follows the lookup as the frozen
RTL builds it, with two bank pairs and the claim ahead of L0 in its pair. Their findings, what they
leave out and what their writer had to decide are in *Merula-RAP protocol models*. The findings
that changed this document are the L0 rule for images, the reserved slot freed at the unmarked
claim, the retry on a waiter slot shortage, and the sweep's skip of entries waiting for their second
step together with the discard of misses made during the hold. Two findings are rules for the remote
side, given in *Merula-RAP interface*, section Returns and invalidations.
