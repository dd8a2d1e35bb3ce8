Route 3: ECO after detailed routing, not taken
==============================================

Route 3 is route 2 with a timing and electrical ECO after detailed routing (commit 135eb1f,
``flow/eco.tcl`` of that commit as the detailed-route stage's POST hook, 8 threads). It was read
by a whole ``signoff run`` in every mode (run sB) and was not taken, because the rerouting
left Min_Area markers that route 2 does not have.

The ECO first ran in a session of its own on the routed database of route 1. The router then
misread the wires that start at the macro pins as diagonal (DRT-1010), and with those 2,583
nets left to route again it started from 693,334 violations. It was moved into the detailed-route
session, after the antenna repair, where the router reruns as it does for antenna diodes.

.. code-block:: text

   eco: before the ECO, slow setup WNS 0.060 ns TNS 0.000 ns, slow hold WNS -0.061 ns, fast hold WNS -0.076 ns
   eco: before the ECO, 50 slew and 30 capacitance violations
   eco: after repair, before legalization, slow setup WNS 0.060 ns TNS 0.000 ns, slow hold WNS 0.078 ns, fast hold WNS 0.051 ns
   eco: 149 nets rerouted
   eco: 2 nets of the router's last violations rerouted
   eco: after the ECO, slow setup WNS -0.024 ns TNS -0.041 ns, slow hold WNS 0.041 ns, fast hold WNS 0.001 ns
   eco: after the ECO, 43 slew and 26 capacitance violations

These are the flow view's figures (slow and fast in one session). Sign-off read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.73149 ns, ... 45 of 23166 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.004778 ns, ... 1 of 23118 endpoints miss
   fail rules/Metal_Spacing/Metal2: 8
   fail rules/Min_Area/Metal2: 24734
   fail rules/Min_Area/Metal3: 2703
   fail rules/Min_Area/Metal4: 849

Against route 2 the ECO brought functional hold from -0.063 ns to -0.005 ns, made setup worse
(-0.676 to -0.731 ns), barely moved the slew and capacitance counts (repair_design leaves the
pad output and the wire buffers over the banks), and did not clear the Metal5 short over bank 2,
which the router left again after 64 iterations. The detailed route that followed the repair
dropped minimum-area patches on 28,286 places. Making the ECO route only the touched nets, and
checking the routing group before the GDS, is open for the next pass.
