port-final-06r: the partition rebuilt and signed off in one run
=================================================================

The partition was built again from the committed files in an empty build folder (``make
final-port port-final-views``, commit b20690b, RTL 7a1535f) and gave the figures of port-final-06:
21,835 cells after synthesis, no router marker, no antenna violation, and the flow's final timing of
63.1 ps setup and 35.3 ps hold at SS, 203.9 ps setup and 10.6 ps hold at FF.

Its whole sign-off (``signoff run signoff/rap_port.toml -j 6 --record``, configuration of commit
b20690b) took about 40 minutes and passed; the recorded figures equal those of port-final-06s in
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, structure, design, lvs, placement, grid, rtl, routing, crossings, parasitics,
         electrical, corners, slack, equiv, bench, exceptions, constrained, clocks, sdc, coverage,
         power, ir, drc, gatesim, mutants
   N/A   frozen, rebuilt, antenna, macros, levels, goals, faults, record
   figures: bench_remote_gbps=32 bench_burst_eight_sets_rate=0.76 synth_cells=21835
            die_area_um2=6879.9 cell_area_um2=3835.3 power_mw=8.7247 period_ns=1.111
            setup_slack_ns=0.064646 hold_slack_ns=0.007493
   SIGNOFF PASS rap_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record
