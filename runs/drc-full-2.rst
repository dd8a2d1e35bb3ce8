DRC full 2: the kit's whole deck on a release 1.1 layout (signoff-9)
=====================================================================

What was run
------------

``signoff/nokoue_pnc_drc_full.toml`` (the main configuration with ``decks.extra_rules`` true, see
``drc-full-1.rst``) on the trimmed final database of run signoff-9 and its filled GDS: route 8's
layout with decap, spare cells, both ECO passes and the final trim stage of commit 3596459, the
first release 1.1 layout that reached a GDS. From the checkout that built it:

.. code-block:: text

   signoff run signoff/nokoue_pnc_drc_full.toml --only drc -j 4 --out <scratch>/drc_full_sig9

It started at 14:15 UTC on 2026-12-26 (signoff 1.6d). The layout is not release 1.1's: that is
built by ``release-1.1.rst``'s run, and this record is the full deck on a layout with the same
kinds of new cells (decap before detailed routing, spare clusters, trim cells on free sites).

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8041 s
   SIGNOFF PARTIAL nokoue_pnc_drc_full (not signed off): 1 passed; not run: lock, design, ...

``report.json``: ``drc_violations`` 0; ``gds/wires`` (0 shapes of the database missing from the
GDS) and ``gds/cells`` (0 cells differ) pass, and ``deck`` ran 863 KLayout rules and density.
The command notes 979 markers inside black boxes where a bond pad meets its I/O cell (the kit's
cells, not counted), as on release 1.0. The run took 2 h 14 min against 4 h 28 min on release
1.0: this time the extra rules ran in six parts side by side (``extra0`` to ``extra5``), the
longest from 14:27 to 16:29. PARTIAL is the command's word for a run of one group with
``--only``; it signs nothing off.

What it shows
-------------

The decap (54,809 cells after both ECO passes) and its neighbours, the spare clusters and the
trim's cells on free sites break none of the kit's rules, extra rules included, on this layout.
It was not run on release 1.1's own GDS within this record.
