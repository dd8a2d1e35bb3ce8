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

Strict check of the routed database
-----------------------------------

Before the ECO, route 12's routed database was written to a GDS without seal ring and fill in a
one-off session, and ``make antenna ANTENNA_GDS=`` read it (3 threads, 55 minutes). Twelve gates
on four nets were over 200:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Net's gate
     - Strict check
     - Layer
     - Router's check (+ the macro's own wire)
   * - lane memory 1, ``A_BIST_DIN[12]``
     - 210.3
     - Metal2
     - 188.1 (+ 20.6 = 208.7)
   * - lane memory 2, ``B_BIST_ADDR[0]``
     - 201.7
     - Metal2
     - 151.5 (+ 48.9 = 200.4)
   * - a register's D input, lane memory 2's ``read_data[26]``
     - 200.6
     - Metal3
     - 199.69
   * - six gates on ``u_core/u_hilbert_iq/wire27672``, a ``sg13g2_buf_8``'s A input among them
     - 200.5
     - Metal4
     - 200.0

The diodes beside the blocks therefore leave SRAM inputs over the limit where the routed wire
alone comes near it, because the macro's own wire adds up to 49 to the ratio; and the strict
check reads core gates up to 0.9 above the router's check. The trim of commit 6fbc141 acts on
both: a buffer ahead of each SRAM input whose router figure plus the macro's own wire is over
180, and antenna repair to 5% below the limit (``signoff-16.rst``).
