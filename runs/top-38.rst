top-38: the top on the mended RTL does not close
================================================

Trials of the top's flow after the stale-return mend (RTL of commit 038ebe3, synthesized at 51,439
cells and 9,665 registers against 51,375 and 9,659 on the RTL of 7a1535f) and the flow changes of
the same round: clk_ring's pin at the south-edge center without its input chain, the abstract's M9
supply pins free of the obstruction, and the finish reading hold at SS as well as at FF. Each ran
from the partition of the same round, at eight threads, on a copy of the build of main's layout.
None reached a clean routed layout, so no layout of the present RTL exists and the top was not
signed off in this round. Top-37f is the same flow on the RTL of 7a1535f.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 40 13 13 20

   * - run
     - what changed
     - global route, setup at SS
     - routed, setup at SS
     - router
   * - top-37c
     - main's layout before this round (RTL of 7a1535f)
     - -119.0 ps
     - +4.7 ps
     - 0 markers after the route stage
   * - top-37f, first try
     - flow of this round on the RTL of 7a1535f, with the partition's M6 supply pins also freed in
       its abstract
     - -241.8 ps
     - -254.1 ps
     - 28,411 faults after the route stage, 31,226 at the finish
   * - top-37f
     - as above, with the partition's abstract obstructed again
     - -141.5 ps
     - -49.2 ps at the end, 110 ends
     - 0 markers
   * - top-38a
     - flow of this round on the RTL of 038ebe3
     - -462.6 ps, repair taken back
     - not reached (stopped)
     - route not converging after 34 minutes
   * - top-38b
     - top-38a with clk_ring back on the west edge and its chain
     - -388.7 ps, repair taken back; -192.3 ps with a second round
     - not reached (stopped)
     - 1,183 faults at the route's ninth pass after 16 minutes
   * - top-38c
     - main at commit c483e25: the pin at the center and the second round of repair
     - -353.5 ps
     - not reached (stopped at the finish)
     - 57,794 faults after the route stage

Diagnosis
---------

The partition's abstract with its M6 supply pins cut out of the obstruction let the top's router
use the pin strips over every partition as free tracks: 7,802 hold buffers at the clock tree against
1,923, and the route along the south edge broke (shorts and end-of-line spacing, 490 of them on
VDD). The partition's abstract keeps its obstruction whole since then; only the top's M9 straps are
cut out of its own.

On the mended RTL the first setup repair at global route is taken back whole by the place-and-route
tool, in top-38a for the hold slack it cost and in top-38b as worse in full timing than its start,
although it stood at -153.5 ps against -392.8 ps before it (the tool's lines are in
``tools/log_excerpts.rst``). Main's run top-37c had kept its repair. A
second round, now in the flow, brings top-38b to -192.3 ps and top-38c to -353.5 ps. The worst paths
at global route run from the fan-out's broadcast registers (``u_pipeline.u_fanout.bc_retry``, clocked
at 546 ps) to the partitions' ``bc_data`` pins, and from pair 1's L2 set registers to the fan-out's
descriptors, with 330 to 440 ps of slew on long nets; in top-38a the ungated tree's leaves reached
the clock control's port registers at 600 ps against 378 ps after the tree, and hold repair at
global route stopped at its buffer limit (3,372). The mend itself adds nine registers in the remote
unit; the placement differs throughout.

Clock slew probes on main's layout
----------------------------------

Beside these runs, sign-off's clock pin slew miss (79.7 ps against 60 ps at TT) was probed on
layout top-37c with a script of the place-and-route tool reading TT views and the flow's extraction
(547 register clock pins over 60 ps on 16 leaf nets, up to 65 sinks and 91 um). Sizing each of those
leaf drivers up to BUFx24 left 199 pins on 6 nets over, the worst at 74.1 ps, so the wire dominates.
Leaf clusters of at most 32 sinks within 60 um at the clock tree, on main's placement, raised the
fan-out tree's latency by about 40 ps and the issue tree's by about 50 ps, and left -190.4 ps at
global route and -122.0 ps on the routed wires (trial top-37g); its finish stopped at a placement
check after the slew repair sized a flop up into its neighbour. Neither is in the flow.

Not run
-------

No layout of this round was signed off, and no whole ``make signoff`` ran. The scripts of top-38a
and top-38b are main's flow at commit c483e25 with the pin change of commit 2398e09 reversed (top-38b)
or without the second round of repair (top-38a).
