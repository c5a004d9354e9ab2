top-30: detoured nets routed again, setup repair with 15 ps in hand
===================================================================

The routed database of top-24 (the flow of commit f1231de) and a new finish (commit 14ab5fb):

- nets still over the slew listing after the drivers are sized, and routed over 1.5 times their pin
  box, lose their wires and are routed again within 1.2 times the box;
- setup repair on the extracted wires keeps 15 ps in hand instead of 5, still by sizing up only;
- a hold ECO round runs on the final extraction if any end is short of hold. None was here, so the
  round has not yet run on a layout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-24
     - top-30
   * - flow, setup WNS at SS (clk_px, clk_d2d)
     - +2.9, +8.8 ps
     - +4.2, +12.9 ps
   * - flow, hold WNS at FF (clk_px, clk_d2d)
     - +11.5, +10.0 ps
     - +11.5, +10.0 ps
   * - flow, pins over a slew limit in any scene
     - 1 (368 ps)
     - 0
   * - router markers
     - 0
     - 0
   * - sign-off, setup at SS (func)
     - -5.0 ps, 3 ends (top-24s)
     - -2.5 ps, 2 ends (top-30c)
   * - sign-off, worst pin slew at SS
     - 346 ps (top-24s)
     - 276 ps (top-30c)
   * - trunk, longest and spread at SS
     - 257.8, 64.7 ps
     - 257.9, 65.5 ps
   * - flat timing: func SS setup, shift SS and FF hold
     - -43.9, -18.1, -23.2 ps
     - -37.9, -17.7, -23.2 ps

.. code-block:: text

   slew repair: net9118 routed again, 297 um over a box of 79 um
   slew repair: net33398 routed again, 254 um over a box of 68 um
   drc: 0 router markers
   hold eco: worst hold 10.0 ps on the final wires
   6_FINAL clk_px slow setup WNS 4.2 ps; clk_d2d slow setup WNS 12.9 ps

Sign-off of top-30
------------------

Run top-30c is ``signoff run --only slack,electrical,clocks`` on this layout, in a folder of its own,
beside the whole run of top-24, with the configuration and pending rows of commit f1231de. It is no
sign-off.

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 3540 s
           fail pending/slew/func/SS: nothing fails under the pending row rap_top:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row rap_top:electrical:slew/shift/SS: remove the row
   FAIL  slack        44 of 45 items passed, 3541 s
           fail setup/func/SS: -0.002488 ns (at least 0), rmt_rsp_data[270] to u_remote.u_reset.outstanding[8]$_SDFF_PP0_/D; 2 of 25873 endpoints miss, by 0.003414 ns in all

Every slew item passes; the two failures of electrical are the pending rows of the pin that this
finish mended, which are removed with it. Hold passes in both modes at every corner.

The setup miss that remains is an input of the d2d side: rmt_rsp_data[270] reaches the counters
u_remote.u_reset.outstanding and u_remote.u_return.owed through a hold buffer and a chain of eight
full adders and majority cells, 418 ps of logic against the 415 ps that the 0.5 ns input budget, the
capture register's clock 43 ps before the mean and the uncertainty leave. The flow's own extraction
reads it 14 ps better than sign-off's, so the flow's 15 ps margin was not met on it: the full adders
have no larger size.
