Merula-RAP integration notes
============================

Merula-RAP is a hard block of the node-controller chiplet, one per socket link. It is delivered as
the top ``rap_top`` (798.552 x 165.240 um) with eight placed instances ``u_port0`` to ``u_port7`` of
the hardened partition ``rap_port`` (87.264 x 78.840 um). Its function, ports and registers are given
in *Merula-RAP interface*. These notes give what chip integration receives and what it must
provide.

The block is not signed off. ``make signoff`` built layout top-39 and signed off both levels on it.
The partition passes its sign-off in run port-final-08s, with 27 checks passed. The top ends
``SIGNOFF FAIL`` in run top-39s, with 26 checks passed and the goals open. Its clocks check fails on
the items under `Open items`_. Its IR check fails only because a pending row for the top's VDD drop
was no longer needed, since the drop now meets its limit (see `Power`_). Every view below comes from
layout top-39. Figures marked *make handoff* were computed by ``make handoff`` on that layout. Every
other figure names the run that made it.

Views
-----

``make handoff`` rebuilds the whole set from the routed databases into ``build/handoff/rap_top`` and
``build/handoff/rap_port``. None of these files is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - files (``<level>`` is ``rap_top`` or ``rap_port``)
     - notes
   * - GDS
     - ``<level>.gds``
     - The top's GDS holds the partition's layout merged as a block. The SRAMs stand as their LEF
       abstracts, since the kit ships no layout for them.
   * - LEF
     - ``<level>.lef``
     - Abstracts with pins and obstructions. Each layer that a level uses is obstructed over the
       whole block, but for the top's M9 supply pin shapes, which stay free on M9. The partition's
       is the one the top was built with.
   * - Liberty
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written in a session with its own corner's libraries alone, from a copy of the SDC
       without ``set_driving_cell``. The delay arcs carry no OCV derate, which the reader's own
       derate adds. The check arcs carry the partition's 5%.
   * - netlist
     - ``<level>.v``
     - Final Verilog with the scan chains stitched. The top instantiates ``rap_port`` as a cell.
   * - SPEF
     - ``<level>.spef``
     - One file for all three corners, because the platform's extraction rules hold one RC corner.
   * - SDC
     - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - One per mode and corner, see `Port timing`_.
   * - pins
     - ``<level>_pins.tsv``
     - Every signal pin with its edge, layer and centre, written from the LEF by
       ``scripts/handoff/pin_table.py``.
   * - trunk report
     - ``rap_top_trunk.txt``
     - Root to each regional gate at SS and FF on the extracted wires, stage by stage.
   * - summary
     - ``build/handoff/summary.txt``
     - Gating share, clock insertion and skew, mean clock arrivals, trunk and IR figures, written by
       ``scripts/handoff/summary.py`` from the reports it names.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - corner
     - process, voltage, temperature
     - use
   * - SS
     - slow, 0.63 V, 100 C
     - setup and hold, IR drop, every limit of the specification
   * - TT
     - typical, 0.70 V, 25 C
     - setup and hold, clock pin slew
   * - FF
     - fast, 0.77 V, 0 C
     - setup and hold

Every corner is timed with 5% OCV. The SRAM views are typical only and are derated by 10% each way,
so every figure that rests on them is an estimate. ``make check-port-views`` compares each partition
view with the routed partition's own timing at its corner (setup and hold from six inputs, clock to
output at six outputs, each arc within 2 ps or 0.5%). It passed at all three corners with the worst
arc 0.90 ps off at SS, 0.57 ps at TT and 0.39 ps at FF (*make handoff*).

Pins
----

Signal pins stand on the die edge, and M8 and M9 carry only power. The south edge holds, west to
east, ports 0 to 3, the remote group, the clocks and resets, and ports 4 to 7. Each port follows the
mesh stop's order, so that the mesh row connects straight across:

#. ``port<i>_wake``
#. ``port<i>_req_valid``
#. ``port<i>_req_data[0]`` to ``port<i>_req_data[95]``
#. ``port<i>_req_credit``
#. ``port<i>_rsp_credit``
#. ``port<i>_rsp_valid``
#. ``port<i>_rsp_data[0]`` to ``port<i>_rsp_data[271]``

Each port pin stands straight below its partition pin, on the partition pin's track. The remote
group is ordered ``rmt_req_*``, ``rmt_rsp_*``, ``rmt_inv_*`` and ``rmt_ack_*``, each as valid, data bits
from 0 up and credit, and alternates between M5 and M7. The table was generated from the top's LEF
of layout top-39 by ``scripts/handoff/pin_table.py --lef build/handoff/rap_top/rap_top.lef --macro
rap_top --edges south west east --rst FILE``. Positions are pin centres along the edge, from the die's
lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - edge
     - pins, in order
     - count
     - layers
     - position along the edge (um)
   * - south
     - ``port0_wake`` to ``port0_rsp_data[271]``
     - 373
     - M5
     - 7.980 to 91.212
   * - south
     - ``port1_wake`` to ``port1_rsp_data[271]``
     - 373
     - M5
     - 99.324 to 182.556
   * - south
     - ``port2_wake`` to ``port2_rsp_data[271]``
     - 373
     - M5
     - 190.620 to 273.852
   * - south
     - ``port3_wake`` to ``port3_rsp_data[271]``
     - 373
     - M5
     - 281.964 to 365.196
   * - south
     - ``rmt_req_valid`` to ``rmt_req_credit``
     - 98
     - M5, M7
     - 366.204 to 373.008
   * - south
     - ``rmt_rsp_valid`` to ``rmt_rsp_credit``
     - 274
     - M5, M7
     - 373.116 to 392.336
   * - south
     - ``rmt_inv_valid`` to ``rmt_inv_credit``
     - 66
     - M5, M7
     - 392.412 to 397.008
   * - south
     - ``rmt_ack_valid`` to ``rmt_ack_credit``
     - 18
     - M5, M7
     - 397.068 to 398.288
   * - south
     - ``clk_px``
     - 1
     - M7
     - 399.248
   * - south
     - ``clk_d2d``
     - 1
     - M7
     - 400.272
   * - south
     - ``scan_clk``
     - 1
     - M7
     - 401.296
   * - south
     - ``clk_ring``
     - 1
     - M7
     - 402.256
   * - south
     - ``rst_px_n``
     - 1
     - M7
     - 403.280
   * - south
     - ``rst_d2d_n``
     - 1
     - M7
     - 404.304
   * - south
     - ``rst_ring_n``
     - 1
     - M7
     - 405.264
   * - south
     - ``port4_wake`` to ``port4_rsp_data[271]``
     - 373
     - M5
     - 433.260 to 516.492
   * - south
     - ``port5_wake`` to ``port5_rsp_data[271]``
     - 373
     - M5
     - 524.556 to 607.788
   * - south
     - ``port6_wake`` to ``port6_rsp_data[271]``
     - 373
     - M5
     - 615.900 to 699.132
   * - south
     - ``port7_wake`` to ``port7_rsp_data[271]``
     - 373
     - M5
     - 707.196 to 790.428
   * - west
     - ``ring_in_data[0]`` to ``ring_in_frame``
     - 10
     - M4
     - 9.804 to 77.196
   * - east
     - ``ring_out_data[0]`` to ``ring_out_frame``
     - 10
     - M4
     - 9.804 to 77.196

The ring pins face partition 0's ``ring_in_*`` and partition 7's ``ring_out_*`` at the same height,
in the order ``data[0]`` to ``data[7]``, ``valid``, ``frame`` from south to north. The north edge
carries the scan pins on M5: ``scan_in[2k+j]`` and ``scan_out[2k+j]`` stand above partition ``k``'s
own scan pins (x 52.284 to 52.716 um for partition 0, then every 91.3 um or so), and ``scan_mode``
and ``scan_en`` at x 398.268 and 400.284 um.

Clocks
------

The three functional clocks are asynchronous to each other, and the block synchronizes every
crossing itself. Each clock pin feeds a root mux (``u_px_root_mux``, ``u_d2d_root_mux`` and
``u_ring_root_mux``) that selects ``scan_clk`` while ``scan_mode`` is 1. From the ``clk_px`` root a
planned trunk reaches eleven regional gates, one above each partition and one each for lookup,
fan-out and remote issue. ``clk_ring`` enters beside its root mux at the south-edge center and runs
beside the ``clk_px`` trunk to every partition.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 20 20 20

   * - clock
     - period
     - insertion, pin to latest register, SS / FF
     - skew over every register, SS / FF
     - mean arrival at the top's own registers, SS / FF
     - limits (SS)
   * - ``clk_px``
     - 1.111 ns
     - 560.7 / 387.6 ps
     - 333.2 / 241.8 ps (partitions' registers 10.5 / 11.6 ps)
     - 440.4 / 285.1 ps
     - insertion 600 ps, skew 100 ps
   * - ``clk_d2d``
     - 1.000 ns
     - 230.9 / 164.8 ps
     - 69.8 / 71.7 ps
     - 171.1 / 110.5 ps
     - insertion 350 ps, skew 80 ps
   * - ``clk_ring``
     - 5.000 ns
     - not measured
     - not measured
     - 305.1 / 197.2 ps
     - none
   * - ``scan_clk``
     - 10.0 ns
     - not measured
     - not measured
     - 450.1 / 291.1 ps in mode ``shift``
     - none

All figures are late arrivals from the pin on the flow's extracted wires (*make handoff*, layout
top-39). The partitions' ``clk_px`` registers sit 468.2 to 478.7 ps from the pin at SS and the top's
own from 227.5 to 560.7 ps. The root-to-gate latency of the trunk is 227.1 to 229.2 ps at SS and
146.0 to 148.2 ps at FF, gate by gate and segment by segment in ``rap_top_trunk.txt``.

Every port budget counts from the mean arrival of its clock at the top's own registers, the
partitions' aside. The chip's tree must therefore balance each clock pin as a sink whose insertion
is that mean, at SS and at FF, so that the mesh stops, the remote link and the ring see their edge
where the block's budgets assume it. The block's own spread between SS and FF (155.3 ps on
``clk_px``, *make handoff*) must be matched by the chip's tree, or else be taken from the port
budgets.

Port timing
-----------

Every input is taken to be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF. The
budgets below are the delays outside the block. Each is a maximum, and every minimum is 0 ns, both
counted from the mean clock arrival above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pins
     - clock
     - budget outside
   * - ``port<i>_*``, ``scan_in``, ``scan_out``
     - ``clk_px``
     - 445 ps
   * - ``rmt_*``
     - ``clk_d2d``
     - 500 ps
   * - ``ring_*``
     - ``clk_ring``
     - 2.5 ns
   * - every data pin in mode ``shift``
     - ``scan_clk``
     - 2.0 ns

The hand-off SDC writes each budget against the register nearest the mean arrival at that corner
(``-reference_pin``), with the mean itself in the comment above. It sources nothing, so it reads in
any timer that takes ``-reference_pin``. Read on the routed top after its SPEF, in place of the
project's SDC, the ``func`` SDC at SS gave the same slacks on seven ports and the same worst path (a
probe on layout top-36, not a make target, and not repeated on layout top-39). A timer that does not
can use the mean as a number: a ``clk_px`` input at SS must arrive within 445 ps after 440.4 ps past
the pin's edge (*make handoff*).

The partition's budgets are the top's wires: 480 ps on ``mesh_*``, 700 ps on ``arb_*``, ``bc_*``,
``busy``, ``rst_px_n`` and the scan pins, and 2.5 ns on the ring, each from the partition's own mean
arrival (179.5 ps at SS for ``clk_px``, *make handoff* on layout top-39).

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - exception
     - reason
   * - top, ``func``: ``set_max_delay 1000`` from ``rst_px_n``, ``rst_d2d_n``, ``rst_ring_n``, and no hold
       check from them
     - The reset pins assert asynchronously into the reset synchronizers. Their wires are bounded to
       one d2d period, and hold has no meaning for them.
   * - top, ``func``: ``set_max_delay 1000`` between ``clk_px`` and ``clk_d2d`` both ways, no hold check
     - Only Gray pointers, synchronized levels and FIFO words held until their pointer has crossed.
   * - top, ``func``: ``set_max_delay 1111`` between ``clk_ring`` and ``clk_px`` both ways, no hold check
     - Toggle handshakes with held data, and ``ring_wake`` synchronized in px.
   * - partition, ``func``: ``set_max_delay 1111`` between ``clk_ring`` and ``clk_px`` both ways, no hold
       check
     - The ring node's toggle handshake, and each side's reset into the other side's synchronizer.
   * - partition, ``func``: ``set_max_delay 3611`` from ``rst_ring_n`` to ``clk_px``
     - The pin's 2.5 ns outside budget plus one px period, into the px reset synchronizer.
   * - both levels: ``scan_en`` (and at the top ``scan_mode``) held at 0 in ``func`` and at 1 in
       ``shift``
     - The mode's case analysis.

Every path between the clocks must settle within the bound, and the maximum delays ignore clock
latency. Mode ``shift`` has no exception.

Resets
------

Each domain has an active-low reset pin. Assertion is asynchronous and release is synchronized in
two flops of the domain's clock, so the pins need no timing to the clocks beyond the bound above.
The clocks must run while a reset is asserted, and each reset must be held for at least 4 cycles of
its own clock. At power-up all three are asserted together and may be released in any order. The
block takes every reset of all three together for a power-up, so the far end must answer no read
received before one. The mesh stops belong to the px domain and must be reset with ``rst_px_n``, and the remote side of the
link with ``rst_d2d_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - what the pins show
   * - ``rst_px_n``
     - The ports give no credit and take no transfer. The link keeps running: every return of a
       request sent before the reset is dropped and its credit returned, and every invalidation is
       acknowledged in arrival order. The partitions leave reset one ``clk_px`` cycle after
       ``px_ready`` rises (top ``STATUS.px_ready``), when the table is clear and no request sent
       since the last d2d reset waits for its return, which can take as long as the remote side
       takes to answer. Each port then sends 16 request credits and 3 broadcast credits.
   * - ``rst_d2d_n``
     - Messages in flight both ways are lost, and the far end must not wait for the acknowledges
       that were lost. The block keeps its pending lines and requests each again once the link is
       up. The ports keep taking requests, but no new request reaches the link until the sweep of
       1,024 entries ends, at least 1,024 ``clk_px`` cycles after the link is up. Credits are
       counted from the third ``clk_d2d`` edge after the pin rises. The far end must answer no read
       across two link resets, since one bit tells link generations apart.
   * - ``rst_ring_n``
     - Ring bytes in flight are lost and configuration keeps its value. A packet whose first byte
       is sampled at the third ``clk_ring`` edge after the pin rises is taken.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - use
   * - ``scan_mode``
     - static 1 in test. The root muxes select ``scan_clk`` at all three roots, and the internal
       resets come straight from the reset pins.
   * - ``scan_en``
     - 1 to shift. It also opens every regional clock gate.
   * - ``scan_clk``
     - shift clock, 10 ns. It reaches the ``clk_px`` and ``clk_ring`` roots through the muxes, and
       the ``clk_d2d`` root takes it from the ``clk_px`` trunk's center branch, so that both sides of
       every crossing are clocked from one point in mode ``shift``.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains

Chain ``2k+j`` of the top passes through chain ``j`` of partition ``k``, and the top's own flops are
stitched into the same 16 chains. A lockup latch stands wherever a chain passes from one clock tree
to another and before each partition's scan input. ``make scan-sim-top`` on layout top-39 traced
the 16 chains through 55,055 scan flops and 32 lockup latches, and every chain shifted a pattern
from pin to pin. The scan flops and the polarity of each chain below are read from the delay and
sense of that run's shifted pattern. The run kept no count of lockup latches per chain, so that
column is of layout top-36 (``make scan-sim-top``), whose chains held the same total of 32. The
longest chain loads in 34.42 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - chain
     - scan flops
     - lockup latches (layout top-36)
     - ``scan_out`` against ``scan_in``
   * - 0
     - 3,441
     - 1
     - inverting
   * - 1
     - 3,441
     - 2
     - inverting
   * - 2
     - 3,441
     - 1
     - inverting
   * - 3
     - 3,440
     - 4
     - non-inverting
   * - 4
     - 3,440
     - 3
     - non-inverting
   * - 5
     - 3,442
     - 2
     - non-inverting
   * - 6
     - 3,441
     - 1
     - inverting
   * - 7
     - 3,441
     - 3
     - inverting
   * - 8
     - 3,440
     - 2
     - non-inverting
   * - 9
     - 3,442
     - 3
     - non-inverting
   * - 10
     - 3,441
     - 1
     - inverting
   * - 11
     - 3,441
     - 3
     - inverting
   * - 12
     - 3,441
     - 1
     - inverting
   * - 13
     - 3,441
     - 2
     - inverting
   * - 14
     - 3,441
     - 1
     - inverting
   * - 15
     - 3,441
     - 2
     - inverting

The reset synchronizer flops keep their asynchronous reset and are left out of the chains. The
partition has no ``scan_mode`` pin, so the reset synchronizers between the ring and px halves of
every ring node are driven by their flops in test, not by the tester.

Power
-----

The block has one supply pair, VDD and VSS. The partitions carry M1 and M2 rails and M5 and M6
straps with their supply pins on M6. The top repeats that grid in its own rows, straps the SRAMs'
M4 pins with M5 and M6, joins everything with M7 strap pairs every 10.24 um, and closes it with an
M8 and M9 mesh of 1.6 um straps in pairs every 20 um that reaches the die edge.

The chiplet's bumps must stand on a 40 um grid of 19 columns and 4 rows centred on the die: the
first site at x 39.276 um, y 22.620 um, VDD where column and row add up to an even number and VSS
elsewhere. Each pair of M9 straps is centred on a bump column or midway between two. Sign-off feeds
each net at three points 6 um apart on the M9 strap under each of its sites, 114 points a net
(``flow/top/power_sources.toml``). The top's LEF gives every M9 strap as a shape of its net's pin,
39 for each net, the full height of the die, and its M9 obstruction covers only the space between
the straps (``make check-supply-pins``). A chip-level router that counts a pin shape as free tracks
may route across the straps. The top's router did so on the partition's M6 supply pins when they
were left out of its obstruction in a trial, so the partition's abstract keeps them obstructed.

The static IR drop is analysed at SS on the workload run's activity. In sign-off run top-39s the
top reached 2.34% (14.7 mV) on VDD, at a leaf buffer of the ungated trunk near the south edge
(394.1, 3.8 um), and 1.89% (11.9 mV) on VSS, at a hold buffer (401.7, 66.7 um). The partition
reached 0.22% (1.56 mV) on VDD and 0.25% (1.73 mV) on VSS in run port-final-08s. Both levels meet
the specification's 3% per rail, of which the partition has 0.5% and the top 2.5%. The top's IR
check still failed in run top-39s, because it held a pending row for the VDD drop that no longer
failed, and that row is no longer pending.

Each SRAM is analysed at no less than its specified power. Run top-39s took each macro at its
Liberty view's power on the workload and added 0.6 mW to each ``fakeram7_64x256``, as the limits
ask. The other SRAMs and the register files stand at their views' power, above their specified
figures. Each partition counts with the power of its own sign-off run, which is analysed at TT,
while the top's own cells are analysed at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 8 44 20

   * - macro
     - count
     - analysed in run top-39s, each
     - specified
   * - ``fakeram7_64x256``
     - 4
     - 3.24 to 3.25 mW (view 2.64 to 2.65 mW, 0.6 mW added)
     - 3 mW
   * - ``fakeram7_256x32``
     - 2
     - 2.52 mW (view)
     - 2 mW
   * - ``fakeregfile_64x64``
     - 10
     - 5.25 to 5.31 mW (view)
     - 1.5 mW
   * - ``rap_port``
     - 8
     - 8.72 mW (run port-final-08s, at TT)
     - 

The analysed powers were read from the inputs of that run's IR analysis. The whole block drew
171.9 mW at SS on the workload in run top-39s, 140.7 mW of it in the SRAMs, the register files and
the partitions.

Open items
----------

These stand open in sign-off run top-39s or in the project's own checks of layout top-39
(``make own-checks``, run by ``make signoff``).

- Port register skew of ``clk_px``, 79.5 ps at SS and 63.2 ps at TT against 55.6 ps, with 11 and 5
  of 40 port registers over (top-39s). The top registers' counters, from
  ``u_top_regs.counter_q[28]``, are clocked at 361.4 ps at SS, against a mean of 441.0 ps over the top's ``clk_px`` registers. The
  check meets at FF (54.1 ps), and layout top-37c met it at every corner.
- Clock pin slew at TT, 80.0 ps against 60 ps at ``u_pipeline.u_fanout.line_buffer[715]`` CLK, with
  394 of 9,689 clock pins over in both modes (top-39s). The pins hang on leaf nets of up to 57 sinks
  and 91 um. Larger leaf drivers and smaller leaf clusters did not fix it (run top-38).
- Flat timing across the hierarchy (``make own-checks`` on layout top-39). Func setup at SS misses
  by 36.4 ps on the ring reset's crossing from the top's synchronizer into port 7's px synchronizer.
  The top's part of that path takes 999 ps with delay cells on its repeaters, and the flow times the
  path only up to the partition's pin. Shift hold misses by 7.2 ps at SS and 15.6 ps at FF inside
  the partitions, from the ring node's px reset synchronizer into its px reset echo, since the
  partition's constraints time no shift-mode hold between its two clock pins. Func setup at FF and
  func hold at SS and FF meet.
- ``clk_px`` skew over every register, 333.2 ps at SS against 100 ps (*make handoff*, and ``make
  own-checks`` on layout top-39), from 227.5 ps at ``u_clock_control.top_reset_q`` to 560.7 ps at
  the fan-out's line buffer. Across the partitions' registers alone it is 10.5 ps.
- The lookup rate over eight sets of one bank, 0.76 requests a cycle against 0.99 (top-39s, and
  0.758 to 0.760 at seeds 1 to 3 in run top-19s). With four set images per bank pair, a one-bank
  stream over eight sets reads and writes its bank for most requests.
- The random-bank draws, 5 of 64 draws over 255 cycles short of one request a cycle in run top-39s
  and in ``make bench`` at seed 1, the slowest at 0.987 (9 and 7 of 64 at seeds 2 and 3). A run of
  new lines in one bank fills its pair's set images with dirty sets and holds L0. Three changes to
  the lookup did not fix it (run lookup-01).
- In run top-36s three of the top's mutants (14, 93 and 98) and the partition's mutant 4 survived.
  Every mutant drawn in runs top-39s and port-final-08s was caught, the top's mutant 13 only in the
  run on gate cells. In the bench, ``idle_wake`` starts no port with its full 15 response credits,
  and the full-set retry run counts retries in total, not slot by slot.
- Retried requests have no bound on their wait, and the pipeline's progress proof runs only at the
  two smallest sizes of its protocol model.

Known limits of the views:

- The SPEF is the flow's own extraction, and sign-off extracts again. Sign-off's mean arrivals at
  the top's registers at SS are 441.0 ps on ``clk_px``, 169.7 ps on ``clk_d2d`` and 315.0 ps on
  ``clk_ring`` (top-39s), against 440.4, 171.1 and 305.1 ps on the handed-off SPEF (*make
  handoff*). On layout top-36 the handed-off SPEF with the SS ``func`` SDC left the d2d input
  ``rmt_rsp_data[270]`` into ``u_remote.u_return.owed[6]`` 0.6 ps short of setup (a probe, not a
  make target), where sign-off passed it with 2.5 ps (top-36s). That probe was not repeated on
  layout top-39.
- The SRAMs have typical views only, and their layout is not in the GDS.
