top-35a and top-35b: the top synthesized with only its registers held
=====================================================================

Two trials on sign-off's size miss, the top's 51,202 cells (buffers and ties aside) against 51,000.
Neither was signed off and neither is in main. Both start from main's flow of commit f40fdad and the
partition of run top-34, at main's thread counts.

The cause: synthesis holds every register of the RTL by name and polarity, and is also set to pair
the registers with the RTL's as it builds, which at the top's size leaves some of the logic's forms
out. Built with the registers held by name and polarity alone (a setting of the synthesis tool, given
in the trials only), the top came to 49,120 cells with the same 9,659 registers, and the estimate of synthesis saw the same worst slack (2 ps short at a port
feedthrough).

What was tried
--------------

- top-35a: the top synthesized with its registers held alone, the rest of the flow as in main.
- top-35b: top-35a, and 60 ps more setup uncertainty on clk_px in the synthesis constraints alone,
  since in top-35a the lookup's paths between the bank pairs came out about 50 ps longer after
  routing than synthesis had estimated. It gave 48,636 cells.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow's extraction, SS)
     - top-34 (main)
     - top-35a
     - top-35b
   * - cells after synthesis
     - 51,375
     - 49,120
     - 48,636
   * - clk_px setup at the tree, before and after repair
     - -59.4 ps (74 ends), met
     - -37.1 ps (114 ends), met
     - -35.7 ps (6 ends), +7.8 ps
   * - clk_px setup at global route
     - -144.6 ps
     - -121.3 ps
     - -108.6 ps
   * - router markers after the route stage
     - 1
     - 3
     - 110
   * - clk_px setup on the routed wires
     - -127.3 ps
     - -54.8 ps
     - -159.7 ps
   * - after the finish's sizing round
     - +4.2 ps
     - -53.1 ps (43 ends)
     - stopped
   * - at the end
     - +4.2 ps, 0 markers
     - -110.6 ps, 14,587 markers
     - stopped

.. code-block:: text

   top-35a  6_ROUTED clk_px  slow  setup WNS  -54.8 ps  (u_pipeline.u_lookup.u_pair1.l0_bank to u_pair0.l0_clear)
   top-35a  timing eco: worst setup -53.1 ps at SS, worst hold 10.1 ps on the final wires
   top-35a  [INFO RSZ-0040] Inserted 1421 buffers.
   top-35a  drc: 14587 router markers after the timing eco
   top-35b  110 router markers after the route stage: 45 Rect Only on M6, 18 Rect Only on M7, 6 end-of-line
            keep-out on M2, 5 Metal Spacing on M6, ...

In top-35a the worst routed path runs through 25 cells, all of them SLVT already, with 1,090 ps of
data delay, so the finish's sizing round had nothing left to swap. The timing ECO round then
buffered a 53 ps miss, and the route after it did not close. Main's finish now leaves a setup miss
of over 10 ps to the stages before instead of buffering it on the routed wires.

In top-35b the route stage left 63 Rect Only markers on M6 and M7, nearly all on the trunk's and
the ring trunk's nets (trunk_west_1_clk, trunk_west_clk, ring_west_1_clk and others) in the gate
band at x 232 to 252 um and y 93 to 96 um. Each marker is a box of 0.064 by 0.096 um where a wire
end or via meets the 0.16 um wire of the trunk's rule. Its routed setup was also worse than main's,
and the run was stopped in the finish.

The routed DEF of top-35b shows how. trunk_west_1_clk runs from its buffer at x 188 um to the next
at x 295 um, within the 1.15 times its pin box that global routing allows it, but between x 230 and
260 um its route is cut into 25 stretches of M6 and M7 within 3.3 um of height, and the router wrote
11 of them as tapered, at the least width, far from either pin. Each tapered stretch that meets a
full-width one leaves a shape that is not a rectangle, which the M6 and M7 rules forbid.

The route stage of top-35b was run once more on its own global routes with those 40 nets of the
trunk's rule named to the router as the nets to route first, at four threads. It ended with the same 110 markers
and the same report, byte for byte: the nets were already routed first, since global routing gives
them a greatest length, and the router named 14 of them as missing their layers or lengths.

The router's own lines are in the tools' log excerpts.

What we learned
---------------

- Synthesis with the registers held alone meets the size limit with a margin of about 2,000 cells and keeps every
  register, and its layouts were better than main's up to global routing.
- The margin added in synthesis shortened the paths that missed at the tree (6 ends against 114)
  but not the routed ones, and it moved the trunk's routing off its clean result again. As in runs
  top-33x to top-34m, the trunk and the ring trunk route clean on main's layout only, and any change
  of netlist or placement in the band can leave Rect Only markers on them. Routing them first does
  not help, as they are first already. Robust routing of those nets comes before the size fix can
  land.
- Not checked: equivalence, gate-level simulation and sign-off's rtl check were not run on either
  netlist.
