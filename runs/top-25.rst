top-25 to top-27: clock pin slew and port register trials
========================================================

Three trials on the clock tree and the finish, each from the placed database of top-24 (the flow of
commit f1231de), aimed at the two clock misses of run top-20s: 544 clock pins of the lookup tree over
60 ps of slew at TT, and the 24 port registers of the clock control 150 to 180 ps before the mean
clock arrival at SS. None of them is in main, and none was signed off. Their scripts stand on the
branch ``clk25`` (commit dce79c5).

What was tried
--------------

- top-25: leaf clusters of at most 32 sinks within 30 um; a chain of BUFx2 RVT buffers in front of
  the port registers of each regional gate's clock net, grown at the tree until their estimated
  arrival met the estimated mean; at the finish, a buffer halfway along each long two-pin net still
  over the slew listing.
- top-26: as top-25 with the tree builder's own limit on register pin slew (65 ps) and a design-rule
  repair on the global routes with a tenth of the slew limit in hand. Stopped in global routing.
- top-27: the tree of top-24, the chains split by 20 um of row, and at the finish the leaf drivers
  of clock nets over 48 ps at SS sized up and the detoured nets over the slew listing routed again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (flow's extraction, SS unless named)
     - top-24
     - top-25
     - top-26
     - top-27
   * - lookup leaf nets over 68 ps at a register pin
     - 17 of 139
     - 61 of 254
     - not routed
     - not measured
   * - worst register clock pin slew
     - 84.1 ps
     - 240.8 ps (a chain)
     - not routed
     - not measured
   * - port registers against the mean arrival
     - 160 to 180 ps early
     - 68 ps late
     - not routed
     - not measured
   * - setup WNS, hold WNS at FF
     - +2.9, +10.0 ps
     - +0.8, +10.7 ps
     - not routed
     - +3.3, -18.0 ps
   * - router markers
     - 0
     - 40
     - not routed
     - 58 (87 after the route stage)
   * - pins over a slew limit, any scene
     - 1
     - 8
     - not routed
     - 0

.. code-block:: text

   top-25  clock: 6 port registers of trunk_west_low_clk from 219.7 to 441.2 ps at SS behind 7 buffers
   top-25  port_clock_delay34805 BUFx2_ASAP7_75t_R 6 sinks, 240.8 ps, 98.9 um of wire
   top-25  slew_split98001/A 528.7 ps, slew_split98006/A 465.8 ps (limit 320)
   top-26  RSZ-0037 Found 9307 long wires. RSZ-0038 Inserted 45368 buffers in 39015 nets.
   top-27  58 router markers left after the route stage (the router's own line is in the tools' log excerpts)

What we learned
---------------

- Smaller clusters alone do not sharpen the clock edges: the tree builder gave the leaves BUFx4f
  cells by load, and the lookup tree's worst pin stayed at 84 ps. The builder's own slew limit
  changed nothing in the tree.
- A chain of weak buffers for a whole gate net drives its registers over 93 um of band and arrives
  late and slow once routed; the estimated mean at the tree came 29 ps above the routed mean.
- Chains split per 20 um stand among the trunk's and ring trunk's wires in the gate band, and the
  route stage left 87 markers there (trunk_west_high_clk, ring_east_low_clk, port_clock_delay nets).
- Design-rule repair on global routes buffers far more than slew: 9,307 long wires and 22,548 nets
  that it judged to need sharper edges. It is not used there.
- A buffer halfway along a long two-pin net does not help when the net's route is the cause: the
  scan input net of top-24 spans 68 um and had been routed over 254 um, 163 um of it on M5. Routing
  such nets again within their box serves (run top-28).
- Sizing the clock leaves before the finish's hold repair and routing them again afterwards moved
  clock arrivals: 30 ends in pair 1 came out up to 18 ps short of hold at FF in top-27.
