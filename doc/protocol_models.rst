Merula-RAP protocol models
==========================

Two Murphi models check the merge, claim, invalidation and re-issue rules of the lookup before and
beside its RTL. The pipeline model follows the lookup cycle by cycle with its tables. The message
model follows requests, returns, invalidations and acknowledges between the ports, the block and the
remote home, including a d2d reset. Both are at the smallest size at which requests collide. They
are in ``model/`` and ``make model`` runs them with Rumur, outside CI.

Each model holds a ``FAULT`` constant. At 0 it is the design as specified, and every other value
seeds one fault that ``make model`` expects a check to catch, so that each check is seen to fail at
least once.

Pipeline model
--------------

The model (``model/pipeline.m``) follows the lookup pipeline of *Merula-RAP specification* as the
frozen RTL builds it. It holds the L0 register, which keeps its operation until the operation moves,
then L1 with the bank read, L2 with the compare and L3's update. Each bank pair has its own banks,
set images, set-filled bits and claim. The claim decides first, in its bank-read cycle, from
registers and the return alone, and is applied beside L2 a cycle later. L0 waits a cycle when the claim of its pair reads the bank that L0 must read,
takes the only free image, takes a new image of L0's set, or takes the image of L0's set. ``l0_move``
is formed for an empty and a filled set and then chosen by the set-filled flag, as in the RTL. A new
image of an empty set starts from zeros without a bank read. Images stay as clean copies after they
drain, L3 and claim writes go through to a bank that is not read, and the set-filled bit follows a
bank write one cycle later. The model also holds the waiter slots with reserved tails, a free list
that hands out two spare slots, the walk with its skip for the waiter write buffer, the reserved slot
freed at the unmarked claim, and the second step as an L0 operation. One rule is one ``clk_px``
cycle. Ports, returns and invalidations are free inputs between cycles, so every timing of them is
explored.

We scaled the pair down to two images for three sets, so that the claim and L0 run short of images
and meet on one bank at a size that the checker can finish. The default size has two requests. They
still collide, since a marked entry keeps its served head until the second step, so its port can
fill set 0 or use up the waiter slots with a new request. The run ``pipeline_two_pairs`` keeps the
earlier three requests and six slots, with two lines in set 0 in pair 0 and one line in set 1 in
pair 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - requests
     - 2, symmetric, each presented again any time after it is served or retried
   * - table
     - pair 0 only, with sets 0 and 1 in its bank 0 and set 2 in its bank 1, 2 ways a set, 3 lines
       in set 0 (so a set fills and a third line retries) and 1 line in each other set
   * - set images
     - 2 in the pair, so three sets compete for them
   * - waiter slots
     - 4, symmetric
   * - waiter write buffer
     - 2 entries, and the walk reads as if all slots were in one SRAM
   * - fan-out
     - one claimed line, one pending second step
   * - invalidations
     - a probe of any line at any time, ordered with returns by the crossing rule

The checks are:

* every reader's view of a set (its image once written, else the bank) equals a reference table to
  which each operation applies its own way at its ordered point, and a clean image equals its bank
  set,
* no set holds a line twice,
* every operation and claim in flight holds an image of its own set, and no set has two images,
* the set-filled bit of every set without an image agrees with the bank,
* no image is read by the compare or the claim between its take and its first write,
* every waiting request sits in exactly one waiter slot, and no reserved slot is orphaned,
* each valid entry's count equals its list length, and its tail is a reserved slot,
* an entry with a return in flight is valid and holds that line, and no entry has two live remote
  requests,
* every data response goes to a waiting request of that line, and waiters of one line are served in
  the order in which they entered the lookup,
* the waiter write buffer never fills,
* from every reachable state every request can still be served (progress proof, at the smaller
  sizes below).

The model leaves out the ports, tracker and egress queues with their credits (a broadcast is taken in
its cycle), the arbiter's input buffers, priority and round-robin (the model's arbiter picks any
candidate, which covers every order but proves progress only as possible, not as guaranteed under
round-robin), the request path, every reset, the table clear and the sweep. It may hold a second
step back for any number of cycles, which is what ``issue_ready`` can do. A return is consumed when
its claim is taken, so the next return or an invalidation may follow while the claim is beside L2.
It holds one walk and one pending second step, where the RTL holds two lines and a queue of four.
The four images of an RTL pair are two here, and the four banks are three sets in two banks at the
default size. The waiter write buffer is two entries deep instead of four, and the slots are not
split over two SRAMs, so the walk's rule reduces to a skip whenever the buffer holds an entry, and
the case in which entries for both SRAMs let the walk read is not reached.

Message model
-------------

The model (``model/messages.m``) holds the ports, the lookup as one step from L0 to L3 with the window
between them kept open, the pending-line entry and its waiter list, the request path and link, a
remote home, one ordered link carrying returns and invalidations, the return and invalidation
crossings in arrival order, the fan-out with its marked claims and second steps, the egress queues,
the acknowledge path, and a d2d reset with its hold, generation bit and sweep.

The remote home keeps a version per line and the proxy as a sharer. A write by another agent sends an
invalidation when the proxy may share the line and completes on the acknowledge. The home answers no
read of a line while its invalidation is unacknowledged, except a read that it had ordered before the
write, which it may answer with the old data after sending the invalidation. It keeps the reads it has
received across a link reset and answers them later, and it sends every unacknowledged invalidation
again after a link reset. A message that a state does not expect is an error: an acknowledge that the
home does not wait for, a return of the current generation for an entry that is not pending, and a
second step on an entry that is not marked.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - ports
     - 2, symmetric, one request each
   * - lines and table
     - 2 lines, 1 entry, so the second line retries
   * - link, crossings, home queue
     - 3 places each
   * - writes by another agent
     - 2 per line
   * - d2d resets
     - 1

The checks are:

* a copy that leaves an egress queue as shared is the home's current version, so nothing that the
  home believes invalidated is handed out after its acknowledge,
* every copy is at least as new as the home's version when its request entered the lookup,
* no entry has more than one live request of the current generation, and a pending entry always has
  its request or a marked claim in progress,
* from every reachable state every request can still be served and every invalidation acknowledged.

The model leaves out the px reset and the ring reset, every credit counter (the queues are bounded
instead), the two beats of a return (the claim takes the whole line, as the specification requires),
more than one entry, the retry delay, the order of several requests of one port, the waiter list as
slots (it is a list of ports here) and all cycle timing. With 3 ports the run went past five minutes.

Runs
----

The figures below are from this run, the ``model`` target (``make -f model/model.mk model``, which
``make model`` includes) on the models of commit 6f1eb82 with the run settings of commit b814c12, on
2026-12-21. It used Rumur 2025.02.02, verifiers compiled with ``cc -O2 -mcx16`` and 4 threads. The
time is the verifier's own report and leaves out generation and compilation.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 14 12

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``pipeline``
     - as above, without the progress proof
     - 4,804,703
     - 15,374,629
     - 245 s
   * - ``pipeline_two_pairs``
     - 3 requests, 6 slots, set 0 in pair 0 with 2 lines, set 1 in pair 1, without the progress
       proof
     - 2,834,726
     - 8,601,844
     - 145 s
   * - ``pipeline_one_set``
     - 1 set with 3 lines, with the progress proof
     - 68,938
     - 191,331
     - 8 s
   * - ``pipeline_two_lines``
     - 2 sets with 1 line each, one in each pair, with the progress proof
     - 39,567
     - 97,053
     - 4 s
   * - ``messages``
     - as above
     - 1,207,183
     - 4,319,959
     - 26 s
   * - ``messages_blocking_home``
     - home answers no read during an invalidation, marked head gets a shared copy
     - 683,787
     - 2,370,262
     - 14 s

Every run ends with no error and every cover of the full size is hit. Each seeded fault below is
caught. The pipeline model found no violation of its checks in the RTL's rules. The target took 14
minutes, and the two changed runs below 8 minutes more with their compilation, besides 6.5 minutes
to compile the other verifiers.

Two attempts in this run did not decide, and their sizes were changed:

* ``pipeline_two_pairs`` with 3 lines in set 0 ran out of its 300 s after 4,890,000 states, with
  states still queued. It is now run with 2 lines in set 0, so no set fills at three requests.
* Pipeline fault 10 at the default size explored all 4,862,572 states in 226 s without a check
  failing. With two requests no two appends meet a walk's read, so the buffer cannot fill even
  without the skip. The fault is now seeded at the size of ``pipeline_two_pairs``.

The pipeline's progress proof is made at the two smallest sizes only, since the safety run at the
default size already takes most of the 300 s. Progress with three sets competing for the images, or
with three requests, is therefore not proved. The full size at three requests over three sets, the
earlier model's request count, ran past 300 s in trial runs of drafts of this model and is not made.

Findings and decisions
----------------------

The models were first written from the specification as it then stood. These are the cases in
which it failed, and the rule that the specification and the models now use.

.. list-table::
   :header-rows: 1
   :widths: 5 43 32 20

   * - 
     - counterexample
     - rule now
     - testbench case
   * - P1
     - A request to set 0 was admitted with the buffer empty, and a probe to set 1 in the next cycle.
       The request took the only image at L3, and the probe found none one cycle later. A bubble only
       when no image is free over-commits the buffer.
     - Every set in flight owns an image from L0 on. An operation or claim that cannot have one
       waits.
     - PM-1
   * - P2
     - An operation in L1 skipped its bank read because L3 held its set, and the image was drained in
       that cycle because the bank was idle. L2 then had neither image nor read data.
     - An image is never drained or reused while an operation or claim in flight holds its set.
     - PM-2
   * - P3
     - The walk never reads the reserved empty slot at the end of a list, so it was never freed, and
       the slots ran out after a few returns.
     - The reserved slot is freed at the unmarked claim, or by the second step that frees the way.
     - PM-3
   * - P4
     - A merge appended to a marked line between its claim and its second step. A second step that
       used the count seen by the claim freed the way with a waiter left in it.
     - The second step reads the count in its own L2, through the bypass.
     - PM-4
   * - P5
     - A marked entry keeps its reserved slot and still counts its served head until the second step,
       while the head's port already has a new request outstanding. Waiters and reserved slots then
       exceed the slot count by the pending second steps.
     - An operation that finds too few free waiter slots is retried, as for a full set. A count can
       reach the outstanding requests plus one.
     - PM-7
   * - M1
     - An acknowledge sent as soon as the probe passed L3 let a shared copy of the old line leave a
       port after the home had completed the write.
     - The acknowledge waits for every walk of the line that started before the probe and for its
       lines to leave the ports.
     - MM-1
   * - M2
     - The home ordered a read before a write, sent the invalidation and then the read's old data.
       The probe marked the line, the acknowledge left, and the marked claim gave the old line to the
       head waiter as a shared copy after the write had completed.
     - *Merula-RAP interface* requires the remote side never to send data of a line older than an
       invalidation it has already sent, and the head gets the returned state (run
       ``messages_blocking_home``). A block that gave the head a copy for one use would also pass
       (run ``messages``). The block does not check the remote side's rule.
     - MM-2
   * - M3
     - Letting returns and invalidations pass each other in px (both directions) broke no check once
       M1 and M2 hold.
     - The arrival-order rule stays, because it gives each case a defined outcome, but ownership rests
       on M1 and M2.
     - MM-7
   * - M4
     - A request admitted just before a d2d reset allocated after it and issued, and the sweep issued
       the same entry again. A marked claim taken before the reset made its second step after the
       sweep had issued the entry.
     - Misses are discarded from the reset through ``sweep_start``. Second steps wait for the end of
       the hold, and the sweep skips an entry that waits for one.
     - MM-3, MM-4
   * - M5
     - With a one-bit generation, a read received before one link reset and answered after a second
       carries the current generation again, and its entry has two live requests.
     - The interface requires the remote side to answer a read received before a link reset only
       until the next one. The model has one reset.
     - MM-5
   * - M6
     - An acknowledge held in px across a d2d reset was sent after the home had sent the invalidation
       again, so the home received two acknowledges for one invalidation.
     - Acknowledges not yet sent at a d2d reset are lost, and the remote side sends such an
       invalidation again (the model's choice) or no longer waits for it.
     - MM-6

The writer of the models also had to decide points that the specification left open. Those of the
pipeline model now follow the RTL. The claim reads its bank only when it takes a new image, and the
bank goes to the claim first, then to L0, then to a write. New waiter slots are known at L3, where
the append is made. Every operation that reaches L3 writes its set image, including a probe miss and
a retry. Walks run in claim order, which keeps the waiters of one line in arrival order across an old
walk and a new entry. The sweep starts after every operation admitted before the hold has passed L3,
which holds because a d2d reset lasts longer than the pipeline.

Seeded faults
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - fault
     - change
     - check that catches it
   * - pipeline 1
     - the compare ignores L3's update of its image
     - read of an image between its take and its first write
   * - pipeline 2
     - claim ordered after the compare
     - append into a slot that is not the reserved tail
   * - pipeline 3
     - an image held by L1 is taken for another set
     - each set in flight holds its own image
   * - pipeline 4
     - second step uses the claim's count
     - entry count against its list
   * - pipeline 5
     - L0 takes the only free image beside the claim
     - each set in flight holds its own image
   * - pipeline 6
     - the unmarked claim keeps its reserved slot
     - no waiter slot leaks
   * - pipeline 7
     - L0 reads its bank beside the claim's read of another set of that bank
     - second step on an entry that is not marked (L0 got the claim's set)
   * - pipeline 8
     - L0 keeps its set's image when the claim takes it
     - each set in flight holds its own image
   * - pipeline 9
     - set-filled bit written two cycles after its bank write
     - set-filled bit agrees with the bank
   * - pipeline 10
     - the walk reads while the waiter write buffer holds an entry
     - waiter write buffer full (at three requests, see below)
   * - messages 1
     - acknowledge right after the probe
     - shared copy of an invalidated line
   * - messages 3
     - misses from L3 kept during the hold
     - one live request per entry
   * - messages 4
     - a second d2d reset
     - one live request per entry
   * - messages 5
     - sweep issues an entry waiting for its second step
     - one live request per entry
   * - messages 6
     - head of a marked claim gets a shared copy
     - shared copy of an invalidated line
   * - messages 7
     - acknowledge held in px survives a d2d reset
     - acknowledge that the home did not expect

Pipeline faults 1 to 9 are seeded at the default size and fault 10 at the size of
``pipeline_two_pairs``. Messages fault 2 (returns and invalidations out of arrival order) is not
caught, which is finding M3, so ``make model`` does not run it.

Testbench cases
---------------

Each counterexample above, and those of pipeline faults 1 and 2, is a directed case for the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - case
     - stimulus
     - expected
   * - PM-1
     - 12 or more requests to distinct sets of one bank, one admitted per cycle, with no return, and
       again with a probe of another line of that bank inside the stream
     - one remote request per line, later one response per request, no buffer overflow (assertion)
   * - PM-2
     - two to eight requests of one line in consecutive cycles, and with gaps of 1 and 2 cycles, with
       nothing else in flight
     - one remote request, every port served once
   * - PM-3
     - 1,200 reads of distinct lines, a few outstanding at a time, with one and with two waiters per
       line
     - every read completes, and the free waiter count is 512 when idle
   * - PM-4
     - line X with waiters on ports 0 and 1, invalidated before its return, and a request of port 2
       while the head is read
     - port 0 served once, one re-issue of X, then ports 1 and 2 in that order
   * - PM-5
     - requests of line X at L0 in every cycle from three before to three after the claim of X's
       return (pipeline fault 2)
     - those in L3 at the claim get this return, later ones a new remote request, each served once
   * - PM-6
     - line X, then a second line of the same set within 1 to 4 cycles, then X again, while another
       stream keeps the buffer from draining (pipeline fault 1)
     - X merges, the second line takes its own way, one remote request each
   * - PM-7
     - 256 requests outstanding on distinct lines, plus a marked line whose served head's port has
       already sent a new request before the second step
     - no request lost, a slot shortage ends in a retry
   * - MM-1
     - line X with 20 waiters, response credit of one port withheld, invalidation right after the
       return
     - the acknowledge follows the last beat of that return at every port
   * - MM-2
     - remote side tries to send an invalidation and then older data of the same line
     - the testbench's remote side must not do this (M2), an assertion in its model
   * - MM-3
     - request to a new line admitted in each of the 4 cycles around the start of a short d2d reset
     - exactly one remote request for the entry after the reset, with the new generation
   * - MM-4
     - marked line whose head port withholds credit across a d2d reset until after the sweep
     - exactly one remote request for the entry after the reset, the acknowledge sent once
   * - MM-5
     - a read held by the remote side across two d2d resets
     - the testbench's remote side must never do this (assertion in its model of the remote side)
   * - MM-6
     - an acknowledge held in px by a walk when a d2d reset starts, invalidation sent again after it
     - one acknowledge per invalidation received after the reset
   * - MM-7
     - invalidation one cycle before, with, between the beats of and after a return with 20 waiters
     - the mark outcome given in *Merula-RAP interface*, section Returns and invalidations, and the
       MM-1 rule in every order
