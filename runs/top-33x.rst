top-33x, top-33y, top-33a and top-33b: the port registers on the ungated tree, and smaller leaf clusters
========================================================================================================

Four trials on sign-off's two clock misses, run beside the whole sign-off of run top-33. None was
signed off and none of their flow changes is in main; this record says what each changed. Each
starts from main's flow of commit 8abf782 on the same synthesized netlist and the partition of run
top-33, at eight threads.

The misses (run top-31s, and the same layout in run top-32): the clock control's 24 registers of the
ports' wake, request and credit inputs arrive about 170 ps before the mean clock arrival at SS,
against 5% of the period (55.5 ps), since the floorplan moves them from the ungated tree to the
trunk net at their regional gate's clock pin; and 452 clock pins of the lookup tree reach 74.5 ps of
slew at TT against 60 ps, on leaf nets of up to 57 sinks.

The architecture says that these registers are clocked at the mean leaf latency, not at the gate's,
and placed beside the gate.

What was tried
--------------

- top-33x: at the floorplan, the registers whose data comes from an input port within three cells
  stay on the ungated tree (27 registers, placed beside their gates as before); at the tree, leaf
  clusters of at most 24 sinks within 40 um.
- top-33y: top-33x, and the ungated tree's nets held to M4 and M5 at global routing, to keep them
  off the trunk's layers in the gate band.
- top-33a: the port registers of top-33x alone, with main's tree settings.
- top-33b: the leaf clusters of top-33x alone, on main's floorplan and placement.

A probe script, scripts/probes/clock_probe.tcl, read each final database with one corner's
libraries and the flow's extraction: the late clk_px arrival of the port registers against the mean
of the top's own registers, and the largest register clock pin slew. On main's layout (run top-33)
it read the same pins as sign-off: the port registers 185.4 ps early at SS (sign-off: 168.7), and
75.7 ps of slew at TT at u_pipeline.u_lookup.u_pair0.l2_set[169] (sign-off: 74.5).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure (flow's extraction, SS unless named)
     - top-33 (main)
     - top-33x
     - top-33y
     - top-33a
   * - port registers against the mean (probe)
     - 185.4 ps early; TT 144.2
     - 29.8 ps late; TT 40.2
     - not routed
     - not routed
   * - worst register clock pin slew at TT (probe)
     - 75.7 ps, 570 pins over 60
     - 61.5 ps, 20 pins over 60
     - not routed
     - not routed
   * - lookup tree at the tree stage: latency, largest slew
     - 203.8 to 245.1 ps, 113.8 ps
     - 213.9 to 250.9 ps, 72.4 ps
     - as top-33x
     - 229.8 to 271.4 ps, 116.2 ps
   * - setup WNS at global route
     - -144.6 ps
     - -128.0 ps
     - -179.6 ps
     - -274.3 ps
   * - router markers after the route stage
     - 1
     - 56
     - 116
     - 106
   * - final setup WNS, hold WNS at FF
     - +4.2, +10.0 ps
     - -3.2 (one lookup end), +10.6 ps
     - stopped
     - stopped
   * - router markers at the end
     - 0
     - 44
     - stopped
     - stopped

top-33b (the leaf clusters alone, on main's placement): the tree builder's estimate of the lookup
tree matched top-33x's clusters (238.6 to 267.3 ps, largest slew 73.2 ps); setup at global route
-177.5 ps; 121 router markers after the route stage, again on the trunk's and the ring trunk's nets
(ring_west_0_clk 11, trunk_east_clk 10, ring_east_low_clk 10, trunk_west_0_clk 9); and at the
finish, -115.5 ps of setup on the final wires, where the timing ECO round inserted 2,740 buffers and
the detailed route after it ended with 52,715 markers. Final setup -181.2 ps (202 ends), hold +9.6
ps. The probe was not run on it.

.. code-block:: text

   top-33x  ENABLE REGISTERS 27 registers of input ports stay on the ungated tree
   top-33x  drc: 44 router markers after the timing eco
            (30 Rect Only on M6, 7 Rect Only on M7, 2 Metal Spacing on M6, ... at y 84 to 96 um,
            on trunk_west_1_clk, trunk_west_0_clk, ring_east_low_clk, ring_root_clk and other trunk nets)
   top-33y  116 router markers left after the route stage
   top-33a  106 router markers left after the route stage
   top-33a  worst setup at global route: u_top_regs.u_node.address_q[2] to read_data_q[15], -223.9 ps

What we learned
---------------

- On the ungated tree the port registers come to the mean at every corner (29.8 ps late at SS and
  40.2 ps at TT, within the 55.5 ps), which no buffer chain of runs top-25 to top-29 reached.
- Every trial that changed the floorplan's clocking of these registers left 44 to 116 router markers,
  almost all Rect Only and spacing on M6 and M7 on the trunk's and the ring trunk's nets in the gate
  band. Holding the ungated tree to M4 and M5 made it worse (116), so the ungated tree's wires on the
  trunk's layers are not the cause; the cause is not found. Main's trunk routes clean on its own
  placement, and the trunk's routing has been sensitive to the band's contents in every trial since
  run top-25.
- The leaf clusters alone, on main's own placement, gave the trunk's nets 121 markers too: any
  change to the tree below the gates moved the trunk's routing off its clean result. Routing the
  trunk and the ring trunk robustly, whatever the trees around them, comes before either fix.
- The finish's timing ECO round repairs setup with buffering whatever the miss. On a layout 115 ps
  short it inserted 2,740 buffers, and the route after it did not close (52,715 markers). The round
  needs a bound on what it may add; main's layouts have not reached it.
- Smaller leaf clusters brought the tree builder's estimate of the lookup tree's worst pin from 113.8
  to 72.4 ps, and, with the port registers moved, the routed clock pins at TT from 75.7 to 61.5 ps (20
  pins over 60).
