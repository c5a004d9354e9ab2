top-24 and top-24s: the flow of commit f1231de, and its whole sign-off
========================================================================

The partition and the top rebuilt with the scripts of commit f1231de. The partition's clock tree
stage and those after it ran again, since the place-and-route hook they read had changed; its final
database, and so its views, came out the same as for run port-final-06r, which is signed off. The top
ran again from its floorplan, since its settings had changed after the build folder's last top. The
front stages ran at four threads and the back end at eight, as the Makefile pins them. The layout
repeats run top-22 figure for figure.

.. code-block:: text

   timing: 7_final slow clk_px setup worst 63.1 ps ... fast clk_px hold worst 10.6 ps   (partition)
   6_FINAL clk_px slow setup WNS 2.9 ps; clk_d2d 8.8 ps; clk_px fast hold 11.5 ps; clk_d2d 10.0 ps
   drc: 0 router markers
   electrical: 1 pin over a limit in every scene (u_top_regs.u_node.out_data_q[2] SI, 368.3 ps)
   TRUNK slow longest 257.8 ps (limit 250), spread 64.7 ps (limit 25): MISSED
   FAIL flat_setup_func_SS -43.9 ps; FAIL flat_hold_shift_SS -18.1 ps; FAIL flat_hold_shift_FF -23.2 ps
   PASS clk_px_insertion 510.6 ps; FAIL clk_px_skew 317.2 ps (partitions within 24.0 ps)
   PASS clk_d2d 197.9 / 53.4 ps; gated 98.94%; SLVT 5.24%; utilization 58.8%; channels 11.88 um
   scan_shift: PASS: 16 chains shift (3602 cycles simulated)

Whole sign-off (top-24s)
------------------------

``signoff run signoff/rap_top.toml -j 8 --record`` on this layout, with the configuration of commit
f1231de.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 135 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  bench        17 of 17 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 266 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 482 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 866 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  lvs          7 of 7 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 4732 s
   PASS  power        5 of 5 items passed, 6296 s
   PASS  crossings    11 of 11 items passed, 6460 s
   PASS  grid         7 of 7 items passed, 6647 s
   FAIL  electrical   7 of 13 items passed, 7622 s
   PASS  parasitics   3 of 3 items passed, 7627 s
   FAIL  slack        44 of 45 items passed, 7632 s
   PASS  corners      11 of 11 items passed, 7635 s
   OPEN  ir           0 of 2 items passed, 8014 s
   PASS  exceptions   3 of 3 items passed, 14962 s
   OPEN  clocks       8 of 13 items passed, 14963 s
   PASS  constrained  19 of 19 items passed, 14964 s
   PASS  sdc          22 of 22 items passed, 14971 s

The run had not reported macros, routing, levels, goals or record when the machine it ran on was shut
down, about 4 h 40 min in: the routing check was checking one strip again in smaller tiles (its
rule markers, M5 and M6 end-of-line keep-out, lie near (36 to 53, 83 to 86) um). The run therefore
has no verdict, and nothing from it was recorded in the sign-off figures.

Misses, with the lines that sign-off printed:

.. code-block:: text

   fail cells: 51202 cells (at most 51000), buffers and ties aside; 34000 planned
   fail slew/func/SS: 1 pins over; worst u_top_regs.u_node.out_data_q[2]$_SDFF_PP0_/SI 0.3464 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_top_regs.u_node.out_data_q[2]$_SDFF_PP0_/SI 0.337 ns (at most 0.32)
   fail setup/func/SS: -0.005046 ns (at least 0), rmt_rsp_data[270] to u_remote.u_return.owed[6]$_SDFF_PP0_/D; 3 of 25873 endpoints miss, by 0.008459 ns in all
   fail drop/VDD: 10.419 % (at most 2), 65.6 mV at u_remote.u_return.g_part[0].u_line.u_macro (396.27, 34.656)
   fail drop/VSS: 8.5398 % (at most 2), 53.8 mV at u_remote.u_return.g_part[5].u_line.u_macro (396.27, 66.72)
   fail port_skew/func/SS/clk_px: 0.16753 ns (at most 0.05555), u_clock_control.wake_q[5]$_SDFF_PP0_/CLK at 0.2455, mean 0.4131; 25 of 40 port registers over
   fail slew/func/TT: 74.635 ps (at most 60), u_pipeline.u_lookup.u_pair0.l2_set[169]$_DFFE_PP_/CLK; 453 of 9683 pins over

The slew items fail at every corner in both modes on the same scan input, whose 68 um net was routed
over 254 um; the electrical items at TT and FF had no pending row, so the check fails rather than
stays open. The setup miss is an input of the d2d side into two counters through a hold buffer and a
full-adder chain; the flow's extraction read it 14 ps better (+8.8 ps). Both are taken up by the
finish of run top-30. The IR drop and the clock checks are as in run top-20s: the register files in
the bay, the clock control's port registers at the gates' pins, and the lookup tree's leaf nets.
