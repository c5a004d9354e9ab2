top-34x and top-34m: half of M6 in the band kept from the global routes
======================================================================

Two trials on the router markers that every change to the clock trees below the gates has left on
the trunk's and the ring trunk's nets (run top-33x). Neither is in main and neither was signed off.
Both start from main's flow of commit 1bc341c on the synthesized netlist and partition of run top-34,
and run global and detailed routing at four threads (main's stages before them at eight).

- top-34x: the changes of trial top-33x (the clock control's port registers on the ungated tree,
  leaf clusters of 24 sinks within 40 um). Its route stage at eight threads repeated top-33x: 56
  markers, 49 of them Rect Only on M6 and M7 on trunk and ring trunk nets in the band.
- top-34x with the band: top-34x, and at global routing the capacity of M6 from the partitions' top
  edge to 11.88 um above it (the band) cut by half for all nets.
- top-34m: main's floorplan and trees with the same cut.

The cause read before these runs: in the band of top-34x, other nets held 82 mm of horizontal M6
wire, about 63% of the band's 185 tracks less the grid's straps, and the trunk nets jogged between
them. At each Rect Only marker that was read, a stretch of the 0.16 um trunk wire runs on at the
least width (the router's taper) and meets the full width in a step, which M6 and M7 forbid. The
router's mending command on top-34x's routed database (a probe, not kept) mended 2 of the 56.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow's estimate and router)
     - main (top-34)
     - top-34x with the band
     - top-34m
   * - global route: overflow after repair, tracks
     - 42
     - 1,825
     - 63
   * - setup WNS at SS after repair at global route
     - -144.6 ps
     - -167.2 ps
     - -148.5 ps
   * - router markers after the route stage
     - 1
     - 101 (81 Rect Only on trunk and ring nets)
     - 61 (44 Rect Only on trunk and ring nets)

What we learned
---------------

- Cutting the band's M6 for all nets moved the band's signals into the gcells around it and made
  the trunk's routing worse, on main's own floorplan too (1 marker to 61). The other nets' share of
  M6 is not what makes the trunk jog; the cause is still not found.
- The tapered stretches do not stand at pins: on top-34m's trunk_west_low_clk the step lies at
  x 110.2 um, 13 um from its buffer and 40 um from its nearest gate.
- The trunk and ring trunk nets already go first and give way last at both routing steps (their
  routes are held to M6 and M7 and a greatest length). Routing them robustly whatever the trees
  around them is still open, and comes before the port register and cluster changes of run top-33x.
