=============
Top floorplan
=============

The top of Merula-RAP is a wide rectangle with the eight port partitions in one row along its south
edge, the remote interface in a bay at the center of that row, and the lookup's SRAMs in a strip
behind the row. Every size below follows from the partition's placed abstract and from the rules of
*Merula-RAP specification*, section Floorplan. The scripts in ``flow/top`` read the abstract's size
and pins and find every macro and gate by query, so a new abstract changes the figures but not the
method. The figures here come from run top-9 (``runs/top-9.rst``).

Die
===

ASAP7 rows are 0.27 um high and sites 0.054 um wide. The core is the whole die, so the south channel
and the band are rows like any other, and rows are cut 1 um around every macro and partition.

The die stacks from south to north:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - layer of the stack
     - height (um)
     - derivation
   * - south channel
     - 4.05
     - 4 um rounded up to whole rows (15), for the top's port buffers
   * - partition row
     - 78.84
     - the abstract's height
   * - band
     - 11.88
     - the largest whole number of rows under 12 um (44)
   * - table banks
     - 46.80
     - ``fakeram7_64x256`` height
   * - north strip
     - 23.49
     - a logic area, 24 um less one row for place_macro's track snap; it gives the routes round the
       outer banks of each pair the horizontal tracks that 11.61 um could not (run top-13)
   * - die
     - 165.24
     - sum, rounded to whole rows

From west to east the row is a 6.05 um edge channel for the ring pins and their buffers, partitions
0 to 3 at a pitch of the partition width plus a 4 um channel, the 64.04 um bay, partitions 4 to 7,
and the east edge channel. With the 87.26 um abstract that is 798.55 um, so the die is 798.55 x
165.24 um, 4.8:1. All eight partitions are R0 and stand 4.08 um above the south edge.

Channels
========

A channel here is a gap between two hard objects (partition, SRAM, register file or the die edge)
that holds no planned logic region. Each is at most 12 um:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - channel
     - width (um)
     - between
   * - south channel
     - 4.08
     - die edge and partition row
   * - partition channels (6)
     - 4.08
     - neighbouring partitions
   * - west and east edge channels
     - 6.05, 6.02
     - die edge and partitions 0 and 7
   * - band
     - 11.88
     - partition row and the table banks' south edges
   * - bay columns (3 per row)
     - 7.07
     - register files' pin edges, and the last one and partition 4
   * - bay row gap
     - 4.06
     - lower and upper register-file rows
   * - bank to waiter SRAM
     - 2.05
     - inner bank's back and the waiter SRAM's back
The bank pairs' columns with the north strip above them, the center between the waiter SRAMs and the
bay's south part are logic regions, not channels. Up to run top-13 the north strip was an 11.76 um
channel between the banks and the die edge. Global routing after the clock tree then stopped with
4,005 nets against 3,698 tracks across the outer bank of each pair, so the strip became a logic
area of 23.49 um, and each pair's region takes it in.

Macros
======

Every SRAM and register file has all its signal pins on the west edge in R0. The orientation of each
is taken from its LEF so that the pin edge faces the logic it serves: R0 where the pins must face
west, MY where they must face east.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - macro
     - count
     - orientation
     - place
   * - table bank, west pair
     - 2
     - MY, R0
     - outer bank faces east, inner faces west, both into the pair's column
   * - table bank, east pair
     - 2
     - MY, R0
     - inner bank faces east, outer faces west, both into the pair's column
   * - waiter SRAM
     - 2
     - MY, R0
     - back to back with the inner banks, 2.05 um apart, pins toward the center
   * - request crossing
     - 2
     - MY, R0
     - west end of the bay's lower row, nearest the ``rmt_req_*`` pins
   * - return buffer
     - 8
     - MY, R0
     - rest of the bay's two rows

The banks' and waiter SRAMs' south edges stand on the band's north edge, 11.88 um above the row. The
center between the waiter SRAMs' pin edges is 112 um wide. In the bay each row runs MY, column, R0,
MY, column, R0, MY, column from west to east, so every pin edge faces a 7.07 um column. The rows stand
at the top of the bay, leaving 20.7 um between the south edge and the lower row for the remote link's
registers and port buffers.

Bank pair columns and regions
=============================

Each bank pair's logic (banks, read registers, set images, L1, L2 and the L3 patch) is placed in the
column between its two banks, so that only the 168 signals between the pair and the center cross the
inner bank. Synthesis keeps hierarchical names on registers only. The flow therefore forms a group
for a unit from its registers and from every cell whose outputs reach that unit's registers and
macros alone (``flow/top/groups.tcl``). Logic shared between units, such as the L0 winner that both
pairs copy, stays free.

The column is sized at the floorplan for the larger pair's group. Its width is
1.1 A / (0.45 h), where A is the group's synthesized area (1,439 um2), h = 58.41 um is the bank
height with the north strip above it, 1.1 allows for the scan flops and repair, and 45% is below the
placement's 60% because both banks' pins escape into the column. At 55% the columns' vertical tracks
overflowed (run top-6). The columns are 60.26 um wide.

The placement stage puts each group in a region of its own, after the scan swap, which replaces every
register and would take it out of its group. A region holds only its group's cells:

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 22

   * - region
     - box (um)
     - group
     - fill after placement
   * - ``pair0_region``
     - x 239.30 to 299.56, y 94.80 to 153.36
     - ``u_pipeline.u_lookup.u_pair0``
     - 48%
   * - ``pair1_region``
     - x 498.99 to 559.25, y 94.80 to 153.36
     - ``u_pipeline.u_lookup.u_pair1``
     - 48%
   * - ``arbiter_region``
     - x 382.00 to 416.56, y 94.80 to 124.80
     - ``u_pipeline.u_arbiter``
     - 51%
   * - ``waiters_region``
     - x 375.36 to 423.19, y 124.80 to 153.36
     - ``u_pipeline.u_waiters``
     - 53%
   * - ``remote_region``
     - the bay, x 367.30 to 431.33, y 4.08 to 82.92
     - ``u_remote``
     - 60% of its free rows

The arbiter's region keeps the selection among its eight input buffers at the center, between both
pairs' L0 copies (run top-5), and the waiter lists' region keeps their free map there too (run
top-6). Both are sized in the same way, at 55%. The remote unit keeps the whole bay beside its link
pins, which the fan-out had taken in run top-8.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - edge
     - pins
     - layer
     - spacing
   * - south
     - 8 x 373
     - as the partition pin (M5)
     - straight below each ``mesh_*`` pin, 0.192 um; ``wake`` one pitch west of ``req_valid``
   * - south
     - 456
     - M5 and M7 in turn
     - remote group from the end of port 3's pins to the die's center, 0.071 um (0.142 um per layer)
   * - south
     - 7
     - M7
     - ``clk_px`` at the die's center, then ``clk_d2d``, ``scan_clk``, ``clk_ring`` (above its root mux)
       and the resets 1 um apart
   * - west
     - 10
     - M4
     - level with partition 0's ``ring_in_*`` pins
   * - east
     - 10
     - M4
     - level with partition 7's ``ring_out_*`` pins
   * - north
     - 32 + 2
     - M5
     - ``scan_in`` and ``scan_out`` of chain 2k+j above partition k's own scan pins; ``scan_mode``
       and ``scan_en`` at the center

Routing tracks
==============

The top has only M7 over the partitions, so every horizontal route runs in the south channel, the
band, over the banks (M6 only, since the SRAMs block M1 to M4) or in the north strip. The track
counts in these regions are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - region
     - M2
     - M4
     - M6
     - note
   * - south channel (4.05 um)
     - 105
     - 85
     - 64
     - port buffers only
   * - band (11.88 um)
     - 308
     - 247
     - 185
     - request buses, credits, gate nets, trunk
   * - over a bank (46.8 um)
     - blocked
     - blocked
     - 732
     - the broadcast and bank traffic
   * - north strip (11.76 um)
     - 307
     - 245
     - 184
     - the broadcast

M2 also carries the cells' pins and the rails, and the grid's M6 straps take about 10 tracks in
every 5.4 um, so the usable count is lower. With each pair's logic in its column, every cut at the
banks is within its tracks: the band carries at most 220 of 308 nets on M2 and 215 of 247 on M4, and
M6 over a bank at most 410 of 732. Global route still finds 6% of the die over capacity, 3,972 tracks
over 115% but no gcell edge short of free tracks. The hot spots are horizontal in the band and the
strip along both pairs, from the outer to the inner bank (x = 200 to 320 and 520 to 600 um), and
vertical inside the columns, where both banks' pins escape.

Clock trunk
===========

``clk_px`` enters at the die's center. Its root mux stands beside the pin in its SLVT twin, and a
``BUFx16f`` drives the run up the bay to the band's center, where three buffers take the west half,
the east half and the center branch with the ungated tap. Each half runs along the band's middle to
its mid-point in segments of at most 110 um, then to the mid-point of each pair of partitions, then
to the two gates, which stand in the band's lowest rows above their partitions' clock pins. The center
branch walks out and back through the center region with the same segment lengths, and the lookup,
fan-out and issue gates stand around its last buffer as far from it as a partition gate is from its
pair's buffer. Every gate therefore sees the same number of stages (the root cell and five
``BUFx16f_ASAP7_75t_SL``, which count toward the SLVT share) and nearly the same loads. The trunk's nets carry a non-default rule of 64 nm
width and 72 nm spacing on M6 and M7.

The registers behind each gate's enable in the clock control (wake, request valid, response credit,
busy, reset, ring-wake synchronizer and hold count) are placed and fixed beside their gate, since
their path to the gate loses the gate-to-leaf latency. The ungated tap drives every other ungated
``clk_px`` register, and the tree below it and below each gate is built later.

The trunk report (``flow/top/trunk_report.tcl``) reads the floorplan afresh with the SDC's driver and
derates and gives the late arrival at each gate's clock pin:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - longest, root to gate
     - spread
   * - SS
     - 192.9 ps
     - 8.4 ps
   * - FF
     - 128.7 ps
     - 4.3 ps

The limits are 250 ps and 25 ps. These figures rest on placement estimates of the trunk's wires. The
root cell is now the clock mux's ``AO22x2`` in its SLVT twin, where run top-4 had the synthesized
``OA222x2`` at 210.5 ps. Run top-0 records how the structure was reached, and run top-1 why the cells
are SLVT.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - layer
     - width, spacing (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018 rails
     - rows
     - the top's own rows
   * - M5
     - 0.12, 0.072
     - 5.4
     - the top's own rows
   * - M6
     - 0.288, 0.096
     - 5.4
     - the top's own rows and over the SRAMs
   * - M5 macro grid
     - 0.12, 0.072
     - 2.16
     - over every SRAM, joining its M4 supply pins to M6
   * - register file grid
     - M5 0.12, 0.072; M6 0.288, 0.096; M7 0.544, 0.512
     - M5 1.08, M6 1.35, M7 2.56
     - over each of the bay's ten register files, from its M4 supply pins to M8
   * - M7
     - 0.544, 0.512
     - 10.24
     - whole die, over the partitions too
   * - M8
     - 1.92, 1.414
     - 6.668
     - whole die, a pair centered on every bump row
   * - M9
     - 1.92, 1.414
     - 6.668
     - whole die, a pair centered on every bump column

The M7 straps join the partitions' M6 supply pins where they cross them. The ASAP7 rule deck wants V6
cuts 45 nm apart, so the M6 to M7 via arrays have a cut pitch of 78 nm, and the M8 to M9 arrays one
of 114 nm. The bumps stand on a 40 um grid centered on the die (19 x 4 sites), VDD and VSS alternating.
Each bump is given to sign-off as three feed points 6 um apart on its net's M9 strap
(``flow/top/power_sources.toml``, written by ``flow/top/pdn.tcl``, which stops when the grid's points
differ from the committed copy). The top's sign-off configuration includes that file and analyses
the drop at SS; before commit 72f9140 it named no sources, and the IR check fed each
supply over its pins at the die's north and south edges.
