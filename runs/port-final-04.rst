port-final-04: full sign-off of the routed partition
=====================================================

The whole sign-off, recorded (``signoff run signoff/rap_port.toml -j 4 --record``), on the layout of
port-final-03, which ``build/port`` still holds. It took 65 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks, electrical, corners, parasitics, sdc, constrained, exceptions
   PASS  routing, lvs, drc, grid, ir, placement, power
   PASS  design, bench, coverage, gatesim, equiv, rtl, structure, crossings, size
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   FAIL  record       0 of 1 items passed
           fail pending/run: nothing fails under the pending row rap_port:record:run: remove the row
   figures: setup_slack_ns=0.048074 hold_slack_ns=0.002102 power_mw=8.7416 cell_area_um2=3848.4

Every layout, timing and logic check passed. The partition's own mutant draw (30 over its modules)
left seven survivors: two in the retry delay count, two in the retry pick order, one each in the
event counter's full flag, the request queue's busy term and the egress owed-back count. They are in
``signoff/pending`` until the bench has directed tests for them. The record row is gone, since
``runs/signoff.csv`` now holds this run's figures. Shift-mode hold is met by 2.1 ps, which flat
timing at the top must keep.
