port-final-05: partition with the retry order fix
=================================================

The partition's RTL with the retry pick's round-robin fix (commit 7f8c125) taken from synthesis to
its routed views, in a build folder of its own, with the stages of port-final-03.

.. code-block:: text

   cells 21859
   drc: 0 router markers
   antennas: 0 violations
   timing: 7_final slow clk_px setup worst 81.4 ps, tns 0.0 ps, hold worst 40.2 ps
   timing: 7_final fast clk_px setup worst 215.4 ps, tns 0.0 ps, hold worst 13.2 ps
   Design area 3875 um^2 59% utilization.

The fix costs nothing: setup is 33 ps better than port-final-03, which the changed logic and a new
placement give. This layout has not had a sign-off run; port-final-04's run is on the RTL before the
fix. Run top-16 is placed on its views.
