top-31 and top-31s: main's flow rebuilt on a new machine, and its whole sign-off
================================================================================

The build folder of the earlier runs was lost with the machine they ran on. Both levels were built
again from an empty folder with the committed files of commit 5e8116d (flow of commit 14ab5fb):
``make final-port port-final-views place-top final-top``, which took 27 minutes. The partition's
final timing equals run port-final-06's (setup +63.1 ps at SS, hold +10.6 ps at FF in the flow), and
the top's equals run top-30's figure for figure.

.. code-block:: text

   timing: 7_final slow clk_px setup worst 63.1 ps ... fast clk_px hold worst 10.6 ps   (partition)
   6_FINAL clk_px slow setup WNS 4.2 ps; clk_d2d 12.9 ps; clk_px fast hold 11.5 ps; clk_d2d 10.0 ps
   drc: 0 router markers

Whole sign-off (top-31s)
------------------------

``signoff run signoff/rap_top.toml -j 8 --record`` on this layout with the configuration of commit
5e8116d (signoff 1.6d, patience 2). It ran 3 h 45 min to its verdict, the first whole run of the top
to reach one.

.. code-block:: text

   PASS  lock, structure, design, bench, coverage, equiv, rtl, crossings, gatesim, mutants, lvs, drc,
         placement, power, electrical, parasitics, corners, exceptions, constrained, sdc, grid, macros
   OPEN  size         1 of 2 items passed, 98 s
   OPEN  slack        44 of 45 items passed, 5174 s
   OPEN  clocks       8 of 13 items passed, 11791 s
   OPEN  ir           0 of 2 items passed, 12614 s
   FAIL  routing      6 of 7 items passed, 13489 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   N/A   frozen, rebuilt, antenna, faults; record: 22 figures written to runs/signoff.csv
   SIGNOFF FAIL rap_top (not signed off): 22 passed; failed: routing, levels; open: size, ir, slack, clocks, goals

The lines that sign-off printed for each failure and each open item:

.. code-block:: text

   fail cells: 51202 cells (at most 51000), buffers and ties aside; 34000 planned
   fail setup/func/SS: -0.002488 ns (at least 0), rmt_rsp_data[270] to u_remote.u_reset.outstanding[8]$_SDFF_PP0_/D; 2 of 25873 endpoints miss, by 0.003414 ns in all
   fail port_skew/func/SS/clk_px: 0.1687 ns (at most 0.05555), u_clock_control.wake_q[5]$_SDFF_PP0_/CLK at 0.2455, mean 0.4143; 25 of 40 port registers over
   fail port_skew/func/TT/clk_px: 0.12764 ns; port_skew/func/FF/clk_px: 0.10639 ns (the same registers)
   fail slew/func/TT and slew/shift/TT: 74.531 ps (at most 60), u_pipeline.u_lookup.u_pair0.l2_set[169]$_DFFE_PP_/CLK; 452 of 9683 pins over
   fail drop/VDD: 10.154 % (at most 2), 64 mV at u_remote.u_return.g_part[0].u_line.u_macro (396.27, 34.656)
   fail drop/VSS: 8.4406 % (at most 2), 53.2 mV at u_remote.u_return.g_part[5].u_line.u_macro (396.27, 66.72)
   fail pending/rules: nothing fails under the pending row rap_top:routing:rules: remove the row
   fail rap_port: no run of its own has judged this GDS; see 'signoff help levels'
   fail bench_burst_eight_sets_rate: 0.76 (at least 0.99)

Both failures are of the run's setting, not of the layout:

- routing: the router's rule check found markers in two strips and checked them again in smaller
  tiles, where none stood, so every rule item passed. The pending row kept from runs top-20s and
  top-24s, whose checks never reached that end, had nothing under it. The same check on the layout
  of run top-32 (run top-32r, ``--only routing``, 27 minutes) came out the same.
- levels: the partition's GDS had been built again on the new machine, and no whole run of the
  partition had yet judged it in this build folder. The partition's whole run and the top's levels
  check alone followed (runs port-final-06s2 and top-31l, below).

Every other miss is one that the pending list holds, with the same figures as in run top-24s but
for the IR drop (10.15% against 10.42% on VDD), which the layouts' few differences moved. The
figures recorded in ``runs/signoff.csv`` are this run's.

Partition run and the levels check (port-final-06s2, top-31l)
-------------------------------------------------------------

``signoff run signoff/rap_port.toml -j 8 --record`` on the partition of this build, with the
configuration of commit 5e8116d, then ``signoff run signoff/rap_top.toml --only levels`` in a folder
of its own:

.. code-block:: text

   SIGNOFF PASS rap_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 59 s

The partition's recorded figures are unchanged from run port-final-06r. With the partition's own run
in the build folder, the top's levels check passes; the top's whole run was not repeated.
