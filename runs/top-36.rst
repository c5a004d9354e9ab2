top-36 and top-36s: make signoff with the new bench runs and the bounded finish
==============================================================================

`make signoff` ran as one command on commit 95bce9d, which adds two bench changes (full_set_retry
fills all 32 tracker slots of each port in turn; idle_wake sends the late response credit after a
lone wake pulse at every partition) and the bound on the finish's timing ECO round. The build folder
held the layout of commit f40fdad's flow, so only the top's finish ran again (run top-36). The
sign-off command then ran on the partition and on the top (run top-36s) at eight threads, and after
them the project's own checks. It started at 16:41 UTC.

Layout
------

The finish's ECO round did not run, as setup and hold were met on the final wires, so the layout
equals that of runs top-32 to top-34: clk_px setup +4.2 ps and d2d +16.3 ps at SS, hold +10.0 ps at
FF, 30 cells swapped to SLVT on 23 paths, no router marker.

.. code-block:: text

   threshold swap: 30 cells on 23 paths under 15 ps swapped to SLVT
   timing eco: worst setup 4.2 ps at SS, worst hold 10.0 ps on the final wires

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rap_port: 26 passed
   OPEN  size         1 of 2 items passed
           fail cells: 51202 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rtl/rap_remote.sv:190: u_remote.u_return.return_pending stuck at 1 ...
           note: survivor 93 (control): rtl/rap_retry.sv:135: u_port3.u_tracker.u_retry.pick_due_q stuck at 1 ...
           note: survivor 98 (control): rtl/rap_reset_sync.sv:12: u_port6.u_ring_node.u_px_reset_to_ring.stage1 stuck at 0
   PASS  slack        45 of 45 items passed
   OPEN  clocks       8 of 13 items passed
           fail port_skew/func/SS/clk_px: 0.1687 ns (at most 0.05555), u_clock_control.wake_q[5]$_SDFF_PP0_/CLK at 0.2455, mean 0.4143; 25 of 40 port registers over
           fail slew/func/TT: 74.531 ps (at most 60), u_pipeline.u_lookup.u_pair0.l2_set[169]$_DFFE_PP_/CLK; 452 of 9683 pins over

The partition is signed off again. Of the top's checks, lock, design, structure, bench (17 items),
coverage, rtl, equivalence, gate-level simulation, placement, mutants, crossings, DRC, grid, LVS,
electrical, parasitics, slack (45 items), corners, exceptions, constraints, SDC, power and macros
pass. Size and
clocks are open with the figures of runs top-31s and top-34s. Mutants 7 and 10 of run top-34s are
now caught, 10 as a hung run: the bench at sign-off's time limit does not reach the full_set_retry
run's failure, which it reports when run alone.

The power check counts each of the eight partitions with the 8.725 mW of the partition's own run,
which explains the top's figure of 201.3 mW in run top-34s against 131.5 mW in run top-31s, whose
build held no run of the partition: the difference is 69.8 mW, eight times 8.725.

The static IR drop is open, a little higher than in run top-31s, since the partitions now draw
their own run's power beside the register files:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 10.419 % (at most 2), 65.6 mV at u_remote.u_return.g_part[0].u_line.u_macro (396.27, 34.656)
           fail drop/VSS: 8.5402 % (at most 2), 53.8 mV at u_remote.u_return.g_part[5].u_line.u_macro (396.27, 66.72)
   PASS  macros       19 of 19 items passed

Routing (6 of 6 items) and levels pass, goals stays open on the eight-set rate (0.76 against 0.99),
and the figures written to runs/signoff.csv equal those of run top-34s. The verdict, at 20:58 UTC:

.. code-block:: text

   SIGNOFF OPEN rap_top (not signed off): 25 passed; open: size, ir, clocks, goals

Own checks
----------

The project's own checks after the sign-off runs read the figures of run top-34, as the layout is
the same: flat timing fails at func SS setup (-37.7 ps) and shift hold at SS and FF (-17.7 and
-23.2 ps) and passes the rest; clk_px insertion 510.5 ps passes and its skew over every register,
317.3 ps, fails; clk_d2d 197.9 ps and 53.4 ps, the gated share 98.94%, SLVT share 5.25%, partition
utilization 58.8% and top channels 11.88 um pass. The trunk report misses at both corners:

.. code-block:: text

   TRUNK slow longest 257.9 ps (limit 250), spread 65.5 ps (limit 25): MISSED
   TRUNK fast longest 171.5 ps (limit 250), spread 45.1 ps (limit 25): MISSED

The scan shift through the final netlists passed (16 chains, 55,051 scan flops and 32 lockup
latches). `make signoff` ended at 21:09 UTC with exit status 2, since the top is not signed off and
the flat timing, clock skew and trunk checks miss.

Trunk detours
-------------

A probe, scripts/probes/trunk_detours.tcl, read the final database of run top-36 and compared each
routed net of the trunk's rule with the half perimeter of its pins' box. The layout routes clean,
but four segments run about twice their box, out of the gate band:

.. code-block:: text

   trunk detours: ring_in_2_clk                    pins    99.2 um  wire   221.0 um  2.23
   trunk detours: trunk_west_1_clk                 pins   106.0 um  wire   215.3 um  2.03
   trunk detours: trunk_east_1_clk                 pins   106.6 um  wire   211.1 um  1.98
   trunk detours: ring_west_1_clk                  pins   106.0 um  wire   207.2 um  1.95
   trunk detours: ring_west_clk                    pins   182.7 um  wire   297.0 um  1.63

trunk_west_1_clk leaves the band at its east end and runs north to y 143 um before it turns back
to its buffer at y 89 um. About 100 um of detour on each of these segments is a likely part of the
trunk's miss (the partitions' gates reached about 60 ps after the top gates' branch), which was not
timed segment by segment here. In trial top-35b, where the same net stayed in the band, its route broke into
tapered stretches and left Rect Only markers. Both point at too little room on M6 and M7 along the
band for the rule's 0.16 um wires.
