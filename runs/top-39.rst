top-39: the top closes on the mended RTL
========================================

Trials of the top's flow on the RTL of commit 038ebe3, each on the partition of run
port-final-07s (rebuilt, with equal figures), at the flow's thread counts. Top-39a is main at commit
aff3941 and repeats run top-38c exactly. Every later trial keeps the change of the one before it,
unless the table says otherwise. Trials b to d, f to i and k started from top-39a's saved clock tree,
trial j from its placement (its change is in the clock tree stage), and trials e and l from its
grid. Top-39j went on to the route and the
finish; its scripts are those of commit 99b24dc, which ``make signoff`` then built as layout top-39.

Causes
------

We read the paths of the first global route and the congestion reports of each trial.

- The worst paths at the first global route run from pair 1's L2 set registers to the fan-out's
  descriptors. Their nets are short in box (26 um for the first) but carry 26 to 29 fF of wire: the
  global route took them north over the east bank, since the band below was full. The tree's own
  nets detoured too, by up to 190 um.
- The repair at global route buffered the nets among the partitions against crosstalk, which no
  limit asks for. Its second round inserted 21,321 buffers, and 735 gcell edges were left short of
  tracks.
- The first setup repair reached about -175 ps and was taken back whole, because it cost hold slack
  at ends that already missed hold.
- About 2,300 mesh outputs (``port*_rsp_data``) miss hold at FF by up to 35 ps on global routes,
  against the budget at the registers' mean arrival. Their hold buffers, 16,493 of them, filled the
  south channel and the channels between the partitions.
- The broadcast's retry flag gates all 512 line bits on their way to the eight partitions. Its
  register had 321 ps to spare at its input and missed by 267 ps at its outputs, clocked at 537 ps at
  SS on a leaf 250 ps below the fan-out gate, against 274 ps at the partitions' clock pins.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 14 18

   * - trial
     - change
     - first global route, setup at SS
     - after repair
     - gcell edges short of tracks
   * - top-39a
     - main at aff3941 (run top-38c)
     - -462.6 ps
     - -353.5 ps
     - 735
   * - top-39b
     - no buffering against crosstalk
     - -462.6 ps
     - -404.8 ps (first round taken back)
     - 15
   * - top-39c
     - hold repaired before setup
     - -462.6 ps
     - -298.6 ps (275.6 ps after the first round)
     - 2,746
   * - top-39d
     - one round of repair
     - -462.6 ps
     - -340.8 ps
     - 1,377
   * - top-39e
     - top-39d with soft placement blockages in the band under the banks
     - -291.7 ps
     - -213.6 ps (repair taken back)
     - 19,383
   * - top-39f
     - top-39d with the tree's nets held to M4-M7 and 1.5 times their box
     - -315.7 ps
     - -210.5 ps
     - 1,641
   * - top-39g
     - delay cells free for hold repair at global route
     - -315.7 ps
     - -208.9 ps (9,956 hold buffers)
     - 10
   * - top-39h
     - repair priced at 20% of area for 1% of period
     - -315.7 ps
     - -229.7 ps
     - 28
   * - top-39i
     - top-39h at high effort
     - -315.7 ps
     - -179.3 ps (TNS -37.9 ns)
     - 23
   * - top-39j
     - top-39h with the retry flag's register on the fan-out gate's output
     - -345.1 ps
     - -102.7 ps (TNS -11.2 ns, 352 ends)
     - 8
   * - top-39k
     - top-39j at high effort
     - -345.1 ps
     - -121.1 ps
     - 10
   * - top-39l
     - top-39j with the band blockages of top-39e
     - not read
     - -554.2 ps
     - not read

Top-39j after the clock tree read +38.2 ps at SS (+4.0 ps in top-39a). Its route ended with no
violation. On the routed wires the finish started at -27.3 ps (clk_px) and -47.0 ps (clk_d2d, the
remote response valid into the beat registers) and ended with 0 router markers, setup 0.0 ps at SS,
hold +10.6 ps at FF and no pin over a slew or capacitance limit in any scene.

Two faults of the finish appeared on this layout and are mended in the same commit: its slew repair
found no larger drive for 186 delay cells, and now steps a delay cell up to a plain buffer; and its
threshold swap stopped on the dont-touch d2d root mux, which it now leaves alone.

Layout top-39 and its own checks
--------------------------------

``make signoff`` on commit 99b24dc rebuilt the partition and the top from the flow's stages and
repeated top-39j exactly (-102.7 ps at global route, 0 router markers). The project's own checks on
that layout (``make own-checks``):

.. code-block:: text

   FAIL flat_setup_func_SS -36.4 ps (limit >= 0 ps)
   PASS flat_hold_func_SS 20.6 ps (limit >= 0 ps)
   PASS flat_setup_func_FF 106.4 ps (limit >= 0 ps)
   PASS flat_hold_func_FF 10.6 ps (limit >= 0 ps)
   FAIL flat_hold_shift_SS -7.2 ps (limit >= 0 ps)
   FAIL flat_hold_shift_FF -15.6 ps (limit >= 0 ps)
   PASS clk_px_insertion 560.7 ps (limit <= 600 ps)
   FAIL clk_px_skew 333.2 ps (limit <= 100 ps)
   PASS clk_d2d_insertion 230.9 ps (limit <= 350 ps)
   PASS clk_d2d_skew 69.8 ps (limit <= 80 ps)
   PASS clk_px_gated_share 98.93% (limit >= 95%)
   PASS slvt_share 8.30% (limit <= 25%)
   PASS port_utilization 58.8% (limit 55% to 61% around the 58% aim)
   PASS top_channels 11.88 um (limit <= 12 um)
   TRUNK SS longest 229.2 ps (limit 250), spread 2.1 ps (limit 25): met
   TRUNK FF longest 148.2 ps (limit 250), spread 2.2 ps (limit 25): met
   PASS request_crossing_cycles 9 cycles (limit <= 10)
   PASS return_first_beat_cycles 9 cycles (limit <= 9)

The pin checks, the supply pins of the top's abstract, the scan shift through all 16 chains and both
four-state runs pass.

The flat setup miss is new on this layout. Its path runs from the top's ring reset synchronizer to
the px synchronizer of the ring node in port 7, which the crossing's 1,111 ps bound covers end to
end. The top's part takes 999 ps: its repeaters run east and back again, and hold repair at global
route had sized six of them to delay cells. The flow times this path only up to the partition's
pin, where it keeps 575.9 ps, so no stage of the flow sees the miss. The shift-mode hold misses are
those of layout top-37c, inside the partitions. The skew over every ``clk_px`` register is 333.2 ps
(268.4 ps on top-37c): the earliest register is the clock control's reset register at 227.5 ps, and
the latest are the fan-out's line buffer registers at 560.7 ps, against 492.5 ps on top-37c.

Sign-off of layout top-39
-------------------------

``make signoff`` on commit 99b24dc ran the partition's sign-off (run port-final-08s) and the top's
(run top-39s), each with ``-j 8 --record``, and then the own checks above.

.. code-block:: text

   SIGNOFF PASS rap_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 2772 s
   PASS  electrical   13 of 13 items passed, 2768 s
   PASS  drc          3 of 3 items passed, 1982 s
   PASS  lvs          7 of 7 items passed, 2041 s
   FAIL  clocks       9 of 13 items passed, 6218 s
           fail port_skew/func/SS/clk_px: 0.07953 ns (at most 0.05555), u_top_regs.counter_q[28]$_SDFFE_PP0P_/CLK at 0.3614, mean 0.441; 11 of 40 port registers over
           fail slew/func/TT: 79.974 ps (at most 60), u_pipeline.u_fanout.line_buffer[715]$_DFFE_PP_/CLK; 394 of 9689 pins over
           fail port_skew/func/TT/clk_px: 0.063212 ns (at most 0.05555), u_top_regs.counter_q[28]$_SDFFE_PP0P_/CLK at 0.2866, mean 0.3499; 5 of 40 port registers over
   FAIL  ir           2 of 3 items passed, 6943 s
           fail pending/drop/VDD: nothing fails under the pending row rap_top:ir:drop/VDD: remove the row
   OPEN  goals        2 of 4 items passed, 0 s
   SIGNOFF FAIL rap_top (not signed off): 26 passed; failed: ir, clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal those of run port-final-07s: setup +64.6 ps, hold +7.5 ps, 21,831
cells, drop 0.25%. The top's: worst setup 0.0 ps (func, SS; +26.8 ps at the output ports), worst
hold +3.5 ps (shift, FF), 51,235 cells of its own, static drop 2.34% on VDD (14.7 mV) and 1.89% on
VSS at SS, 171.9 mW on the workload at SS. The drop now meets its limit, so the pending row for it
failed and is removed after this run.

The port register skew is new. The counters of the top's registers, on port paths, are clocked at
361.4 ps at SS, and the mean of the top's ``clk_px`` registers is 441.0 ps. Layout top-37c met
the same check at every corner. The clock pin slew at TT is that of layout top-37c. The
sign-off run took 115 minutes, most of it in two single-threaded timing audits of 33 minutes each.

Not run
-------

Trials top-39a to top-39i, top-39k and top-39l were stopped at global route, and only top-39j was
routed. The trials' scripts are not kept apart from this record: each is main at aff3941 with the
changes of commit 99b24dc up to its row. No repair was tried without the raised area price, so its
share of top-39j's gain is not known, and high effort was tried only at global route.
Crosstalk is analysed by no check of this project.
