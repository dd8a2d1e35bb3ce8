Route 6
=======

Route 6 rebuilt the chip from synthesis at commit ef25daf (route 5's flow with the tree's
120 um leaf spans that count the driver, and the ECO of commits 98f01ec, 6f7677f and ef25daf),
8 threads, in a working tree of its own. It reached the ECO's routing and stopped there: the
stage ends with an error when the router leaves a marker, and two Metal5 shorts were left. No
GDS was written and no sign-off run was made. The build machine was replaced before the
database could be read again, so the figures below are the stage logs' lines as noted during
the run; the logs themselves are not kept.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Result
   * - tree
     - 178 leaf nets split with 394 buffers (route 5: 82 and 182);
       ``cts_repair: after repair, slow setup WNS 0.043 ns, fast hold WNS -0.575 ns`` (the ADC
       capture registers in the flow's mixed-mode view)
   * - global route
     - 39 overflows; hold -0.067 ns (flow)
   * - detailed route
     - 0 violations, 81 min
   * - ECO, repair
     - before: slow setup WNS -1.211 ns, fast hold WNS -0.050 ns, 279 slew, capacitance and
       fanout violations; the driver fix buffered 33 of 46 nets; after legalization and the
       second repair: slow setup WNS -0.158 ns, fast hold WNS +0.100 ns, 31 violations (26 pad
       lines with the board load and 5 clock nodes whose extra loads are antenna diodes); 737
       nets touched, 583 double-width clock nets routed again
   * - ECO, routing
     - the antenna rounds ended with two Metal5 shorts; routing the two shorts' own nets again
       gave three; the second round was still running when the session ended

What it decided
---------------

Routing only the nets named in a marker again gives the router the same neighbours to work
around, and it left the shorts in place. From commit 0f22fbd the ECO's third and fourth marker
rounds also remove the wires of every routed net whose pins come within 5 um, then 15 um, of a
marker, so that the neighbours are routed again with them. The procedure was run on a fake
marker in the middle of a small routed test block (the flow's own example design): 40 nets
freed, routed again, no marker left. It has not yet been seen on a real marker of this chip.
