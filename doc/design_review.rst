Merula-RAP design review
========================

These are the faults found in the plan of Merula-RAP by working concrete cases through it, each
with its fix and the test or run that covers it. Rows 1 to 13 were found before any design work,
rows 14 to 19 in a second pass over the plan, and rows 20 and 21 while the specification was
written. Rows 22 to 27 were found by the protocol models, and rows 28 to 34 while the RTL was
written and the documents were brought into line with it. Rows 35 to 37 came from the bench and
from reading the retry pick, and row 38 from the top's sign-off. Row 39 came from a review of
the grid over the register files and the trunk routed on its own, before they were taken into the
flow. ``make model`` runs the two protocol
models, whose results are given in *Merula-RAP protocol models*. Testbench runs are named by their
``+test=NAME`` plusarg, and none of them is recorded yet. For other runs and scripts the last column
says whether a record in ``runs/`` exists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - A claim read its set straight from a free bank, outside the L2 bypass, while a merge of the same
       line was in L2 or L3. The walk served one of two waiters, and the claim's and the merge's
       whole-set writes raced, bringing back or erasing an entry.
     - critical
     - The claim enters beside L2 through the same bypass, after L3's operation and before L2's. The
       write-back buffer holds whole-set images, patched way by way.
     - ``make model`` (pipeline model), ``+test=merge_claim``
   * - 2
     - A marked claim freed or rewrote its way in place while the set allocated that way for another
       request. The set then held the line twice, or the other entry and its waiters were lost.
     - high
     - A marked claim keeps its way valid. A second ordered step moves the head on, takes one from
       the count and issues the line again, or frees the way.
     - ``make model`` (pipeline model), ``+test=reissue``
   * - 3
     - Eight ports reading one line kept L1 on one bank every cycle, so a 4-entry write-back buffer
       never drained into it and overflowed on the seventh write. A same-bank stream ran at half rate.
     - high
     - L2 takes a set held in L3 or the buffer without a bank read. One image per set, drained into
       every free bank, and a defined L0 bubble when the buffer is full.
     - ``+test=burst``, which checks one line and a one-bank stream over four sets. Its eight-set
       stream is a figure against a goal that the RTL misses, since a bank pair holds four images.
   * - 4
     - The gate closed while response credits and requests still arrived, losing credits or taking a
       request twice. After a px reset no enable was set, so no partition granted its first credits.
       Gated crossing synchronizers left an invalidation into an idle block unseen.
     - critical
     - The enable also takes the registered request valid and response credit, held three cycles.
       Busy covers credits owed, the top's busy register resets to 1, and the crossing synchronizers
       sit on the ungated trunk and open the top gates.
     - ``+test=idle_wake``
   * - 5
     - An invalidation that reached the link one cycle before the return of the same line was probed
       after the claim. Every waiter got the line and the acknowledge still went out.
     - critical
     - One arrival order across both crossings. A return waits for the probes of earlier
       invalidations, an invalidation for the claims of earlier returns.
     - ``make model`` (message model), ``+test=inv_order``
   * - 6
     - A reset of one domain cleared only its own half of each crossing. A d2d reset left the px read
       pointer ahead of a cleared write pointer, a px reset replayed old requests, and a ring reset
       wrote 0 into a configuration register.
     - critical
     - Both resets reach both halves of every crossing. Either one clears pointers, credits and
       toggles, and the crossing stays idle until both sides are out of reset.
     - ``+test=reset_px``, ``+test=reset_d2d``, ``+test=reset_ring``
   * - 7
     - After a px reset the ports took requests after 64 cycles while up to 256 lines were still
       returning, so a stale return met a reused entry. After a d2d reset a buffered line was claimed
       and also re-issued, and the second return landed in a reused entry.
     - high
     - px: no request until the d2d side reports every outstanding line drained. d2d: the buffer's
       contents are dropped, every valid entry is issued again, and a generation bit in the tag
       drops old returns.
     - ``+test=reset_px``, ``+test=reset_d2d``
   * - 8
     - One request per cycle at 32 GB/s means 1.8 waiters per line, which uses the walk and both
       waiter SRAMs fully, so any stall accumulates.
     - medium
     - The 32 GB/s workload runs at most 1.5 waiters per line, and a separate run shows one request
       per cycle.
     - ``+test=workload`` (``FIGURE remote_gbps``), ``+test=burst``
   * - 9
     - The return latency was counted from the line being visible, after the synchronizer. Counted
       from the write it came to 10 to 11 cycles against 9.
     - medium
     - Start point fixed at the second beat's write. The header crosses with the first beat, the
       broadcast register loads from the waiter SRAM's output, and the egress queue is bypassed when
       empty.
     - latency script on both budget tables, not written yet
   * - 10
     - A 20 um bus band carried about 734 nets through 513 usable tracks, and was itself a 20 um
       channel against the 12 um limit.
     - high
     - The band is at most 12 um and carries the request buses and gate nets. The broadcast takes the
       strip and M6 over the banks, and the table SRAMs stand within 12 um of the row.
     - global-route congestion of the top, channel-width script, none recorded yet
   * - 11
     - The outer table bank's 521 pins faced the back of the inner bank and had to cross it on M6,
       on the broadcast's tracks.
     - medium
     - Banks in pairs facing a shared logic column with their registers and compare. Only tag, set
       and result cross the inner bank.
     - top floorplan picture, global-route congestion of the top, none recorded yet
   * - 12
     - The trunk to the farthest gate (about 410 um) came to about 330 ps with RVT buffers against
       250 ps.
     - medium
     - Low-Vt ``BUFx12f`` or ``BUFx16f`` stages about every 80 um on M6 and M7 with a double-width rule,
       and a trunk report at the floorplan.
     - trunk report per regional gate, run top-0 on a structural stand-in of the top (226 ps, 11 ps
       spread at SS), to be repeated on the synthesized top
   * - 13
     - The top grid had no M7, and M6 and M8 are both horizontal, so nothing joined the bumps to the
       partitions' M6 supply pins.
     - medium
     - M7 strap pairs about every 10 um over the whole die.
     - grid check and IR drop of the top, none recorded yet
   * - 14
     - Four pending lines fill a set and their returns are all buffered. A fifth line in that set is
       retried, the four are claimed and freed before the retry reaches its partition, and the
       partition then waits for a free entry that never comes. The read hangs.
     - critical
     - The partition presents a retried request again after ``CONTROL.retry_delay`` cycles and waits
       for no other event. No way is reserved for it (see row 20).
     - ``+test=full_set_retry``
   * - 15
     - A line returns with 20 waiters and its claim frees the entry. An invalidation of the line
       arrives next, finds nothing and is acknowledged while more than ten waiters still wait for the
       old data, which then arrives as a valid copy after the acknowledge.
     - critical
     - The acknowledge waits until every walk of that line that started before the probe has
       finished and its lines have left the egress queues, shown by the returned egress credits.
     - ``+test=inv_order``
   * - 16
     - The top's gates stayed closed for events their registers had to capture. An egress credit
       returned after a long response-credit stall was lost, a px drain report after the table clear
       was never seen, and a d2d reset while px only waited for returns started no re-issue.
     - critical
     - The egress credit counters and reset recovery sit on the ungated trunk, the active outputs
       cover pulses sent by other units, and recovery and ring access open the gates.
     - ``+test=idle_wake``, ``+test=reset_px``, ``+test=reset_d2d``
   * - 17
     - During the re-issue after a d2d reset a new miss was issued, and the sweep issued its entry
       again. The second return passed the generation check and gave another line's data to a later
       user of the entry.
     - critical
     - From the start of a d2d reset until the sweep ends, L0 admits no port request. Remote requests
       still on the px side are discarded, and the sweep issues each valid entry once.
     - ``+test=reset_d2d``, with the remote model asserting one live request per entry
   * - 18
     - A claim on the first beat freed the entry, and a d2d reset before the second beat was written
       lost the line. Its five waiters were held only by the fan-out, with no line to send.
     - high
     - The claim waits until the second beat is visible on the px side, and a claimed line is read
       into px registers before the px half is cleared. The return path now plans 9 cycles against 9,
       with no spare.
     - ``+test=reset_d2d``, with the reset placed in each cycle around a claim
   * - 19
     - A px reset alone discarded invalidations and return lines that the remote side still counted.
       The remote side waited forever for three acknowledges, and return credits were lost at each
       such reset.
     - critical
     - The d2d side keeps every unacknowledged invalidation ID and its count of held lines through a
       px reset, then sends those acknowledges and returns those credits itself.
     - ``+test=reset_px``
   * - 20
     - A retried request has no reserved way. Under steady allocation in one set it can be retried
       again and again, and no bound on its wait is given. The same holds for a retry on a waiter
       slot shortage (row 24).
     - medium
     - None yet. The fixed delay removes the hang of row 14, and reserving the next free way for the
       oldest retried request was not adopted. The wait is unbounded, and it is listed as an open
       weakness.
     - With the probes bound, every run reports the longest retry wait, from a request's first retry
       to its latest presentation, as ``FIGURE retry_wait_cycles``. The longest was 376 cycles in
       ``+test=merge_claim``, and 194 cycles over the five lines of one set in
       ``+test=full_set_retry``, whose cases with sets held full on purpose reach 5,860 (make bench,
       seed 1, RTL of commit 7a1535f). No limit is checked.
   * - 21
     - With the macros' pins on their west edge in R0, an east bank pair placed as outer MY and inner
       R0 turns both pin edges away from their shared logic column.
     - medium
     - The east pair is placed outer R0 and inner MY, mirroring the west pair.
     - top floorplan picture, none recorded yet
   * - 22
     - A request was admitted to L0 with one free image, and a probe to another set in the next cycle.
       The request took the image at L3 and the probe found none, so "an L0 bubble when no image is
       free" over-committed the write-back buffer.
     - high
     - An operation takes its image when it leaves L0 and a claim when it is taken, so every set in
       flight owns one. An operation without a free image stays in L0.
     - ``make model`` (pipeline model), ``+test=burst``
   * - 23
     - Reserved slots were freed only by the walk, which never reads the empty tail. Each line leaked
       one slot, and the pipeline model ran out of waiter slots after a few returns.
     - critical
     - The reserved slot is freed at the unmarked claim, since no append can reach the list after
       it, or at the second step that frees the way.
     - ``make model`` (pipeline model)
   * - 24
     - A marked entry keeps its reserved slot and its served head until the second step, while the
       head's port can already have a new request outstanding. Waiters and reserved slots then
       exceed 512 by the pending second steps, and an allocation found no slot.
     - critical
     - A request that finds too few free waiter slots at L3 is retried, as for a full set.
     - ``make model`` (pipeline model), no testbench run reaches the shortage
   * - 25
     - A request admitted just before a d2d reset allocated at L3 after it and issued, and the sweep
       issued the same entry again. A marked claim taken before the reset issued its second step
       after the sweep had issued the entry.
     - critical
     - Misses are discarded from the reset, as seen in px, through the ``sweep_start`` cycle. Second
       steps wait for the end of the hold, and the sweep skips entries waiting for one.
     - ``make model`` (message model), ``+test=reset_d2d``
   * - 26
     - The remote home ordered a read before a write, sent the invalidation and then the read's old
       data. The probe marked the line, the acknowledge left, and the marked claim gave the old line
       to the head waiter with a shared state after the write had completed.
     - high
     - None in the block, which passes the state through. The interface requires the remote side
       never to send data of a line older than an invalidation it has sent. Open.
     - ``make model`` (message model with a blocking home), no testbench check of the rule
   * - 27
     - The generation is one bit. A read received before one link reset and answered after the next
       carries the current generation again, so its entry has two live requests.
     - high
     - None in the block. The interface requires the remote side to answer no read across two link
       resets. Open.
     - ``make model`` covers one reset only, no testbench check of the rule
   * - 28
     - A reset's level and the other half's cleared pointers reach a crossing through separate
       two-flop synchronizers. When both go metastable at one edge and resolve apart, the pointers
       arrive a cycle early. After a d2d reset return valid is then 1 in the crossing's first reset
       cycle, and a claim can take a line whose second beat was never written. After a px reset with
       no line held, the d2d side sends one extra return credit and then 127 more.
     - high
     - Open. The rule of row 6 stands, and the RTL does not yet keep it in this window.
     - none, a simulation cannot show the metastable order
   * - 29
     - An acknowledge waits for every walk claimed before its probe and every line then held in any
       egress queue. A mesh stop that withholds response credits holds back every acknowledge.
     - medium
     - None. The release is conservative by design, and the mesh stops must return their credits.
       Listed as an open weakness.
     - ``+test=credits_zero``
   * - 30
     - Retry broadcasts wait for cycles without a data broadcast, and while they wait L0 admits fewer
       port requests (three in four with one queued, none with four). A long walk then slows the
       lookup.
     - medium
     - None. The four-entry retry queue must never overflow. Listed as an open weakness.
     - none measures it
   * - 31
     - The partition has no ``scan_mode`` pin, so the reset synchronizers inside every ring node,
       the top's included, keep their flops in control of the handshake resets in test.
     - medium
     - None yet. It needs a ``scan_mode`` input on the ring node and a partition pin. Listed as an open
       weakness.
     - scan shift simulation, not written yet
   * - 32
     - The pipeline alone synthesizes to 37,801 cells (trial synthesis, RTL of commit f9b2036)
       against the plan's 17,000 for the whole top, so the top and the block exceed the plan's
       size.
     - medium
     - None. Every cell serves the function. The specification states the figure beside the
       plan's, and the top's placement must show that the strip holds it.
     - top placement with the full pipeline, none recorded yet
   * - 33
     - After a px reset the arbiter sent its two credits while the partitions were still held in
       reset for ``px_ready``. The credits were lost and no request could reach the arbiter.
     - critical
     - The arbiter sends its credits once it has seen the partition's first broadcast credit, which
       the partition sends only after its reset has ended.
     - ``+test=reset_px``
   * - 34
     - The partition's px reset input missed its 700 ps budget by 70 ps in trial synthesis
       (run port-synth-02), because it reached every register straight from its pin.
     - medium
     - ``rst_px_n`` is registered at the partition edge, so the partition's reset ends one cycle
       after the top's. The arbiter credit's input register has no reset, so no credit is lost.
     - run port-place-05 (+39.0 ps at placement)
   * - 35
     - The retry pick's round-robin mask was built inside the loop that finds the last pick's index,
       so every slot below the last pick counted as above it and the lowest waiting slot always came
       next. With three slots kept due, the highest is never served.
     - high
     - The mask reads the finished index (RTL of commit 7f8c125).
     - a round-robin check in ``+test=full_set_retry``, seen to fail on the RTL before the fix
   * - 36
     - Two retries captured in consecutive cycles with the same delay of 2 or more: the second was
       presented one cycle after its delay, since retries taken from the due retries are presented
       at most every other cycle. Under a delay of 0 or 1 both go straight to presentation, in
       consecutive cycles.
     - low
     - None in the RTL. The two arbiter credits allow no more, so the interface states the extra
       cycle.
     - the retry schedule check of ``+test=full_set_retry`` allows it within two cycles of another
       presentation
   * - 37
     - A retry picked straight from the partition's input register (delay 1 or 2, nothing else due)
       does not move the round-robin position, so the next pick from the due set starts above the
       last slot taken from that set. Found by reading the RTL, not simulated.
     - low
     - None in the RTL, which is frozen. *Merula-RAP interface*, section Request, response and retry,
       states the RTL's rule, so the position is not an open weakness.
     - the fresh-pick case of ``+test=full_set_retry`` at every partition, where the order of two
       remote requests shows the pick at the block's pins, seen to fail when every pick moves the
       position
   * - 38
     - Synthesis built the reset synchronizer's scan-mode bypass as one gate with a redundant term, a
       path from the reset pin to the synchronized reset that ``scan_mode`` at 0 does not block in the
       gates. The crossing search of the functional mode followed it from all three reset pins into
       about 3,500 registers (run top-14s).
     - medium
     - The bypass and the synchronized reset are kept as two wires, so that ``scan_mode`` at 0 holds
       the bypass term at 0 (RTL of commit 7a1535f).
     - sign-off's crossing check of the top
   * - 39
     - The register files' own grid (M5 pairs every 1.08 um, M7 pairs of 0.544 um every 2.56 um)
       takes the vertical tracks that the bay's traffic uses over the register files, where M1 to M4
       are blocked. Over ``u_remote.u_issue.u_request_tag.u_macro`` the routed top of run top-36 has
       151 to 162 nets on M5 and M7 across every cut from y 21 to 29 um. With the wide-metal spacing
       of 72 nm, the new grid leaves 95 free M5 and 65 free M7 tracks over that macro (160, or 144
       after the global router's 10% reserve), against 134 and 123 with the grid of run top-36.
       Over the five macros of the lower row the free vertical tracks fall from 1,237 to 791.
     - medium
     - The grid stays, since the drop needs the M7 and M5 over the register files. The IR probe
       read 12.0% with the added metal on M6 alone (M7 over the register files is then cut off)
       and 2.51% with M5 at the SRAMs' pitch and M7 every 5.12 um, against 2.33% with the grid as
       proposed. On the grid as proposed the top's global route ended with 120 tracks of overflow
       and no gcell edge short, and the detailed route with no marker (run top-37c).
     - global and detailed route of run top-37c, and sign-off's IR check of it
