Merula-RAP interface
====================

Merula-RAP collects the reads that eight mesh stops send to remote memory. Reads of the same 64 B line
merge into one remote request, and the returned line and its coherence state go back to every waiter.
The block has two levels. ``rap_top`` holds the arbiter, the lookup, the waiter lists, the fan-out, the
remote interface and all SRAMs. ``rap_port`` is one port partition, hardened once and placed eight times
as ``u_port0`` to ``u_port7``. This document gives everything that can be seen at the pins of both
levels and in their registers. A testbench written from it needs nothing else.

Every request is a read of one line. A request is taken from the mesh stop, given a tracker slot in
its partition, looked up, and either merged into the waiter list of a pending line or sent to the
remote side as a new miss. The returned line is broadcast once per waiter and leaves the partition as
two 256-bit beats.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - period
     - use
   * - ``clk_px``
     - 1.111 ns
     - mesh-stop ports, partitions, arbiter, lookup, fan-out, px half of the crossings
   * - ``clk_d2d``
     - 1.000 ns
     - remote link, d2d half of the crossings
   * - ``clk_ring``
     - 5.000 ns
     - register ring in the top and every partition
   * - ``scan_clk``
     - 10.0 ns
     - every register while ``scan_mode`` is 1

The three functional clocks are asynchronous to each other. Each clock runs while its reset is
asserted, because every register except the reset synchronizers resets synchronously.

Each domain has its own active-low reset pin (``rst_px_n``, ``rst_d2d_n``, ``rst_ring_n``). Assertion
is asynchronous and release is synchronized in two flops of the domain's clock. A reset must be held
for at least 4 cycles of its own clock. The other domains see it through reset synchronizers that
assert asynchronously, so no minimum in their clocks applies. At power-up all three are asserted
together and may be released in any order. A reset of one domain alone is described under `Resets`_.
Power-up sets the generation bit to 0. The block takes every reset of all three domains together for
a power-up.

Top ports
---------

Port ``<i>`` stands for each of the mesh-stop ports 0 to 7. Inputs and outputs are sampled and
launched on the rising edge of the clock given.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_px``
     - in
     - 1
     - 
     - main clock, 900 MHz
   * - ``clk_d2d``
     - in
     - 1
     - 
     - die-to-die link clock, 1.0 GHz
   * - ``clk_ring``
     - in
     - 1
     - 
     - register ring clock, 200 MHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz, selected at each root when ``scan_mode`` is 1
   * - ``rst_px_n``
     - in
     - 1
     - async
     - px domain reset, active low
   * - ``rst_d2d_n``
     - in
     - 1
     - async
     - d2d domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at the three clock roots and drives the resets from their pins
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[15:0]``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs
   * - ``port<i>_wake``
     - in
     - 1
     - ``clk_px``
     - the mesh stop is about to send, see `Wake`_
   * - ``port<i>_req_valid``
     - in
     - 1
     - ``clk_px``
     - one request in this cycle
   * - ``port<i>_req_data[95:0]``
     - in
     - 96
     - ``clk_px``
     - mesh request, see `Message formats`_
   * - ``port<i>_req_credit``
     - out
     - 1
     - ``clk_px``
     - one request queue entry freed
   * - ``port<i>_rsp_valid``
     - out
     - 1
     - ``clk_px``
     - one response beat in this cycle
   * - ``port<i>_rsp_data[271:0]``
     - out
     - 272
     - ``clk_px``
     - response beat
   * - ``port<i>_rsp_credit``
     - in
     - 1
     - ``clk_px``
     - one response beat credit
   * - ``rmt_req_valid``
     - out
     - 1
     - ``clk_d2d``
     - one remote request in this cycle
   * - ``rmt_req_data[95:0]``
     - out
     - 96
     - ``clk_d2d``
     - remote request
   * - ``rmt_req_credit``
     - in
     - 1
     - ``clk_d2d``
     - one remote request credit
   * - ``rmt_rsp_valid``
     - in
     - 1
     - ``clk_d2d``
     - one return beat in this cycle
   * - ``rmt_rsp_data[271:0]``
     - in
     - 272
     - ``clk_d2d``
     - return beat
   * - ``rmt_rsp_credit``
     - out
     - 1
     - ``clk_d2d``
     - one line of return buffer space
   * - ``rmt_inv_valid``
     - in
     - 1
     - ``clk_d2d``
     - one invalidation in this cycle
   * - ``rmt_inv_data[63:0]``
     - in
     - 64
     - ``clk_d2d``
     - invalidation
   * - ``rmt_inv_credit``
     - out
     - 1
     - ``clk_d2d``
     - one invalidation credit
   * - ``rmt_ack_valid``
     - out
     - 1
     - ``clk_d2d``
     - one acknowledge in this cycle
   * - ``rmt_ack_data[15:0]``
     - out
     - 16
     - ``clk_d2d``
     - invalidation ID being acknowledged
   * - ``rmt_ack_credit``
     - in
     - 1
     - ``clk_d2d``
     - one acknowledge credit
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the configuration controller
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - byte valid
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - first byte of a packet
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``clk_ring``
     - ring byte back to the controller
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - byte valid
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - first byte of a packet

Every top input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. Input and output
delays are 445 ps on the mesh-stop ports, 500 ps on the remote ports and 2.5 ns on the ring, counted
from the mean clock arrival at the port registers. Every port except the clocks, resets and scan
pins is registered inside the block.

Partition ports
---------------

``rap_port`` has one parameter, ``REQ_QUEUE_DEPTH`` (16). Every port is registered on the
partition's own side. An input is captured in a flop first, and an output comes from a flop, with
these exceptions:

* ``ring_in_*`` pass the hop decrement and the response mux into the ring node's one register, which
  drives ``ring_out_*``.
* ``rst_ring_n`` is used as it comes.
* ``rst_px_n`` is registered once, so the partition's px reset ends one ``clk_px`` cycle after
  ``rst_px_n`` rises.
* The arbiter credit's input register has no reset, so a credit in the last cycle of the registered
  reset is kept.

Both resets are active low and synchronous to their clocks, because the top drives them from its reset
synchronizers. ``rst_px_n`` is low while the top's px reset is asserted and also while the top is not
ready after it (``px_ready`` 0, see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_px``
     - in
     - 1
     - 
     - gated copy of ``clk_px`` from the partition's regional gate
   * - ``clk_ring``
     - in
     - 1
     - 
     - ``clk_ring`` from its root
   * - ``rst_px_n``
     - in
     - 1
     - ``clk_px``
     - px reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - ``clk_ring``
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - 2
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - 2
     - ``scan_clk``
     - scan chain outputs, tied low until the chains are stitched
   * - ``mesh_req_valid``
     - in
     - 1
     - ``clk_px``
     - ``port<i>_req_valid``
   * - ``mesh_req_data[95:0]``
     - in
     - 96
     - ``clk_px``
     - ``port<i>_req_data``
   * - ``mesh_req_credit``
     - out
     - 1
     - ``clk_px``
     - ``port<i>_req_credit``
   * - ``mesh_rsp_valid``
     - out
     - 1
     - ``clk_px``
     - ``port<i>_rsp_valid``
   * - ``mesh_rsp_data[271:0]``
     - out
     - 272
     - ``clk_px``
     - ``port<i>_rsp_data``
   * - ``mesh_rsp_credit``
     - in
     - 1
     - ``clk_px``
     - ``port<i>_rsp_credit``
   * - ``arb_req_valid``
     - out
     - 1
     - ``clk_px``
     - one request to the arbiter in this cycle
   * - ``arb_req_data[44:0]``
     - out
     - 45
     - ``clk_px``
     - arbiter request
   * - ``arb_req_credit``
     - in
     - 1
     - ``clk_px``
     - one arbiter input buffer entry freed
   * - ``bc_valid``
     - in
     - 1
     - ``clk_px``
     - the broadcast in this cycle is for this partition
   * - ``bc_data[527:0]``
     - in
     - 528
     - ``clk_px``
     - broadcast, shared by all partitions
   * - ``bc_credit``
     - out
     - 1
     - ``clk_px``
     - one egress line freed
   * - ``busy``
     - out
     - 1
     - ``clk_px``
     - the partition still owes or holds something, keeps its gate open
   * - ``ring_wake``
     - out
     - 1
     - ``clk_ring``
     - the ring node waits for a px-side register access, opens the gate
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - byte valid
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - first byte of a packet
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``clk_ring``
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - byte valid
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - first byte of a packet

``busy`` is a register. It is 1 in the cycle after the partition had any of these:

* a request, response credit, arbiter credit or broadcast in its input registers,
* request credits not yet given to the mesh stop, or a queued request,
* a tracker slot in use, a retry delay running or a retried slot waiting to be presented,
* an arbiter credit not yet returned (the partition's count of arbiter credits below 2),
* an egress line held, egress credits not yet given, or an output valid,
* response credits outstanding, that is beats sent less response credits returned, floored at 0.

It resets to 1.

In the top, ``u_port<k>`` takes ``scan_in[2k+1:2k]`` and drives ``scan_out[2k+1:2k]``, and its ring input
is the previous node's output in the ring order given under `Register ring`_.

Message formats
---------------

Bit positions are those of ``rap_pkg``. Reserved input bits are ignored. Reserved output bits are 0.
A line address is bits 45:6 of the physical address. Within a line, byte ``k`` is at bits
``8k+7:8k`` of the 512-bit line, so bytes 0 to 31 are line bits 255:0.

Mesh request (``port<i>_req_data``, ``mesh_req_data``), 96 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 95:58
     - reserved
     - ignored
   * - 57:46
     - txn_id
     - mesh transaction ID, returned unchanged in both response beats
   * - 45:0
     - address
     - physical address, bits 5:0 ignored

Mesh response beat (``port<i>_rsp_data``, ``mesh_rsp_data``), 272 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 271
     - beat
     - 0 on the first beat, 1 on the second
   * - 270
     - error
     - error flag of the remote return, passed through
   * - 269:268
     - state
     - coherence state of the remote return, passed through
   * - 267:256
     - txn_id
     - the request's transaction ID
   * - 255:0
     - data
     - line bits 255:0 (bytes 0 to 31) on beat 0, line bits 511:256 on beat 1

Arbiter request (``arb_req_data``), 45 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 44:40
     - slot
     - tracker slot of the request
   * - 39:0
     - line
     - line address

Broadcast (``bc_data``), 528 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 527:521
     - reserved
     - 0
   * - 520
     - retry
     - 1 for a set-full retry, which carries no data
   * - 519
     - error
     - error flag of the return, 0 in a retry
   * - 518:517
     - state
     - coherence state of the return, 0 in a retry
   * - 516:512
     - slot
     - tracker slot of the waiter
   * - 511:0
     - line
     - line data, 0 in a retry

Remote request (``rmt_req_data``), 96 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 95:51
     - reserved
     - 0
   * - 50
     - generation
     - generation of the request, to be returned unchanged
   * - 49:40
     - entry
     - table entry {bank, set, way}, to be returned unchanged
   * - 39:0
     - line
     - line address

Remote return beat (``rmt_rsp_data``), 272 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 271
     - reserved
     - ignored
   * - 270
     - beat
     - 0 on the first beat, 1 on the second
   * - 269
     - error
     - error flag, passed to every waiter
   * - 268
     - generation
     - generation of the request being answered
   * - 267:266
     - state
     - coherence state, passed to every waiter
   * - 265:256
     - entry
     - entry of the request being answered
   * - 255:0
     - data
     - line bits 255:0 on beat 0, line bits 511:256 on beat 1

The remote side repeats the header (error, generation, state, entry) in both beats of a line. The
block takes the header from the first beat, which crosses ahead of the second.

Invalidation (``rmt_inv_data``), 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - meaning
   * - 63:56
     - reserved
     - ignored
   * - 55:40
     - inv_id
     - invalidation ID, returned in the acknowledge
   * - 39:0
     - line
     - line address to invalidate

The acknowledge (``rmt_ack_data``, 16 bits) carries the ``inv_id`` of the invalidation being acknowledged.

The block does not interpret the state or error fields, and it does not need transaction IDs to be
unique. The testbench keeps its IDs unique so that it can match responses to requests.

Transfers and credits
---------------------

Every interface except the ring is credit-based. A transfer is one cycle with valid at 1. A credit is
a one-cycle pulse that stands for one unit of space. A sender may make a transfer in a cycle only
while its credit count is above zero, and each transfer takes one credit. A credit pulse seen at
an edge can be spent on a transfer in the next cycle. A receiver never gives more credits than its
maximum, and a sender never sends without a credit. The testbench asserts both on every interface, on
the block's side and on its own.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 44

   * - interface
     - credit unit
     - counter reset
     - maximum
     - initial credits
   * - mesh request
     - one request
     - 0 in the mesh stop
     - ``REQ_QUEUE_DEPTH``
     - the partition sends ``REQ_QUEUE_DEPTH`` pulses after its reset ends
   * - mesh response
     - one beat
     - 0 in the partition
     - 15
     - the mesh stop sends up to 15 pulses, after it has seen its first request credit
   * - arbiter
     - one request
     - 0 in the partition
     - 2
     - the arbiter sends 2 pulses once it has seen the partition's first broadcast credit
   * - broadcast
     - one line
     - 0 in the fan-out
     - 3
     - the partition sends 3 pulses after its reset ends
   * - remote request
     - one request
     - 0 in the block
     - 63
     - the remote side sends up to 63 pulses after the d2d reset
   * - remote return
     - one line (two beats)
     - 0 in the remote side
     - 64
     - the block sends 64 pulses after the d2d reset ends and the crossing is ready
   * - invalidation
     - one invalidation
     - 0 in the remote side
     - 8
     - the block sends 8 pulses after the d2d reset ends and the crossing is ready
   * - acknowledge
     - one acknowledge
     - 0 in the block
     - 15
     - the remote side sends up to 15 pulses after the d2d reset

A credit goes back when its unit of space is freed:

* ``port<i>_req_credit``: when a request leaves the partition's request queue (or passes it when the
  queue is bypassed).
* ``port<i>_rsp_credit``: when the mesh stop has taken a beat.
* ``arb_req_credit``: when L0 takes the request out of the arbiter's input buffer.
* ``bc_credit``: when an egress line has left the partition, both beats sent.
* ``rmt_req_credit``: when the remote side has taken a request.
* ``rmt_rsp_credit``: when the fan-out has claimed a line and read it from the return buffer, or when
  a return is dropped (stale generation, presented before ``px_ready``, or dropped at its first beat
  during a px reset's drain), and for every line held in the return buffer at a px reset.
* ``rmt_inv_credit``: when the invalidation's acknowledge has been sent on ``rmt_ack``. The d2d side
  keeps every accepted invalidation's ID until then, so at most 8 invalidations are unacknowledged.
* ``rmt_ack_credit``: when the remote side has taken an acknowledge.

A data broadcast (retry 0) takes one of the partition's egress credits. A retry broadcast (retry 1)
takes none, and the partition accepts it in every cycle.

Two-beat order
~~~~~~~~~~~~~~

A line crosses the mesh-stop response port and the remote return port as two beats in consecutive
valid cycles, beat 0 first. Beats of two lines never interleave. A partition starts a line only while
it holds at least two response credits, so the second beat always follows in the next cycle. The
remote side sends a line only while it holds a return credit, and must send its second beat in the
cycle after the first.

Wake
~~~~

A partition's clock stops while its gate is closed, and a transfer that arrives then is lost. The gate
opens one cycle after the top samples ``port<i>_wake``, ``port<i>_req_valid`` or ``port<i>_rsp_credit``
at 1, and it stays open while the partition is busy and for three cycles after the last of these. The
mesh stop therefore drives ``port<i>_wake`` to 1 in each of the two cycles before any cycle in which it
drives ``port<i>_req_valid`` or ``port<i>_rsp_credit`` to 1, unless one of those two cycles already
had wake, request valid or response credit at 1. Keeping wake at 1 through a burst meets the rule.
Outputs need no wake, because the partition is busy while it has anything to send.

The top's own gates lose no event either. The broadcast credit counters, the reset recovery control,
the crossing pointer synchronizers and the ring access requests sit on the ungated trunk or open the
gates. So a mesh stop may withhold response credits for any time, a d2d reset may come while px only
waits for returns, and a px reset's recovery may outlast the table clear, and each finishes without
any other traffic.

Request, response and retry
---------------------------

Each request accepted from a mesh stop gets exactly one response of two beats, with its transaction
ID, carrying the data, state and error flag of one remote return of its line. Responses to different
requests may leave in any order. Requests of one port to one line are answered in the order in which
they entered the lookup, which is the port's order unless one of them was retried.

The partition gives each request a tracker slot (32 per partition) and sends ``{slot, line}`` to the
arbiter. The arbiter serves the eight partitions round-robin, and the lookup takes one request per
``clk_px`` cycle. A hit appends the request to the line's waiter list. A miss allocates an entry and
its first waiter and sends one remote request. The request is returned to its partition as a retry
broadcast with its slot when L2 finds four valid ways in the set and no match, or when too few waiter
slots are free at L3 (two for a miss, one for a merge). The second case needs more than 512 waiters
and reserved slots, which only pending second steps of marked claims can add to the 256 requests.

The partition keeps the slot of a retried request and presents the same ``{slot, line}`` to the arbiter
again ``CONTROL.retry_delay`` cycles after it captured the retry (a value of 0 acts as 1). The delay is
the value in force when the retry is captured, and a later write does not change the wait of a retry
already captured. The partition waits for no other event, so a retried request reaches the lookup again
even when nothing else is pending. After the delay it needs an arbiter credit like any request. When a
retried request and a new request are both ready in the same cycle, the partition alternates between
them.

A retried request whose delay has ended joins the partition's due retries, which are taken round-robin
by slot: the next is the lowest due slot above the last slot taken from the due retries, wrapping round
to slot 0, and after a px reset the lowest due slot. Under a ``retry_delay`` of 0, 1 or 2, a retry
captured while no other retried request of the partition is due or waiting to be presented goes straight
to presentation without joining the due retries, and the round-robin position stays where it was
(*Merula-RAP design review*, row 37). Retries taken from the due retries are presented at most every
other cycle, so one whose delay ends in the cycle after another's presentation comes one cycle later.
Under a ``retry_delay`` of 0 or 1, a retry that goes straight to presentation can follow another in the
next cycle. A request can be retried again when the set is still full, so no bound is given on the
number of retries or on a retried request's wait.

Outcomes where requests meet
----------------------------

The lookup pipeline has four stages. L0 registers the arbiter's winner, L1 reads the bank, L2
compares the ways with bypass from L3 and the write-back buffer and decides hit, allocate or retry,
and L3 updates the entry, appends the waiter and issues the miss. L0 takes, in this priority, the
table clear after a px reset, the second step of a marked claim, an invalidation probe, a sweep step
after a d2d reset and a port request, with the conditions given in *Merula-RAP specification*, section
Lookup pipeline. A return is taken (``ret_claim``) in the cycle in which its bank is read and applied
beside L2 in the next cycle. In the table below the claim means that application. It is ordered after
the operation in L3 and before the operation in L2 of the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - requests of several ports in the same cycle
     - L0 serves them in round-robin order. Which one enters first is free.
   * - same-line requests back to back (one per cycle, from one or several ports)
     - The first allocates and issues one remote request. Each later one sees the entry through the
       bypass and appends. One remote request serves all of them, and the walk serves the waiters in
       the order in which they entered L0. The lookup admits one per cycle without a bubble.
   * - same-line request in L3 when the return is claimed
     - It has appended before the claim and gets this return's data.
   * - same-line request in L2 or earlier when the return is claimed (unmarked)
     - The claim clears the way first, so the request misses, allocates a new entry and issues a new
       remote request. It never receives the claimed line. From the ports, which of the two
       returns serves a request admitted near the claim is free, but exactly one does.
   * - same-line request in L2 or earlier when a marked return is claimed
     - The way stays valid. The request appends behind the remaining waiters and is served by the
       re-issued request's return.
   * - stream on one line, or one-bank stream over at most four sets
     - One request per cycle. L2 takes a set held in L3 or in a set image without a bank read.
   * - new lines spread over the four banks, each a miss
     - One request per cycle, except where several lines in a short run go to sets of one bank that
       already hold a pending line. Each such line reads and then writes its bank, the pair's set
       images fill with lines waiting to be written, and L0 waits a cycle. The rate is given under
       `Latency and throughput`_.
   * - one-bank stream over more than four sets
     - A bank pair holds four set images, so the bank is read and written for most requests and L0
       waits while the pair has no free image. The rate falls below one request per cycle, as
       given under `Latency and throughput`_.
   * - miss in a set with four valid ways
     - Retry broadcast to the request's partition, re-presented after ``CONTROL.retry_delay`` cycles.
       A hit in a full set merges normally.
   * - retried request whose line was allocated in the meantime
     - It merges when re-presented.
   * - probe, second step and port request ready for L0 in the same cycle
     - The second step enters first, then the probe, then the port request. A probe of a line with no
       entry finds an entry that a port request admitted before it allocates, and marks it. At the
       pins the order in which a probe and a request of the same line reach L0 is free.

Every waiter that enters the table is served exactly once. No entry has more than one remote request
of the current generation outstanding. After a request with entry E is sent, the block sends no other
request with entry E and the same generation while the remote side may still answer it. After a d2d
reset, E can be requested with the new generation (by the sweep, or for a new line after a px reset)
while the read made before the d2d reset is still unanswered.

Returns and invalidations
-------------------------

The block keeps the link's arrival order across the return and invalidation crossings. A return's
place in that order is the ``clk_d2d`` cycle of its first beat. An invalidation accepted in the same
cycle as a first beat counts as later than that return. An invalidation accepted between the two
beats of a return also counts as later.

* A return is claimed only after every invalidation that arrived before it has been probed. Its
  claim waits until its second beat is visible on the px side.
* An invalidation is probed only after every return that arrived before it has been claimed or
  dropped.
* A probe that finds the line pending sets the entry's mark. A probe that finds no entry changes
  nothing.
* An invalidation is acknowledged after its probe has passed L3, after every walk claimed before that
  point has finished (whatever its line), and after every line then held in any partition's egress
  queue has left it (both beats sent). That covers every walk of the probed line that started before
  the probe, and it can also hold an acknowledge behind unrelated lines. Acknowledges leave in
  invalidation arrival order, one per invalidation.
* An unmarked claim serves every waiter in the list with the returned line and frees the entry.
* A marked claim serves the oldest waiter only. The other waiters stay in the entry and, in arrival
  order, become one merged request. The entry is issued again (same entry, current generation), and
  its next return serves them. Requests that arrive meanwhile append behind them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case (line X pending with a request outstanding)
     - outcome
   * - invalidation of X just before X's return
     - The probe marks X. The oldest waiter gets the return's data, the others re-issue as one
       request. The acknowledge can leave before the oldest waiter's response.
   * - invalidation of X during X's return (between its two beats) or in the cycle of its first beat
     - Counts as after the return. Every waiter gets the data, and the acknowledge waits until the
       walk has finished and its lines have left the partitions.
   * - invalidation of X just after X's return
     - As during the return. If a new request of X has allocated a new entry by the time of the probe,
       that entry is marked.
   * - invalidation of X while the re-issued request of a marked X is outstanding
     - The probe marks X again. Its return again serves only the oldest remaining waiter and re-issues
       the rest.
   * - invalidation of X after a marked claim and before its second step
     - The mark is already set. The second step clears it and issues the line again, after the
       probe, so that request's return is unmarked and serves every remaining waiter. The acknowledge
       waits for the oldest waiter's response line to leave its partition.
   * - invalidation of a line that is not pending, block idle
     - The probe finds nothing and the acknowledge is sent. The crossing's non-empty flag wakes the
       lookup, so no other traffic is needed.

The testbench can check these rules at the pins. For an invalidation I of line X, every response
beat that carries data of a return of X that arrived on the link before I has left its port before
the acknowledge of I is sent on ``rmt_ack``.

The block relies on three rules for the remote side, which the testbench's remote model must keep.
The block does not check them.

* After sending an invalidation of a line, the remote side never sends data of that line older than
  the write behind the invalidation. The oldest waiter of a marked claim receives the returned data
  with the returned state, and the acknowledge can leave before that response.
* A read received before a link reset may be answered after it only until the next link reset. The
  generation is a single bit, so a return of a read made two link resets earlier would match again.
  For the same reason no read received before a power-up (all three resets asserted together) is
  answered after it.
* Acknowledges not yet sent at a link reset are lost. The remote side sends such an invalidation
  again after the reset, or no longer waits for it.

Stalls and credits at zero
--------------------------

Nothing is lost and nothing is reordered when any credit count stays at zero. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - credits at zero
     - outcome
   * - mesh request (mesh stop)
     - The mesh stop waits. Each freed queue entry gives one credit back.
   * - mesh response (partition)
     - The partition holds its lines. With three egress lines held it returns no broadcast credit,
       and the walk stops at the next waiter of that partition. Later waiters and later returns wait
       in order. Returns collect in the return buffer and, once 64 lines are held, ``rmt_rsp_credit``
       stops. Every acknowledge whose probe passed L3 meanwhile waits until those lines have left.
   * - arbiter (partition)
     - The partition holds its request. Its queue fills and request credits stop.
   * - broadcast (fan-out)
     - As for mesh response. A retry broadcast takes the bus in a cycle that no data broadcast uses,
       including every cycle in which the walk waits for a credit. While retry broadcasts wait, L0
       admits fewer port requests (*Merula-RAP specification*, section Rates).
   * - remote request (block)
     - Requests collect in the request crossing. With fewer than 8 free places there, L0 admits no
       port request, second step or sweep step. Claims go on while unfinished walks and queued second
       steps are fewer than 4, and probes go on while no earlier return waits for its claim.
   * - remote return (remote side)
     - The remote side waits. Claims give credits back.
   * - invalidation (remote side)
     - The remote side waits. Acknowledges give credits back.
   * - acknowledge (block)
     - Acknowledges wait on the d2d side in order, and invalidation credits are not returned. Probes
       of invalidations already accepted go on.

Resets
------

No port accepts a transfer while the logic behind it is in reset, and no port gives a credit then. A
reset of either domain of a crossing clears both halves of it (pointers, credit counters and toggles)
and keeps it idle until both sides are out of reset. Edges are counted from the rising edge of the
reset pin. The reset synchronizer releases its domain after the second rising edge of the domain's
clock, so the domain's registers take their first input at the third edge.

The mesh stops belong to the px domain and are reset by ``rst_px_n`` with the block. The remote side
of the link belongs to the d2d domain and is reset by ``rst_d2d_n``. The configuration controller
belongs to the ring domain.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - effect
   * - px
     - Lost: every request accepted from the mesh stops and not yet answered, every half-sent line,
       the table and waiter lists with their marks, every request in the request crossing that the
       d2d side has not yet read, and every partition and top counter. A request that the d2d side
       read in the last cycles before it saw the reset is still sent on ``rmt_req``. Kept: the d2d
       side's count of lines outstanding on the link, its return and invalidation credits, and the
       ring side of each node. During the reset every gate is held open. After it, the lookup clears
       the table (64 cycles). The d2d side drops every line held in the return buffer at the reset
       and every return that arrives before all requests sent since the last d2d reset have returned,
       and returns a credit for each. These drops are not counted in DROPS. A return of a read made
       before the last d2d reset that arrives after ``px_ready`` rises is dropped at the claim point,
       its credit is returned and DROPS counts it. The d2d side acknowledges, in arrival order, every
       invalidation accepted up to the end of the reset as it sees it. An invalidation accepted after
       that is probed once the table is clear, finds no line, and is acknowledged then, also in order,
       and INVALIDATIONS counts it. Configuration in px registers returns to its reset value. The
       generation bit keeps its value. ``px_ready`` rises when the table is clear and no request sent
       since the last d2d reset waits for its return. The partitions stay in reset until then (top
       ``STATUS.px_ready``).
   * - d2d
     - Lost: the link's messages in flight both ways, the return buffer's contents, the remote
       requests still held on the px side or in the request crossing, the invalidations in the
       crossing and the acknowledges not yet sent. These invalidations are not acknowledged, because
       the remote side resets with the link. Kept: the table, its marks and waiters, the lines already
       claimed and their walks. ``STATUS.d2d_hold`` is 1 from one cycle after the reset is seen in px
       until the sweep ends, and L0 admits no port request meanwhile. Ports keep taking requests into
       their queues. The generation bit flips. When both halves of the crossings are out of reset, the
       block sends 64 return credits and 8 invalidation credits. Every pending entry is requested
       again exactly once with the new generation. The sweep steps through all 1,024 entries, one per
       ``clk_px`` cycle at best, and then ``d2d_hold`` falls. An entry whose marked claim had been
       taken and whose second step had not yet passed is requested by that second step after
       ``d2d_hold`` falls. A line whose claim happened before the reset is never lost. A return of the
       old generation is dropped, its credit is returned and DROPS counts it.
   * - ring
     - Lost: ring bytes in flight and any packet in a node. Kept: all configuration and status in px.
       A write that a node had accepted before the reset either takes effect with its own data or not
       at all. No other value is ever written.

The generation bit flips at every d2d reset, also one during a px reset, and at nothing else but
power-up. A d2d reset inside a px reset that ends at least two ``clk_px`` cycles before ``rst_px_n`` rises
raises no ``d2d_hold`` and starts no sweep. One that ends later is still seen in px after the px
reset, and ``d2d_hold`` and a sweep of the cleared table follow. Either way its generation flip
stands, so the reads made before it are dropped if answered later, and ``px_ready`` waits for no
request made before it.

First access after each reset:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - first access
   * - px
     - The partition's reset ends one ``clk_px`` cycle after ``px_ready`` rises. It then sends its
       ``REQ_QUEUE_DEPTH`` request credits and its 3 broadcast credits, and the arbiter sends its 2
       credits once it has seen the first broadcast credit. A request sent in the cycle after the
       first request credit is accepted and answered. The mesh stop sends its response credits only
       after it has seen its first request credit, because the partition ignores them in reset.
   * - d2d
     - The block counts ``rmt_req_credit`` and ``rmt_ack_credit`` pulses from the third ``clk_d2d``
       edge after ``rst_d2d_n`` rises. A return or invalidation sent in the cycle after the first
       credit of its kind is accepted.
   * - ring
     - A packet whose first byte is sampled at the third ``clk_ring`` edge after ``rst_ring_n`` rises
       is taken and answered.

A register access that reaches a partition while its px side is in reset (including the wait for
``px_ready``) waits and is made after the reset ends. The node's output register loads the first byte
of its response at the eighth ``clk_ring`` edge after the edge that ends the partition's reset: the px
reset reaches the ring half through two synchronizer flops and a hold register, the access is
launched at the next edge, and its acknowledge returns through two flops. The top node waits only
for the top's px reset, so its STATUS can be read while ``px_ready`` is 0. An access in progress when
a px reset starts is made again after it ends. A read then returns the value after reset, and a
write takes effect.

Register ring
-------------

The ring is a chain of nodes on ``clk_ring`` with one register per node on the forward path:

``ring_in`` pins, ``u_port0``, ``u_port1``, ``u_port2``, ``u_port3``, the top node, ``u_port4``,
``u_port5``, ``u_port6``, ``u_port7``, ``ring_out`` pins.

A byte that a node forwards leaves it one ``clk_ring`` cycle after it entered, so a forwarded byte
takes 9 cycles from ``ring_in`` to ``ring_out``.

A packet is 6 bytes in consecutive cycles with valid at 1 and frame at 1 on byte 0 only.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - contents
   * - 0
     - ``{hops[3:0], reserved[1:0], command[1:0]}``. Command 0 read, 1 write, 2 read response, 3 write
       response. Reserved bits are 0.
   * - 1
     - register byte address, bits 1:0 zero, echoed in the response
   * - 2 to 5
     - data, least significant byte first. Zero in a read request and in a write response.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - node
     - hops
   * - ``u_port0`` to ``u_port3``
     - 0 to 3
   * - top node
     - 4
   * - ``u_port4`` to ``u_port7``
     - 5 to 8

A request (command 0 or 1) with hops above 0 is forwarded with hops reduced by one. A request with
hops 0 is taken by that node, which forwards nothing of it, makes the access on the px side through a
toggle handshake with held data, and then sends the response packet (command 2 or 3, hops 0) on its
output. Responses are forwarded unchanged. A request with hops above 8 passes every node and leaves at
``ring_out`` with hops reduced by 9, and no register is accessed. The controller keeps at most one
request on the ring, so a node never has to merge its response with forwarded bytes. A node drops what
breaks that rule: a request for it that arrives while it still holds or answers another, and any
byte that arrives while it sends its response. While a node waits for its px-side access,
``ring_wake`` is 1 and holds the partition's gate open. The response time depends on the px side, and
a testbench waits for it without a fixed bound.

Unmapped addresses read 0 and ignore writes. Writes to read-only registers are ignored.

Partition registers
~~~~~~~~~~~~~~~~~~~

Counters are 32 bits, wrap, and reset with the partition's px reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5250_01\ *nn*
     - ``{16'h5250, 8'h01, REQ_QUEUE_DEPTH[7:0]}`` (0x5250_0110 at depth 16)
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0010
     - [7:0] retry_delay in ``clk_px`` cycles, 0 acts as 1. Other bits read 0.
   * - 0x08
     - REQUESTS
     - RO
     - 0
     - requests accepted from the mesh stop
   * - 0x0C
     - LINES
     - RO
     - 0
     - lines sent to the mesh stop (counted when the second beat is sent)
   * - 0x10
     - RETRIES
     - RO
     - 0
     - retry broadcasts received
   * - 0x14
     - STATUS
     - RO
     - 0
     - [4:0] request queue entries used, [13:8] tracker slots used, [17:16] egress lines held. Other
       bits read 0.

Top registers
~~~~~~~~~~~~~

The top's counters are 32 bits, wrap and reset with the px reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5250_0200
     - ``{16'h5250, 8'h02, 8'h00}``
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] hold, L0 admits no port request while it is 1. Other bits read 0.
   * - 0x08
     - REQUESTS
     - RO
     - 0
     - requests admitted at L0, retried ones each time
   * - 0x0C
     - MERGES
     - RO
     - 0
     - requests appended to a pending line's list
   * - 0x10
     - MISSES
     - RO
     - 0
     - entries allocated
   * - 0x14
     - RETRIES
     - RO
     - 0
     - retries made for a full set
   * - 0x18
     - RETURNS
     - RO
     - 0
     - returns claimed
   * - 0x1C
     - INVALIDATIONS
     - RO
     - 0
     - invalidations probed
   * - 0x20
     - DROPS
     - RO
     - 0
     - stale returns dropped
   * - 0x24
     - STATUS
     - RO
     - 0
     - [0] px_ready, [1] d2d_hold. Other bits read 0.

Between two reads taken while the block is idle, REQUESTS grows by exactly the growth of MERGES,
MISSES and RETRIES together.

Latency and throughput
----------------------

Both figures hold without contention: empty queues on the way, no other request at the arbiter, an
open gate (wake as required), ``issue_ready`` at 1, a free egress line and at least two response
credits in the target partition, and no earlier invalidation waiting.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - path
     - start
     - end
     - planned
     - limit
   * - request
     - the ``clk_px`` edge at which ``port<i>_req_valid`` of a miss is sampled 1 (cycle 1)
     - the ``clk_px`` edge that writes the request into the request crossing (write port of its
       two-clock register files)
     - cycle 9
     - cycle 10
   * - return
     - the ``clk_d2d`` edge that writes the line's second beat into the return buffer
     - the ``clk_px`` edge that registers the first beat at the partition's output, after which
       ``port<i>_rsp_valid`` is 1
     - 8 to 9 periods
     - 9 periods

The request limit means the write comes at most 9 ``clk_px`` periods after the sampling edge. The
return limit means the end edge comes at most 9 ``clk_px`` periods (10.0 ns) after the start edge. The
return buffer is written one ``clk_d2d`` cycle after the second beat is sampled at the pins, so at the
pins the return path is at most 11.0 ns from the edge that samples the second beat on ``rmt_rsp``.

Throughput targets:

* The lookup accepts one request per ``clk_px`` cycle. The burst run loads 32 requests into each of
  the eight ports behind the top's hold bit and releases them, first to one line, then as a
  one-bank stream over four sets, and then as 256 new lines, each in a bank drawn at random, so that
  every request misses as in common traffic. It checks that the 256 requests are admitted in 255
  ``clk_px`` cycles, measured at the pins from the first to the last remote request that they cause
  with one ``clk_d2d`` period of slack at each end, and that REQUESTS read over the ring before and
  after the burst agrees with the requests sent. It then repeats the random-bank stream in 64 draws
  of banks and sets, at most four lines in a set, and prints the slowest rate and the number of
  draws over 255 cycles (``FIGURE burst_random_banks_rate`` and ``burst_random_banks_missed``). The RTL
  misses the goal on some draws: 5 of 64 at seed 1, the slowest at 0.987 requests per cycle (RTL of
  commit 038ebe3). The miss is listed as an open item of the sign-off.
* A one-bank stream over eight sets has the goal of one request per cycle, which the run prints as
  ``FIGURE burst_eight_sets_rate`` and does not check. The stream is sets 8 to 15 of bank 0 in set
  order, three times over, with a new line in each set each time. Port ``p`` sends line ``3p`` of it
  (counting from 0) twice, the 29 lines after it in order, wrapping round, and last a line of its own in
  set ``8 + p``. L0 serves the ports in turn, so up to the ports' own lines each round of eight requests
  takes the sets in steps of three (8, 11, 14, 9, 12, 15, 10, 13 in the first round). The RTL misses the
  goal at 0.760 requests per cycle in this order (burst run, seeds 1 to 4, RTL of commit 7a1535f),
  because a bank pair holds only four set images (*Merula-RAP specification*, section Set images and the
  write-back buffer). The miss is listed as an open item of the sign-off.
* ``remote_gbps`` is at least 32 with at most 1.5 waiters per line. It is the number of data bytes
  accepted on ``rmt_rsp_data`` per ns over a window of at least 16,384 ``clk_d2d`` cycles after warm-up,
  and the workload run prints it as ``FIGURE remote_gbps``. A beat carries 32 bytes and ``clk_d2d`` runs
  at 1.0 GHz, so 32 GB/s is a beat in every cycle of the window. The remote side must keep enough
  requests outstanding, and the block must never hold back a return credit.

The lookup falls below one request per cycle only under the conditions of the stall table in
*Merula-RAP specification*, section Stall and retry conditions. Its section Rates gives the rates
that follow (a long one-bank stream, probes, the sweep, queued retries). None of them is a target.

Pin order
---------

All mesh-stop and remote pins are on the south edge. West to east they are ports 0 to 3, then the
remote pins, ``clk_px``, ``clk_d2d``, ``scan_clk``, ``clk_ring`` and the three reset pins at the center,
then ports 4 to 7. Within each port the pins follow the mesh stop's order, west to east:

#. ``port<i>_wake``
#. ``port<i>_req_valid``
#. ``port<i>_req_data[0]`` to ``port<i>_req_data[95]``
#. ``port<i>_req_credit``
#. ``port<i>_rsp_credit``
#. ``port<i>_rsp_valid``
#. ``port<i>_rsp_data[0]`` to ``port<i>_rsp_data[271]``

That is 373 pins per port. The remote group is ordered ``rmt_req_*``, ``rmt_rsp_*``, ``rmt_inv_*``,
``rmt_ack_*``, each as valid, data bits from 0 up, credit (456 pins).

``ring_in_*`` are on the west edge and ``ring_out_*`` on the east edge. ``scan_in``, ``scan_out``,
``scan_mode`` and ``scan_en`` are on the north edge.

A partition has its ``mesh_*`` pins on its south edge in the same order as its top port, ``arb_*``,
``bc_*``, ``busy``, ``ring_wake``, ``clk_px``, ``clk_ring``, the resets and ``scan_*`` on its north edge,
``ring_in_*`` on its west edge and ``ring_out_*`` on its east edge.
