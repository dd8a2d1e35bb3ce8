Route 13: route 12 built again on a new machine
===============================================

Route 13 builds route 12's RTL and flow again (commit 6fbc141; the stages to the routed database
have the flow files of commit 2d3685e), after the machine that held route 12's databases was
replaced and ``/var/cache`` came back empty. Its post-route stages and sign-off are in
``signoff-17.rst``.

How it ran
----------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in the working checkout (``build/``
a link to an empty folder under ``/var/cache``) from 23:37 UTC on 2026-12-29. The floorplan
stage ended at 23:40, global placement at 23:47, the placement stage at 23:50, the tree stage
at 00:00, the global route stage at 00:59 and the detailed route stage at 02:07 on 2026-12-30.

Figures
-------

Every figure below is equal to route 12's (``route-12.rst``):

- placement: ``block_diodes: placed 2518 diodes at block input pins and 502 at gates driven by
  blocks``
- tree stage: taps pass 4, 91 groups at 3.082 to 3.379 ns against 3.251 ns; TCK pass 4, 65
  groups at 3.335 to 3.433 ns; ``cts_repair`` slow setup WNS -3.172 ns before and +0.127 ns
  after, fast hold WNS -1.371 ns before and -0.012 ns after
- global route wire length 7,359,336 um, 184 overflows
- detailed route: antenna rounds of 487 diodes, then 10 violations and 21 diodes, then none;
  0 violations at the end, 5,386,340 um of wire and 725,774 vias

The routed database is therefore route 12's, and the strict check of route 12's routed
database (``route-12.rst``) describes it.

Stage times (``Elapsed time`` in the logs): global placement 379 s, tree 593 s, global route
3,563 s, detailed route with its antenna rounds 4,068 s, against route 12's 552, 944, 3,977 and
7,712 s at the same thread count on the machine before.
