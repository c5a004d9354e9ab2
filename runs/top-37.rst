top-37: the layout of run top-36 under the present limits, and the top's grid
===============================================================================

The limits changed after run top-36s: the top's cell limit is 102,800 (at most 154,200 at sign-off),
the static IR budget is 0.5% in the partition and 2.5% in the top, and the limits' ``macro_mw`` adds
only 0.6 mW to each 64x256, so every macro is analysed at its Liberty view's power at the workload
or at the specified figure, whichever is higher.

top-37l: the top-36 layout under the present limits
---------------------------------------------------

``signoff run signoff/rap_top.toml --only size,ir,goals`` on the build of run top-36 (commit
fc88fec's limits, layout unchanged):

.. code-block:: text

   FAIL  size   2 of 3 items passed
         fail pending/cells: nothing fails under the pending row rap_top:size:cells: remove the row
   OPEN  ir     0 of 2 items passed
         fail drop/VDD: 8.3183 % (at most 2.5), 52.4 mV at u_remote.u_return.g_part[0].u_line.u_macro
         fail drop/VSS: 6.7759 % (at most 2.5), 42.7 mV at u_remote.u_return.g_part[5].u_line.u_macro
   ERROR goals  this run measured no figure die_area_um2 (the goals need a whole run)

The cell count passes (51,202 against 154,200), so its pending row is gone. The total power in the
IR analysis falls from 201 to 173 mW. The die area of this layout is 131,952.7 um2 (run top-36s)
against the 132,000 um2 goal, and the partition's 6,879.9 um2 against 6,900; the goals item itself
ran only in whole runs.

Where the top's drop accrues
----------------------------

The IR analysis of run top-37l was made again outside sign-off, with the same instance powers and
feed points, with groups of layers given almost no resistance in turn (on the layout of run top-36
and the former macro powers, 65.6 mV worst): with M8, M9 and their vias ideal, 14.7 mV are left;
with M7 ideal as well, 8.1 mV; with M5 to M9 ideal, 5.3 mV. The drop is mostly the mesh's spreading
resistance. The bay's ten register files draw about 53 mW in 2,300 um2, and the nearest VDD bumps
stand 20 to 40 um away, so their current crosses the mesh sideways. At 0.401 ohm per square, 1.6 um
straps every 20 um give each net about 5 ohm per square of mesh on each layer.

The same analysis was then run on the placed top with candidate grids (instance powers of run
top-37l at SS, so about 7% below the routed top's, which has its clock trees):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - grid
     - worst drop
     - of 0.63 V
   * - top-36's grid
     - 51.2 mV
     - 8.12%
   * - M8 and M9 as 1.92 um pairs every 6.668 um
     - 20.0 mV
     - 3.17%
   * - the mesh, and M5 1.08, M6 2.70, M7 5.12 um over each register file
     - 15.5 mV
     - 2.47%
   * - the mesh, and M5 1.08, M6 1.35, M7 2.56 um over each register file
     - 14.7 mV
     - 2.33%
   * - the mesh, and M5 2.16, M6 1.35, M7 5.12 um over each register file
     - 15.8 mV
     - 2.51%
   * - the mesh, and M5 2.16 and M6 1.35 um over each register file, no M7
     - 75.6 mV
     - 12.01%

With the mesh, every 40 um bin of the die outside the bay stays under 6 mV (1%). The fourth row
is the grid that the flow now builds (design review row 39 weighs it against the bay's tracks).

top-37a: the mesh alone
-----------------------

M8 and M9 carry no signal, so the mesh alone was expected to leave the routing as it was. It did
not: the route stage left 29 Rect Only markers on the trunk nets and the finish 14, with setup -68.2
ps at SS. The trunk's routing had moved again with a change that touches no signal layer.

top-37x: the trunk routed on its own
------------------------------------

On top-37a's placement, a trial stage set every other net's pins aside, routed the 40 trunk and ring
trunk nets alone (global and detailed route, 0 markers in 11 s), put the pins back and held the
trunk nets and their cells. Every long segment then ran within 1.10 of its pins' box (top-36: up to
2.23). The clock tree, global route and detailed route of the rest followed with 0 markers. Held as
well, the enable registers on the trunk's leaf nets took no hold buffers: hold stayed 30.4 ps short
at global route. On the routed wires (extracted, SS) the trunk reached the partitions' gates in
229.5 to 230.8 ps and the top gates in 203.0 to 203.8 ps: 230.8 ps and 27.8 ps of spread against 250
and 25.

top-37b and top-37c
-------------------

top-37b (the mesh and the register files' grid, the trunk routed as before) was stopped in its
route stage once top-37x had shown the trunk's own stage. top-37c is the flow now in the main line:
the mesh, the register files' grid, the trunk routed alone after placement (its enable registers
left free), one more buffer before the top gates, and the 24 registers of the ports' wake, request
valid and response credit kept on the ungated tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top-36
     - top-37a
     - top-37c
   * - setup WNS at global route, SS
     - -144.6 ps
     - 
     - -119.0 ps
   * - router markers after the route stage
     - 1
     - 30
     - 0
   * - router markers after the finish
     - 0
     - 14
     - 6
   * - setup and hold on the final wires (flow's extraction)
     - +4.2 ps, +10.0 ps
     - -68.2 ps
     - +16.4 ps, +10.1 ps
   * - trunk at SS on the routed wires: longest, spread
     - 257.9 ps, 65.5 ps
     - not run
     - 229.0 ps, 5.4 ps
   * - trunk at FF: longest, spread
     - 171.5 ps, 45.1 ps
     - not run
     - 147.8 ps, 2.1 ps

.. code-block:: text

   top-37c  TRUNK ROUTE 41 nets, 64 cells held
   top-37c  ENABLE REGISTERS 24 registers of input ports stay on the ungated tree
   top-37c  TRUNK slow longest 229.0 ps (limit 250), spread 5.4 ps (limit 25): met
   top-37c  TRUNK fast longest 147.8 ps (limit 250), spread 2.1 ps (limit 25): met
   top-37c  drc: 6 router markers (4 Rect Only on M6 on trunk_west_high_clk and ring_west_high_clk
            at x 275 to 277 um, y 84 to 86 um; 2 Short on M2 between signal nets)

The route stage ended clean (a rule check of its database found 0 markers). The finish's repair
round (191 hold buffers, 42 cells resized) and its detailed route then left the six markers, four of
them on two held trunk nets whose wire length did not change. The router's own mending step
(finish_route) left all six, with the trunk nets held and freed.

top-37d and top-37e: two tries at keeping the finish off the trunk
------------------------------------------------------------------

Both ran from top-37c's placement, from the trunk's own stage on, and neither is in main.

- top-37d marked the routed trunk nets as fixed wiring as well as held. The global route that
  followed ended at -482.6 ps and the detailed route started at 115,623 markers (62,002 at its third
  pass); it was stopped. The routers do not take fixed signal wiring as given here.
- top-37e put a 0.1 um strip of routing blockage on each side of every full-width M6 and M7 run of
  the trunk, at the wide wire's 72 nm spacing (706 strips). The global route ended at -353.2 ps with
  92 tracks of overflow, and the detailed route stood at 46,360 markers at its second pass; it was
  stopped. The strips were not looked into further.

A third way, not tried yet: take the trunk's wires out of the finish's route and put them back
afterwards, with their shapes standing as blockages while the other nets are mended.

top-37c-ir: sign-off's IR check of layout top-37c
-------------------------------------------------

``signoff run signoff/rap_top.toml --only ir`` on the build of top-37c (the partition's sign-off
folder of run top-36s copied in, since the top's analysis takes the partitions' power from it):

.. code-block:: text

   FAIL  ir  1 of 3 items passed
         fail drop/VDD: 2.7103 % (at most 2.5), 17.1 mV at clkbuf_leaf_28__011857_ (403.488, 3.24)
         (drop/VSS passes at 1.89%, 11.9 mV; total power 173 mW)

A first try of the same check on a build folder without the partition's sign-off folder analysed the
partitions at 0 W (total 104 mW) and read 2.65%, without a note; that figure is not used. The worst
40 um bins now lie in the bay's south end, below the lower row of register files (17.1 and 13.9 mV),
where the clock leaf buffers and the remote interface's cells have only the top's own grid; every
bin outside the bay's two columns is under 8 mV.

The same analysis outside sign-off, on top-37c's routed layout with run top-37l's instance powers
(so without the few cells that top-37c added), read 2.81% with the register files at their views'
5.3 mW and 1.86% with 1.5 mW each, the requirements' figure. So the grid as built would meet 2.5%
at the specified power. The bay's south end is the next place for the grid.

top-37c-targets: the project's own checks on layout top-37c
-----------------------------------------------------------

``make -f flow/targets.mk check-targets`` with main's scripts of commit 863eb5b on top-37c's build:

.. code-block:: text

   PASS flat_setup_func_SS 6.4 ps        PASS flat_hold_func_SS 34.0 ps
   PASS flat_setup_func_FF 218.3 ps      PASS flat_hold_func_FF 10.1 ps
   FAIL flat_hold_shift_SS -8.4 ps       FAIL flat_hold_shift_FF -16.9 ps
        (u_port7/u_ring_node.u_px_reset_to_ring.stage2 -> u_px_reset_echo.stage1/SETN)
   PASS clk_px_insertion 492.5 ps        FAIL clk_px_skew 268.4 ps (partitions together 10.4 ps)
   PASS clk_d2d_insertion 186.5 ps       PASS clk_d2d_skew 40.4 ps
   PASS clk_px_gated_share 98.94%        PASS slvt_share 5.58%
   PASS port_utilization 58.8%           PASS top_channels 11.88 um

Against layout top-36 the shift-mode hold misses shrink from -17.7 and -23.2 ps, and the skew over
every clk_px register from 317.3 ps, since the trunk now reaches the gates within 5.4 ps.

A probe of the routed database (scripts/probes/clock_probe.tcl, the flow's extraction) read the
port registers at most 51.1 ps before the mean of the top's registers at SS (34.9 ps at TT), within
the 55.5 ps of sign-off's clock check, and the worst clock pin slew at TT at 79.7 ps on
u_remote.u_return.header_array[60][12] (547 pins over 60 ps), against 75.7 ps on the lookup tree
for layout top-36 with the same probe.

top-37c-tim: sign-off's timing, electrical and clock checks of layout top-37c
-----------------------------------------------------------------------------

``signoff run signoff/rap_top.toml --only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   FAIL  clocks       11 of 16 items passed
         fail pending/port_skew/func/SS/clk_px: nothing fails under the pending row: remove the row
         (likewise TT and FF)
         fail slew/func/TT: 79.711 ps (at most 60), u_remote.u_return.header_array[60][12]$_DFFE_PP_/CLK;
              390 of 9683 pins over (likewise shift/TT)
   figures: setup_slack_ns=0.012109 hold_slack_ns=0.010091

The port registers of the ports' wake, request valid and response credit, now on the ungated tree,
lie within the spread at every corner (0.169 ns at SS in run top-36s), so their three pending rows
are gone. Setup is +12.1 ps and hold +10.1 ps at sign-off (top-36s: +2.5 and +8.3). The clock pin
slew at TT is still open, now worst on the return buffer's registers; the trees were not changed.
DRC, LVS and the routing check were not run on this layout, which has six router markers.
