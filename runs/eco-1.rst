Post-route ECO on route 5, second version (route-5e)
=====================================================

Run route-5e ran the ``eco`` stage of commit 98f01ec again on route-5's routed database
(``5_route_routed.odb``, flow of commit 227d5c6), then fill, GDS and the whole ``signoff run``
(run sJ, ``runs/signoff-6.rst``). Synthesis to detailed routing were kept from route-5.

Why route 5's first ECO broke 30 clock nets
-------------------------------------------

Sign-off run sI found 30 clock nets in two or three pieces and 81 Min_Area markers, all on nets
with the double-width rule that ``flow/clock_trunk.tcl`` gives the trunk, the distribution
nodes, the gate roots and the output feed. A session that read the routed database before the
ECO (``5_route_routed.odb``) and the one after it (``5_route.odb``) and walked the wires of the
582 double-width nets found 517 of them with other wires after the ECO than before. The ECO had
not removed those wires itself: its detailed routing rerouted them in place and left stubs and
gaps that its own marker report (empty) did not show. The ECO now removes the wires of every
double-width net before detailed routing, so that they are routed whole from their guides, as
in the first detailed route::

    eco: 661 nets touched, 417 wires removed
    eco: 582 double-width clock nets to be routed again

Why route 5's first ECO put a weak buffer on 954 fF
---------------------------------------------------

The ECO session read the two SPEF files and no estimate, so the resizer warned
``EST-0027 no estimated parasitics. Using wire load models`` and judged every net that it
created by the wire load model, without wire. Design repair put ``fanout13293``
(sg13g2_buf_1) on a BIST compare net that crosses the die, and the setup path behind it read
-4.417 ns in sign-off. The ECO now runs ``estimate_parasitics -placement`` before reading the
SPEF files: the extracted parasitics replace the estimates of every routed net (the routed
view's slow setup WNS reads -1.683 ns with or without the estimates underneath, test session
``dbg_est``), and new or changed nets are estimated from their places.

With the estimates underneath, ``repair_timing`` stopped with
``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``
after about 77 iterations, twice (with ``global_route -start_incremental`` before and after
the estimates). Test sessions on the same database, each stopped after timing repair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Session
     - setup WNS after repair
     - hold buffers
     - outcome
   * - wire load models, all moves, sg13g2_buf_1 barred
     - -0.593 ns (route 5's first ECO: the same)
     - 86
     - ran through
   * - placement estimates, all moves
     -
     -
     - GRT-0703
   * - placement estimates, no buffer removal, no gate cloning
     - -0.237 ns
     - 90
     - ran through

The ECO takes the last row (``SKIP_BUFFER_REMOVAL`` and ``SKIP_GATE_CLONING`` set in the ECO
session only).

Further changes
---------------

* A second round of design, setup and hold repair follows legalization, since legalization near
  the history banks had moved a new buffer 257 um.
* Hold endpoints under 0.05 ns are mended by a delay cell where the setup slack exceeds 1.5 ns
  (0.06 ns and 1.0 ns from commit ef25daf).
* The stage stops when the router's last marker report is missing or holds a marker
  (``scripts/router_markers.tcl``, seen failing on two markers and on a missing report by
  ``make check-router-markers-bad``).
* ``scripts/signoff.sh`` stops when the flow fails, so that no sign-off run or record is made of
  a layout that the build did not finish, and the simulations read the hand-off netlist.

What the ECO did
----------------

Flow's view, slow setup and fast hold with the extracted parasitics (``5_4_eco.log``)::

    eco: before, slow setup WNS -1.683 ns TNS -34.506 ns, fast hold WNS 0.026 ns, slow hold WNS 0.080 ns
    eco: before, 271 slew, capacitance and fanout violations
    eco: 0 delay cells ahead of hold endpoints that repair left
    eco: legalized, slow setup WNS -0.237 ns TNS -0.387 ns, fast hold WNS 0.034 ns, slow hold WNS 0.216 ns
    eco: legalized, 73 slew, capacitance and fanout violations
    eco: repaired, slow setup WNS -0.184 ns TNS -0.184 ns, fast hold WNS 0.034 ns, slow hold WNS 0.216 ns
    eco: repaired, 73 slew, capacitance and fanout violations
    eco: 661 nets touched, 417 wires removed
    eco: 582 double-width clock nets to be routed again
    eco: the router left no marker
    eco: wrote 5_route.odb

Detailed routing started at 8,717 violations and ended at 0; antenna repair took three more
rounds (19, 4, 1, then 0 antenna nets).

The 73 violations left in the flow's view were the output pads' board load (13 pads), three
clock nodes' fanout, and nets whose extracted wires are far heavier than the resizer's
estimate: lane 1's angle bits driving the rotator 240 um away from a sg13g2_xnor2_1 (3.2 ns),
lane 0's deskew select, a deskew hold buffer on 468 fF, the history banks' read data and macro
outputs (``A_DOUT``, 70 fF against 64 fF). ``repair_design`` plans its buffers on estimated
Steiner wires and left those nets untouched. Commit 6f7677f therefore buffers the driver of each
net that stays over a limit on the extracted wires (a sg13g2_buf_8 beside the driver takes all
loads). In a test session on route 5's routed database (``ecotest_D``) that took the flow's view
from 73 to 29 violations, the rest being the 13 pads (twice) and the three clock nodes.

Sign-off's reading of this layout is in ``runs/signoff-6.rst`` (run sJ).
