Route 12: route 11 built again
==============================

Route 12 builds route 11's RTL and flow again (commit 2311ac8; the flow files are those of
commit 2d3685e), after a restart of the machine had emptied ``/var/cache`` and with it route
11's databases. Its post-route stages and sign-off are in ``signoff-16.rst``.

How it ran
----------

``make route NUM_CORES=12`` in the working checkout (``build/`` a link to an empty folder under
``/var/cache``) from 20:41 UTC on 2026-12-28. Synthesis and floorplan ended at 20:44, global
placement at 20:53, the placement stage at 20:57, the tree stage at 21:13, the global route
stage at 22:19 and the detailed route stage at 00:28 on 2026-12-29 (``stage route: done``).

Figures
-------

Every figure below that route 11 also reports is equal to route 11's (``route-11.rst``):

- placement: ``block_diodes: placed 2518 diodes at block input pins and 502 at gates driven by
  blocks``
- tree stage: taps pass 4, 91 groups at 3.082 to 3.379 ns against 3.251 ns; TCK pass 4, 65
  groups at 3.335 to 3.433 ns; ``cts_repair`` slow setup WNS -3.172 ns before and +0.127 ns
  after, fast hold WNS -1.371 ns before and -0.012 ns after
- global route wire length 7,359,336 um
- detailed route: antenna rounds of 305 violations and 487 diodes, 10 and 21, then none;
  0 violations at the end, 5,386,340 um of wire (Metal2 1,342,457, Metal3 1,936,981, Metal4
  1,377,754, Metal5 729,146 um) and 725,774 vias

Stage times (``Elapsed time`` in the logs): global placement 552 s, tree 944 s, global route
3,977 s, detailed route with its antenna rounds 7,712 s, against route 11's 504, 829, 3,865 and
7,919 s at the same thread count; the machine's load from other jobs differed between the runs.

No layout picture was made of route 12's routed database: route 11's (``route-11.png``) is of
a database whose figures above are all equal.
