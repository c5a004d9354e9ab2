top-22: the flow of commit 7d7c27e
==================================

The build folder of top-21 with the scripts of commit 7d7c27e: the grid stage writes the bump feed
points and checks them against the committed copy (they matched), and the finish lists slew with
scan_en and scan_mode free of their case analysis. The top ran again from its grid stage. Not
signed off.

.. code-block:: text

   slew repair: 17 drivers sized up; after repair: no larger drive for rebuffer9118 (BUFx24), 2 sized up
   drc: 0 router markers
   6_FINAL clk_px slow setup WNS 2.9 ps; clk_px fast hold 11.5 ps; scan_clk shift_fast hold 10.0 ps
   electrical: 1 pin over a limit in every scene (u_top_regs.u_node.out_data_q[2] SI, 368.3 ps)
   TRUNK slow longest 257.8 ps (limit 250), spread 64.7 ps (limit 25): MISSED
   FAIL flat_setup_func_SS -43.9 ps; FAIL flat_hold_shift_SS -18.1 ps; FAIL flat_hold_shift_FF -23.2 ps
   PASS clk_px_insertion 510.6 ps; FAIL clk_px_skew 317.2 ps; partitions within 25.1 ps
   PASS clk_d2d 197.9 / 53.4 ps; gated 98.94%; SLVT 5.24%; utilization 58.8%; channels 11.88 um

The scan enable's tree, which sign-off of top-20 found over the slew limit, is sized here; one scan
input behind a BUFx10 on 68 um of wire stays over. A trial with the M8 and M9 mesh at a 10 um pitch
on this build (top-23, not in main) left 54 router markers, and its IR figure had not come in when
this record was written.
