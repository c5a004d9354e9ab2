top-28 and top-29: clock leaves sized at the finish, larger leaf buffers
=========================================================================

Two more trials on the clock pin slew of the lookup tree and on the slew of long nets, not signed
off and not in main. Their scripts stand on the branch ``finish28`` (commits b66f1d1 to the tip).

- top-28: the routed database of top-24 and a new finish: the driver of each clock net with a
  register pin over 48 ps at SS on the extracted wires is sized up (two steps beyond 56 ps), nets
  still over the slew listing after sizing that run over 1.5 times their pin box are routed again
  within 1.2 times the box, and a hold ECO round runs on the final extraction if any end is short.
- top-29: from the tree on, leaf clusters of 32 sinks within 30 um behind BUFx12f leaf buffers, and
  the clock control's port registers lifted 14 um above the gate band, each group of three behind a
  chain of BUFx2 RVT buffers grown to the estimated mean arrival less 25 ps; the finish of top-28.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow's extraction, SS unless named)
     - top-24
     - top-28
     - top-29
   * - clock drivers sized at the finish
     - none
     - 99
     - 15
   * - worst register clock pin slew
     - 84.1 ps
     - 76.2 ps
     - not measured
   * - register clock pins over 51 ps
     - 3,627 of 9,715
     - 2,332 of 9,715
     - not measured
   * - detoured nets routed again
     - none
     - 2
     - 13
   * - setup WNS, hold WNS at FF
     - +2.9, +10.0 ps
     - +3.0, +7.7 ps
     - -9.5, +9.9 ps
   * - router markers
     - 0
     - 0
     - 68 (84 after the route stage)
   * - pins over a slew limit, any scene
     - 1
     - 0
     - 0

.. code-block:: text

   top-28  clock slew: 99 clock drivers sized up
   top-28  slew repair: 2 detoured nets routed again
   top-28  hold eco: worst hold 7.7 ps on the final wires
   top-29  [INFO CTS-0901] Latency 218.2 - 292.0 ps, skew 73.8 ps, largest slew at a register 70.5 ps
   top-29  clock: 64 buffers delay the early port registers

Sign-off's timing on top-28 (a run with ``--only clocks,electrical``, stopped after its SS timing to
free the cores for the whole run of top-24) read -13.6 ps of setup at SS on the input path from
rmt_rsp_data[270] to u_remote.u_return.owed[6], where run top-24s reads -5.0 ps; it gave no verdict.

What we learned
---------------

- Sizing the leaf buffers helps little: the lookup tree's leaf nets are set by their wire, and the
  worst pin only fell from 84 to 76 ps at SS, about 68 ps at TT against 60.
- BUFx12f leaves on clusters of 32 brought the tree builder's own estimate of the lookup tree's
  worst pin from 114 to 71 ps, but the tree's skew rose to 74 ps and its mean arrival by 26 ps, and
  setup closed at -9.5 ps.
- With the chains lifted out of the band, the route stage still left 84 markers, most on the trunk
  and ring trunk nets (ring_west_0_clk, trunk_center_3_clk, ring_west_high_clk). A likely cause,
  not tested: the chains' first buffers hang on the trunk's gate nets, which are held to M6 and M7
  and to their pin box, so the extra load pins pull those nets out of the band.
- Routing a detoured net again within its box cleared the scan input of top-24 that sizing could
  not (368 ps on 254 um of route for a 68 um box).
