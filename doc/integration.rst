Merula-RAP integration notes
============================

Merula-RAP is a hard block of the node-controller chiplet, one per socket link. It is delivered as
the top ``rap_top`` with eight placed instances of the hardened partition ``rap_port``. The block's
function, ports and registers are given in *Merula-RAP interface*. These notes give what chip
integration must provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - pin
     - frequency
     - source
     - entry
   * - ``clk_px``
     - 900 MHz
     - chiplet clock generator
     - south edge, center
   * - ``clk_d2d``
     - 1.0 GHz
     - die-to-die adapter of the socket link
     - south edge, center
   * - ``clk_ring``
     - 200 MHz
     - configuration controller
     - near the west edge
   * - ``scan_clk``
     - 100 MHz
     - tester
     - south edge, center

The three functional clocks are asynchronous to each other, and the block synchronizes every
crossing itself. No clock is divided inside the block, and every port is timed to the root clock of
its own domain. Each clock has a root mux that selects ``scan_clk`` while ``scan_mode`` is 1. The
block's ``clk_px`` tree is a planned trunk to eleven regional gates, and its insertion from the pin is
at most 600 ps, so the chiplet's clock tree should balance to the block's pin with that latency. In
run top-20 the latest ``clk_px`` register sits 548.2 ps from the pin (510.3 ps in run top-21, whose
trunk routes are held to M6 and M7) and ``clk_d2d`` reaches its registers in 143.9 to 196.5 ps at SS. The delivered trunk report gives the figure per regional gate.
``clk_ring`` enters at the west edge and is repeated every 100 um to the center's root mux, then
runs beside the ``clk_px`` trunk to every partition, so its insertion is long (a few hundred ps more
than ``clk_px``) but its 5 ns period and 2.5 ns port budgets leave room for it. In ``shift`` mode
``scan_clk`` drives the ``clk_px`` and ``clk_ring`` roots from the south edge's center through one port
buffer, and the ``clk_d2d`` root takes it from the ``clk_px`` trunk's center branch, beside the tap of
the ungated ``clk_px`` registers, so that both sides of every crossing are clocked from one point of
the trunk in that mode.

Resets
------

Each domain has an active-low reset pin: ``rst_px_n``, ``rst_d2d_n`` and ``rst_ring_n``. Assertion is
asynchronous and release is synchronized inside the block, so the pins need no timing to the clocks.
The clocks must run while a reset is asserted, and each reset must be held for at least 4 cycles of
its own clock. The block passes each reset to its other domains through its own synchronizers.

At power-up all three are asserted together and may be released in any order. Afterwards each can
be asserted alone:

* ``rst_px_n`` resets the px domain, and the mesh stops must be reset with it. The block then clears
  its table and waits until every line that was outstanding on the link has come back and been
  dropped, which can take as long as the remote side takes to answer. Only then do the ports give
  their first request credits. The top's ``STATUS.px_ready`` shows the end, and the top's registers
  can be read while the block waits. The link keeps running through a px reset. The block returns
  every return credit itself and acknowledges every invalidation, those that arrive during the
  reset at once and later ones once the table is clear.
* ``rst_d2d_n`` resets the link, and the far end of the link must be reset with it. Messages in
  flight are lost on both sides, and the far end must not wait for the acknowledges that were lost.
  The block keeps its pending lines and requests each of them again once the link is up. Its ports
  keep accepting requests meanwhile, but no new request reaches the link until every pending line has
  been requested again, at least 1,024 ``clk_px`` cycles after the link is up. The far end must
  answer no read across two link resets, because the block tells link generations apart with one
  bit.
* ``rst_ring_n`` resets the ring and the configuration controller's side of it. Configuration keeps
  its value.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh with M7 strap pairs about every
10 um. The chiplet feeds it from bumps at a 40 um pitch that land on M9 over the whole block, 19 x 4
sites on the 798.552 x 165.240 um die, VDD and VSS alternating as on a checkerboard, centered on the
die. The block's sign-off takes three points 6 um apart on the M9 strap under each site as its power
sources (``flow/top/power_sources.toml``), so the chiplet's bump plan must place VDD and VSS bumps at
them. Timing is signed off at SS,
0.63 V, 100 C with 5% OCV, and hold also at FF, 0.77 V, 0 C.

The static IR drop inside the block is budgeted at 3% (1% in the partitions and 2% in the top),
measured from the bumps. The macros draw 31 mW in all for the analysis (4 x 3 mW, 2 x 2 mW,
10 x 1.5 mW). The logic's power will come from the workload run's activity, and no power or IR figure
has been measured yet.

Footprint and pins
------------------

The plan's first estimate of the die is 740 x 148 um. The partition has since been resized from its
synthesis to 87.264 x 78.840 um (run port-place-05), which makes the die wider and taller. The pin
positions below are the plan's estimate and move with the resize. The block uses metal up to M9, with
M8 and M9 for power only. Signal pins are on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - edge
     - pins, west to east
     - count
     - x (um, plan estimate)
   * - south
     - port 0
     - 373
     - 6 to 86
   * - south
     - port 1
     - 373
     - 90 to 170
   * - south
     - port 2
     - 373
     - 174 to 254
   * - south
     - port 3
     - 373
     - 258 to 338
   * - south
     - ``rmt_req_*``, ``rmt_rsp_*``, ``rmt_inv_*``, ``rmt_ack_*``, ``clk_px``, ``clk_d2d``, ``scan_clk``,
       ``rst_px_n``, ``rst_d2d_n``, ``rst_ring_n``
     - 462
     - 338 to 402
   * - south
     - port 4
     - 373
     - 402 to 482
   * - south
     - port 5
     - 373
     - 486 to 566
   * - south
     - port 6
     - 373
     - 570 to 650
   * - south
     - port 7
     - 373
     - 654 to 734
   * - west
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_frame``, with ``clk_ring`` near them
     - 11
     - 
   * - east
     - ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_frame``
     - 10
     - 
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_mode``, ``scan_en``
     - 34
     - 

Each port's pins follow the mesh stop's order (``wake``, ``req_valid``, ``req_data[0]`` to ``[95]``,
``req_credit``, ``rsp_credit``, ``rsp_valid``, ``rsp_data[0]`` to ``[271]``), so the mesh row connects
straight across. The full order is in *Merula-RAP interface*, section Pin order.

Port timing for the chiplet: every input is taken to be driven by ``BUFx4_ASAP7_75t_R`` and every
output to drive 5 fF. The block leaves 445 ps outside on the mesh-stop ports, 500 ps on the remote
ports and 2.5 ns on the ring, counted from the mean clock arrival at the block's port registers, with
minimum delays of 0 ns.

Hand-off views
--------------

A clean checkout builds every view with make (``make handoff`` gathers them in ``build/handoff``). Each
is delivered for both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - ``rap_top``
     - ``rap_port``
   * - GDS
     - whole block, partitions merged
     - one partition
   * - LEF
     - abstract with pins, obstructions and the M9 supply
     - abstract used in the top
   * - Liberty
     - one per corner, SS, TT and FF, each written in a session with that corner alone
     - one per corner, SS, TT and FF, from the routed and extracted layout, used in the top's timing
   * - netlist
     - Verilog, scan chains stitched
     - Verilog, scan chains stitched
   * - SPEF
     - one, from the platform's extraction rules
     - one, from the platform's extraction rules
   * - SDC
     - one per mode, ``func`` and ``shift``
     - one per mode, ``func`` and ``shift``
   * - trunk report
     - root to each of the eleven regional gates, from the routed database and its extracted wires
     - 

The macros' Liberty is a single typical view derated by 10%, so timing that rests on the macros is an
estimate. The block's own sign-off figures and any open item are listed in the repository's README.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - use
   * - ``scan_mode``
     - static 1 in test. Selects ``scan_clk`` at the three clock roots and drives the internal resets
       straight from the reset pins.
   * - ``scan_en``
     - 1 to shift. It also opens every regional clock gate.
   * - ``scan_clk``
     - 100 MHz shift clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains

The modes are ``func`` and ``shift``. Chain ``2k+j`` of the top passes through chain ``j`` of partition
``k``, and the top's own flops are stitched into the same 16 chains. The reset synchronizer flops keep
their asynchronous reset and are left out of the chains. In the stitched netlists each partition
chain holds 2,838 flops and each top chain 3,437 or 3,438 (599 or 600 of the top's own and one
partition chain), so a chain takes about 34.4 us to load at 100 MHz (run top-scan-03). Lockup latches
stand where a chain passes from one clock tree to another, 29 in all. The partition has no ``scan_mode`` pin, so the
reset synchronizers between the ring and px halves of every ring node, the top's included, do not
pass their input reset straight through in test. Those resets are then driven by the synchronizer
flops, not by the tester.
