top-37: the layout of run top-36 under the present limits, and the top's grid
===============================================================================

The limits changed after run top-36s: the top's cell limit is 102,800 (at most 154,200 at sign-off),
the static IR budget is 0.5% in the partition and 2.5% in the top, and the limits' ``macro_mw`` adds
only 0.6 mW to each 64x256, so every macro is analysed at its Liberty view's power at the workload
or at the specified figure, whichever is higher.

top-37l: the top-36 layout under the present limits
---------------------------------------------------

``signoff run signoff/rap_top.toml --only size,ir,goals`` on the build of run top-36 (commit
fc88fec's limits, layout unchanged):

.. code-block:: text

   FAIL  size   2 of 3 items passed
         fail pending/cells: nothing fails under the pending row rap_top:size:cells: remove the row
   OPEN  ir     0 of 2 items passed
         fail drop/VDD: 8.3183 % (at most 2.5), 52.4 mV at u_remote.u_return.g_part[0].u_line.u_macro
         fail drop/VSS: 6.7759 % (at most 2.5), 42.7 mV at u_remote.u_return.g_part[5].u_line.u_macro
   ERROR goals  this run measured no figure die_area_um2 (the goals need a whole run)

The cell count passes (51,202 against 154,200), so its pending row is gone. The total power in the
IR analysis falls from 201 to 173 mW. The die area of this layout is 131,952.7 um2 (run top-36s)
against the 132,000 um2 goal, and the partition's 6,879.9 um2 against 6,900; the goals item itself
ran only in whole runs.
