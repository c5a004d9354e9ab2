top-34 and top-34s: make signoff end to end
==========================================

`make signoff` ran as one command on commit 303a92b's tree (the flow of commit 8abf782 and the
testbench with the full-set retry at each port and the late response credit of idle_wake), at eight
threads, from an empty build folder. It rebuilt both levels to GDS (run top-34), ran the sign-off
command on the partition and then on the top (run top-34s), and then the project's own checks. It
started at 06:34 and ended at 08:59 UTC, with exit status 2, since the top is not signed off and
four own checks miss.

Layout
------

The layout equals that of runs top-32 and top-33, as the flow and its inputs are the same: the
partition's final setup +63.1 ps and hold +10.6 ps, the top's clk_px setup +4.2 ps, d2d +16.3 ps,
hold +10.0 ps, 30 cells swapped to SLVT on 23 paths, and no router marker at either level.

Sign-off
--------

.. code-block:: text

   rap_port  SIGNOFF PASS   26 checks passed
   rap_top   SIGNOFF OPEN   25 checks passed; open: size (1 of 2), ir (0 of 2), clocks (8 of 13), goals (1 of 2)

This is the first whole run of the top in which every check reported. Setup passes at every corner
in a whole run for the first time (+2.5 ps at SS on the d2d input rmt_rsp_data[270]), and so do
hold (+8.3 ps), routing (6 of 6 items), levels, lock, structure, bench, coverage, equivalence,
placement, gate-level simulation, mutants, LVS, DRC, power, electrical, parasitics, corners, grid,
crossings, exceptions, constraints, SDC and macros. The open items are those of run top-31s and are
in signoff/pending: the cell count (51,202 against 51,000), the static IR drop at the return
buffer's register files, the port register spread and the clock pin slew at TT, and the eight-set
lookup rate.

The figures that the run recorded are in runs/signoff.csv. The power figure rose from 131.5 mW
(top-31s) to 201.3 mW, and the power check passed. The report that would show the reason was lost
with the build folder and was not read.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - figure
     - result
   * - flat timing, func SS setup
     - -37.7 ps
     - miss
   * - flat timing, shift hold at SS and FF
     - -17.7 ps, -23.2 ps
     - miss
   * - flat timing, func SS hold and FF setup and hold
     - +38.6, +201.8, +10.0 ps
     - met
   * - clk_px insertion; skew over every register
     - 510.5 ps; 317.3 ps
     - met; miss
   * - clk_d2d insertion and skew
     - 197.9 ps, 53.4 ps
     - met
   * - clk_px registers behind a regional gate
     - 98.94%
     - met
   * - SLVT share; partition utilization; top channels
     - 5.25%; 58.8%; 11.88 um
     - met
   * - scan shift through the final netlists
     - 16 chains
     - met

The trunk report ran last. Its figures were not seen in the part of the log that was read, and
are taken from run top-32, whose layout this is (257.9 ps, 65.5 ps of spread at SS).

Not checked
-----------

The top's mutants check passed with survivors 7, 10, 14, 93 and 98. The build folder and the full
log of this run were lost with a restart of the machine, so no further figure can be read from it.
A continuous integration run of commit 1bc341c in a fresh clone passed.
