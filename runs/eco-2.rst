ECO 2: keeping the ECO's new routes off the macros
==================================================

Route 6 and route 7 stopped in the post-route ECO with two Metal5 shorts over history bank 3
(``route-7.rst``). This record gives the cause, the fix of commit 0478c61, and the probe runs
that judged it. Every probe started from route 7's routed database (``5_route_routed.odb``, a
clean build of commit 0f22fbd, whose stages up to detailed routing have the same inputs as
commit 0478c61) with route 7's extracted parasitics, through the flow's ``run`` target in a
work folder of its own.

Cause
-----

Over a macro, Metal2 to Metal4 belong to the macro, so Metal5 is the only layer that a signal
can use there, and the macro grid's via stacks take about half of its tracks. Two nets that
cross each other over a macro therefore meet on one layer, where neither can pass the other.
The first detailed route sorts them out with every wire free. The ECO frees only the wires of
the nets that it changed, and in route 7 the incremental global route gave bank 3's read-data
net from ``A_DOUT[47]`` (on the bank's west edge) a path across the bank to its repair buffer
beyond the southeast corner. Two nets that already crossed the bank (``net6905``, from a buffer
west of the bank to a read-data register south of it, and ``net7159``, a fanout net across the
chip) stood in its way: routing the three nets again from the same guides, and then every net
whose pins came within 5 and 15 um, left the same shorts, since the guides still crossed.

Fix
---

Commit 0478c61 changes ``flow/eco.tcl`` in three ways:

* Before the incremental global route starts, a region adjustment of 1.0 closes Metal5 over each
  of the nine macros, 10 um in from each edge, so that a net that the ECO changes finds its
  global route around the macro; nets that the ECO leaves alone keep their wires there
  (``eco: Metal5 over 9 macros closed to the incremental global route``).
* The driver fix buffers every net over a limit again. Commit f16ade4 had left out every net
  whose pins' box reached over a macro, which on this database also left out 38 of the 46 nets
  over a limit (71 slew, capacitance and fanout violations in the flow's view, against 31).
* If markers remain after the antenna rounds, the first round routes their own nets again, and
  the next two rounds also free every net whose pins come within 15 um of the macro under the
  marker (within 15 um of the marker where no macro is).

Probe runs
----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Probe
     - Script
     - Result (the stage's own lines)
   * - A
     - commit f16ade4 plus the Metal5 closure, 4 threads
     - first detailed route 0 violations (7785, 921, 715, 26, 8, 8, 0 by iteration); stopped
       during its first antenna round (21 nets), once C had shown the same
   * - B
     - commit f16ade4 plus the macro-wide marker rounds, without the closure, 3 threads
     - first detailed route ended with 4 violations (7886, 967, 739, 100, 18, 18, 5, 5, 4 ...
       over 40 iterations), as in route 7's variant; antenna rounds 21 nets, then 2; its first
       marker round (505 nets over and beside bank 3 freed) was stopped in the router's pin
       access, before any iteration, to free the cores: the macro-wide rounds are untried
   * - C
     - the script of commit 0478c61, 4 threads
     - ``eco: the router left no marker`` after 80 minutes: first detailed route 0 violations,
       antenna rounds 25 nets (49 diodes), then 1 net (1 diode), then none

Probe C's repair, in the flow's view (the same as route 7's ECO up to routing)::

    eco: before, slow setup WNS -1.211 ns TNS -19.996 ns, fast hold WNS -0.050 ns, slow hold WNS 0.083 ns
    eco: before, 279 slew, capacitance and fanout violations
    eco: design, 46 nets over a limit, 33 drivers buffered
    eco: repaired, slow setup WNS -0.158 ns TNS -0.158 ns, fast hold WNS 0.100 ns, slow hold WNS 0.216 ns
    eco: repaired, 31 slew, capacitance and fanout violations
    eco: 737 nets touched, 452 wires removed

The ECO of the run of record, route-7e (``signoff-7.rst``), ran the same script at 8 threads
and logged the same lines, with the detailed route's violation counts per iteration
8155, 1022, 780, 88, 35, 33, 33, 0, then 760 to 0 and 68 to 0 in the two antenna rounds.

Second pass
-----------

Sign-off run sK read route-7e (``signoff-7.rst``) at setup -0.328 ns on 11 endpoints (lane 0's
``clear`` register into its write address, through a chain of fanout buffers) and hold
-0.022 ns at ``B_BIST_ADDR[3]`` of lane 1's memory, behind a wire buffer that the ECO had added,
where the ECO's own view had read +0.008 ns on clk_core and +0.100 ns. The ECO judges the nets
that it adds or changes by placement estimates, and the extracted wires of its new nets were
heavier. It also read 4 slow-corner slew pins, 10 capacitance pins and three history macro
outputs over their fast-corner limit, none of which the ECO's view had shown.

Commit 3411880 runs the ECO in two passes (``make eco``, then ``make eco2``): the second reads
the first pass's database (``5_route_eco1``) with that database's own extracted parasitics and
repairs it with the same script, so that only its own few changes are estimated. Run on
route-7e's database (the first pass of the record run, kept by content), it logged::

    eco: before, slow setup WNS -0.328 ns TNS -3.164 ns, fast hold WNS -0.090 ns, slow hold WNS 0.082 ns
    eco: before, 46 slew, capacitance and fanout violations
    eco: design, 15 nets over a limit, 2 drivers buffered
    eco: repaired, slow setup WNS 0.018 ns TNS 0.000 ns, fast hold WNS 0.100 ns, slow hold WNS 0.176 ns
    eco: repaired, 31 slew, capacitance and fanout violations
    eco: 79 nets touched, 52 wires removed
    eco: the router left no marker

Its view before repair read the same setup slack as sign-off (-0.328 ns), and its hold 0.068 ns
below sign-off's. The 31 violations left in its view are the 13 output pads' slew and
capacitance against their Liberty limits, which face the board (sign-off holds their load to
the delay tables' range), and five clock tree nodes over a fanout of 8 in the timer's count,
which takes antenna diodes as loads; sign-off counts diodes as capacitance and not as fanout. The detailed route went 4123, 412, 236, 26, 15, 15, 0, and one antenna round
(3 nets) 88 to 0, in 41 minutes at 8 threads, extraction included. The result, route-7f, is read
by sign-off run sL (``signoff-8.rst``).
