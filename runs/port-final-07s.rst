port-final-07s: the partition signed off on the mended RTL
==========================================================

The whole sign-off run of ``rap_port`` (``signoff run signoff/rap_port.toml -j 4 --record``) on the
tree of commit a4c46d1, whose partition RTL differs from that of run port-final-06r only in the
retry unit's comments, and whose bench holds the stale-return cases and the random-bank draws. The
partition's layout and views were built in an empty build folder at commit 5de1f45, whose partition
inputs equal those of a4c46d1; the top around it in the bench is the RTL of 038ebe3.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rap_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures: setup +64.6 ps and hold +7.5 ps (shift mode at FF), 21,831 cells, 59.2% utilization, 8.72
mW, static drop 0.25% (1.73 mV). A first run of the same partition on commit c483e25's bench failed
its design check (16 bench runs against sign-off's 12), which is why the stale-return cases now run
inside the run reset_px.
