flat-01: port budgets derived from the routed top
=================================================

The project's flat timing check (`make flat-timing`) timed the routed top of run top-36 with all
eight routed partitions and missed in two places, although both levels had passed their own
sign-off. We reproduced the four sessions on a copy of top-36's build folder, found the cause of
each miss in the paths' numbers, and changed how the budgets of the two levels are counted and
split. The partition was then rebuilt on the new budgets, its timing checks were signed off, and the
top was run again from synthesis with the new partition views. The runs used four threads
throughout, the top's clock tree, routing and finish too (run top-36 ran those at eight), so the
top's layout is not comparable cell for cell with top-36's.

Before
------

On top-36's layout, with the flow's extraction of both levels:

.. code-block:: text

   FAIL flat_setup_func_SS -37.7 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -17.7 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -23.2 ps (limit >= 0 ps)
     worst setup     -37.7 ps  port2_req_valid (clk_px) -> u_port2/req_line_q[7]$_DFFE_PP_/D (clk_px)
     worst hold      -17.7 ps  u_port6/u_ring_node.u_px_reset_to_ring.stage2$_DFF_PP1_/QN (scan_clk)
                               -> u_port6/u_ring_node.u_px_reset_echo.stage1$_DFF_PP1_/SETN (scan_clk)
     worst hold      -23.2 ps  u_port2/rst_px$_DFF_P_/QN (scan_clk)
                               -> u_port2/u_ring_node.u_px_reset_to_ring.stage1$_DFF_PP1_/SETN (scan_clk)

The setup miss at SS covered 274 clk_px endpoints (TNS -4,746.0 ps), all on the mesh stops' inputs
into the partitions, and one clk_d2d endpoint of the top alone (rmt_rsp_data[270], -0.6 ps). Shift
hold missed at 16 endpoints at SS and 34 at FF.

Diagnosis
---------

**Func setup.** The input delay of port2_req_valid counted from the clk_px arrival at a reference
register nearest the mean of all 52,576 clk_px registers of the flat netlist (452.3 ps midway,
488.5 ps late at SS). The top's sign-off counts its budgets from its own 7,472 registers, since the
partitions are blocks there (400.5 ps midway, 430.0 ps late), so the flat check started the request
58.5 ps later than the top's sign-off did. The path then ran:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - point
     - time (ps)
     - step (ps)
   * - reference clock, late, plus 445 ps outside
     - 933.5
     -
   * - top: input buffer and nine hold buffers, at u_port2/mesh_req_valid
     - 1199.7
     - 266.2
   * - partition: pin buffer, inverter to 28 loads, AO32 and two hold buffers, at req_line_q[7]/D
     - 1529.4
     - 329.7
   * - required: capture clock 432.2 ps early, less 35 ps uncertainty and 16.5 ps setup
     - 1491.7
     -

The partition had signed off its mesh inputs against 480 ps from its own registers' mean arrival,
which stands for about 660 ps after its clock pin. The top delivered the mesh inputs 838 to
1,053 ps after that pin's clock at SS: 445 ps outside, up to 154 ps because the partition's pin is reached later
than the top's own registers, and the top's wires and hold buffers. The two budgets never added
up, and only the top's view of the partition, which carries the partition's real internal delay,
kept the top's own sign-off at +2.5 ps. Counted from the top's own registers, the flat run read
+4.2 ps on clk_px on the same layout, the top's own routed figure; the d2d endpoint at -0.6 ps is a
top path that the flow's extraction reads 3 ps worse than sign-off's (+2.5 ps in run top-36s).

**Shift hold.** In mode shift the scan clock reaches each partition's clk_px pin through the px
trunk and its regional gate, and its clk_ring pin through the ring trunk. The partition was built
with both pins at the same instant and its ring tree balanced to within 15 ps of its px tree, but
the top brings the ring pin up to 17 ps before and 13 ps after the px pin, midway, and with the
top's own 5% on each trunk:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - partition
     - SS, ring less px: midway [early - late, late - early] (ps)
     - FF (ps)
   * - u_port0, u_port1
     - -2.7, -2.2 [-44.1, +39.0]
     - -2.2, -1.7 [-27.3, +23.3]
   * - u_port2, u_port3
     - +12.9, +11.6 [-31.6, +56.3]
     - +12.0, +10.8 [-15.8, +38.6]
   * - u_port4, u_port5
     - -9.3, -13.4 [-54.4, +32.2]
     - -4.8, -8.4 [-33.3, +20.4]
   * - u_port6, u_port7
     - -17.1, -14.2 [-57.9, +26.1]
     - -11.0, -8.2 [-35.8, +16.2]

The ring pin early breaks the ring-to-px paths (u_port6 at SS: the ring pin at 268.0 ps early, the
px reset synchronizer's stage 2 clocked at 436.5 ps, its set pin reached at 553.3 ps through the
fixed echo buffer, against the px pin at 323.4 ps late, the echo's clock at 515.6 ps and 51.5 ps of
removal, so 571.0 ps required). The ring pin late breaks the px reset into the ring (u_port2 at SS:
rst_px clocked at 449.5 ps and its set pin reached at 573.5 ps, against the ring pin at 350.7 ps
late and stage 1 clocked at 547.0 ps, 588.8 ps required). The partition's own flow timed only mode
func, where both directions are false paths for hold, so no level repaired them.

Fix
---

- The flat check counts the top's budgets from the mean arrival at the top's own registers, as the
  top's sign-off does, and writes and prints each clock's reference register. A small flat design
  with a register of the top's own is seen to take it.
- `make port-budgets` derives every partition budget from the routed top, in one session for each
  mode and corner with the partitions' views, as the specification's section Timing targets now
  states. The budgets count from the partition's clock pins, as its views do, and are the envelope
  over the eight instances, both corners and the bits of each bus, with 10 ps of margin. In mode
  shift the partition's ring pin is a second scan clock with a source latency window of -68 to
  +67 ps against the px pin. `make check-port-budgets` fails where a committed budget no longer
  covers the top, and is seen to fail on a budget too easy and on missing sessions.
- The partition's constraints read the generated budgets, and its flow repairs hold in mode shift
  too, so that its own repair covers the two reset paths; the fixed echo buffer is gone.

After
-----

The partition was rebuilt from synthesis (21,808 cells, 3,863 um2, 59% as before). Its pins and its
abstract are unchanged: the new LEF equals top-36's. It carries 1,971 hold buffers, against 1,073.
Traced through the netlist, 903 of them now sit between the output logic and the output pins, where
there were none: the derived early output budgets (down to -168 ps from the pin) hand the partition
the hold that the top's receivers need, which the top had padded itself. Its sign-off timing
(`--only timing`) passed every check:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.111 setup_slack_ns=0.000902 hold_slack_ns=0.00997 port_skew_ns=0.00656

Setup is +0.9 ps at SS on mesh_req_data[17] into req_line_q[11] (func FF +13.2 ps, shift +4.66 ns)
and hold +10.0 ps at FF in both modes (func SS +23.6, shift SS +19.6 ps). Run port-final-06s had
+64.6 ps and +7.5 ps against the old budgets.

The top ran from synthesis (51,393 cells, 18 more than top-36's synthesis) to its finish in 37
minutes. Its hold buffers fell from 8,305 to 7,367, against 898 more in each of the eight partitions.
Its own timing on the views missed, and the router left 71 markers, 57 of them Rect Only on the
trunk and ring trunk nets:

.. code-block:: text

   6_FINAL clk_px               slow       setup WNS    -12.4 ps TNS      -14.4 ps, 2 failing endpoints
   6_FINAL path delay           slow       setup WNS    -31.0 ps TNS     -207.4 ps, 10 failing endpoints
   6_FINAL clk_px               fast       hold  WNS     13.9 ps TNS        0.0 ps, 0 failing endpoints
   drc: 71 router markers

.. list-table:: Flat timing, worst slack over all clocks (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - session
     - top-36, old reference
     - top-36, top's reference
     - flat-01
   * - func SS setup / hold
     - -37.7 / +38.6
     - -0.6 / +38.6
     - +14.1 / +37.3
   * - func FF setup / hold
     - +201.8 / +10.0
     - +201.8 / +10.0
     - +210.9 / +7.6
   * - shift SS setup / hold
     - +4,324.5 / -17.7
     - +4,324.5 / -17.7
     - +4,518.1 / +35.8
   * - shift FF setup / hold
     - +4,590.8 / -23.2
     - +4,590.8 / -23.2
     - +4,670.8 / -1.2

Every path into, out of and inside the partitions now meets in the flat run. The one miss left is
shift hold at FF on the top's remote input rmt_rsp_data[188] into u_remote.u_return.beat_data[188]
(-1.2 ps), a path of the top alone, which the top's flow read at +13.9 ps: its shift-mode budgets
take their reference register before the wires are extracted, and the flat run after.

The top's own misses are readings of the flow's, which the flat run does not share:

- The -31.0 ps are the ring-launched scan_out[1] of partitions 1 to 5 into the top's scan_out pins,
  under the top's 1,111 ps bound from clk_ring to clk_px. The partition's view puts its ring tree,
  its clock-to-output and seven hold buffers into one arc (552 to 700 ps at SS, against 416 to
  455 ps before), and the top takes its own 5% late derate on that arc again, about 31 ps here.
  Hold repair put the seven buffers on that output, and the final wires leave it 109 ps of hold in
  hand in mode shift at FF. The partition bounds the same crossing from its register's clock pin,
  not from its clock pin, and the derivation gives this bit no budget of its own, since the top
  times it as a crossing. The flat run, which leaves the partition's tree out of the bound as the
  partition does and derates each cell once, passes it.
- The -12.4 ps are u_port2's request valid. The flow takes its reference register before the wires
  are extracted, 477.8 ps late at SS, where the flat run and the budget sessions take it on the
  extracted tree, at 450.5 ps. The flat run reads the path at +14.1 ps or better. The new tree
  also moved the partitions' clk_px pins earlier against the top's registers: at u_port2 the
  reference runs 196.0 ps ahead of the pin's early arrival, against 153.4 ps in run top-36, so the
  requests reach the pins up to 912 ps after the pins' clock, beyond the 875 ps that the partition
  was built for.

`make check-port-budgets` on the new top fails on 45 budgets (mesh_req_valid 875 ps late where the
top now needs 912 ps, arb_req_credit 917 against 965, the ring inputs in shift up to 165 ps, the
window's early edge -68 against -76.8 ps). The split derived from top-36 did not survive the top's
new layout, so it has not converged in one round.

The project's other checks on the new layout: clk_px insertion 493.7 ps (met), skew 296.0 ps
(missed, 317.3 ps in top-36), clk_d2d 229.8 and 37.9 ps (met), gated share 98.94%, SLVT share
4.45%, partition utilization 59.9% and channels 11.88 um (met).

Not run
-------

- The whole sign-off of either level. At the partition only the timing group ran; its equivalence,
  bench, gate-level simulation, scan shift, DRC, LVS, power and IR drop were not run on the rebuilt
  partition. The top's sign-off was not run, so its +2.5 ps of run top-36s has no counterpart here.
- The trunk report and the scan shift simulation of the new top.
- A second round of derivation and rebuild on the new top.

Weaknesses
----------

- The budgets are the split of one layout. Each level re-optimizes against the other's views, and
  in one round the hold padding moved into the partition's outputs (about 7,200 cells over the eight
  copies, for 938 fewer in the top), while the top's new tree moved the partitions' pins 22 ps
  earlier against its registers. Hold at the partition pins should be
  given to one side by rule (for instance the partition pads against data as early as its own
  registers' clock, and the top pads its receivers), not derived from a layout that already pads it.
- A single budget serves both corners, so hold at SS is judged with FF's early arrivals, and setup
  at FF with SS's late ones. The partition's worst setup path at SS carries two hold buffers for it.
- Ports that the top times as crossings (scan_out[1] and ring_wake in mode func) get no derived
  budget, and the partition bounds them from its register's clock pin where the top's view bounds
  them from the partition's clock pin.
- For the ring hops between partitions each side's budget takes the other side's current view, so
  the hop's slack counts on both sides. The envelope over the instances fed from the top's ring
  pins is about 2.5 ns wider than those hops need, which covers it today.
- Before its tree the partition moves its budgets by 180 ps of expected insertion (the mean at SS in
  run port-final-06s), a measured figure that the flow does not update.

What is in main
---------------

Only the flat check's reference is in main: it counts the top's budgets from the mean arrival at
the top's own registers, and names each clock's reference register in its verdict. The derived
budgets, their generator, the partition's constraints and its hold repair in shift mode stay out
of main, since the top run on the new partition views missed its own timing (-31.0 ps and -12.4 ps)
and one round of derivation did not cover the new top (45 budgets). They wait for a second round
that fixes the split of hold padding between the levels by rule. On the main line, the flat check
on layout top-36 reads func SS setup -0.6 ps (the top-only d2d input ``rmt_rsp_data[270]``) and
shift hold -17.7 ps at SS and -23.2 ps at FF, as before.
