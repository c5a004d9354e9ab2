port-final-06: partition on the frozen RTL
==========================================

The partition's RTL of commit 7a1535f, with the px reset echo buffer of commit b40b29a, from
synthesis to its routed views and GDS in the fresh build folder of run top-19.

.. code-block:: text

   cells 21835
   drc: 0 router markers
   antennas: 0 violations
   timing: 7_final slow clk_px setup worst 63.1 ps, tns 0.0 ps, hold worst 35.3 ps
   timing: 7_final fast clk_px setup worst 203.9 ps, tns 0.0 ps, hold worst 10.6 ps

Sign-off
--------

The whole run (port-final-06s, ``signoff run signoff/rap_port.toml -j 6 --record``, configuration of
commit d1817b1) started before ``make`` had written the partition's GDS, so drc and lvs stopped with
an error for the missing file. Gate-level simulation failed every run on a testbench check (remote
outputs quiet from the first edge of a power-up d2d reset, which random starts break), mended in
commit 9651310. Every other check passed; the mutant draw caught 24 of 30 with that bench.

.. code-block:: text

   PASS  placement, size, structure, design, equiv, grid, crossings, parasitics, electrical,
         corners, slack, rtl, routing, coverage, bench, exceptions, constrained, clocks, sdc,
         power, ir
   FAIL  gatesim      0 of 24 items passed (testbench check, see above)
   ERROR drc, lvs     there is no file build/port/rap_port.gds
   OPEN  mutants      80 %, 24 of 30 caught
   figures: setup +64.6 ps (func SS), hold +7.5 ps (shift FF), IR drop 0.25 %, utilization 59.2 %

The checks that failed were run again on the same layout (``--only gatesim,drc,lvs``, commit
9651310): all three pass.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
