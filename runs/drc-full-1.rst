DRC full 1: the kit's whole deck on release 1.0
===============================================

What was run
------------

The main sign-off configuration leaves the kit's extra DRC rules out, as the release bars do
above 10,000 cells. ``signoff/nokoue_pnc_drc_full.toml`` runs the same DRC with
``decks.extra_rules`` set to true. It includes the locked limits, repeats the three SRAM macros
and takes the layout from ``$results``, which defaults to the checkout's
``build/flow/results/ihp-sg13g2/nokoue_pnc/base``. An included file can't change a key that the
main configuration sets, so the variant can't simply include it.

This run used release 1.0's filled GDS and final database (run sR) from the checkout's root:

.. code-block:: text

   taskset -c 4-7 signoff run signoff/nokoue_pnc_drc_full.toml \
       -D results=<release 1.0 build>/flow/results/ihp-sg13g2/nokoue_pnc/base \
       --only drc -j 4 --out <scratch>/out-1.0

It started at 02:32 UTC on 2026-12-26 (signoff 1.6d), held to four cores. A first start without
the ``[[macro]]`` entries stopped after 22 s with ``error run: the layout holds macros with no
[[macro]] entry``, so the variant keeps them.

To run the full deck on your current build, use this from the checkout:

.. code-block:: text

   signoff run signoff/nokoue_pnc_drc_full.toml --only drc -j 4 --out build/signoff/drc_full

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16087 s
   SIGNOFF PARTIAL nokoue_pnc_drc_full (not signed off): 1 passed; not run: lock, design, ...

The run ended at 07:00 UTC after 4 h 28 min (``report.json``: ``drc_violations`` 0; items
``gds/wires`` and ``gds/cells`` pass, ``deck`` ran 863 KLayout rules and density). PARTIAL is the
command's word for a run of one group with ``--only``; it signs nothing off. The extra rules
found no marker in any of their six parts. The front-end part of the extra rules ran flat on one
thread for 15,226 s of the 16,087 s, so the full deck fits in no CI run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Deck part
     - Rules
     - Time
     - Markers
   * - main, front end
     - the release's front-end tables
     - 879 s
     - 0
   * - main, back end
     - the release's metal, via and pad rules
     - 832 s
     - 979
   * - main, wells
     - NWell and nBuLay
     - 1,067 s
     - 516
   * - density
     - the kit's density rules after fill
     - 2,043 s
     - 0
   * - extra 1
     - LU.a
     - 1,060 s
     - 0
   * - extra 2
     - LU.d
     - 1,406 s
     - 0
   * - extra 3
     - LU.d1
     - 1,327 s
     - 0
   * - extra 4
     - LU.c and LU.c1
     - 7,146 s
     - 0
   * - extra 5
     - M1 to M5 .c, .c1 and .d, metal fill, V1 to V4 .b1 and .c1, TopMetal fill, slits
     - 1,078 s
     - 0
   * - extra 0
     - 179 front-end rules
     - 15,226 s
     - 0

Markers
-------

Every marker found is also in release 1.0's run with the default deck, in the same
number. None of them is in the extra rules.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - Rule
     - Markers
     - Where
     - Cause
   * - Pad.fR_M2
     - 543
     - pad ring, x and y from 143 to 2,971 um, 24 on each of the 12 IOVdd and Vdd pads
     - the kit's bond pad against its own I/O cell, inside black boxes
   * - Pad.fR_TM2
     - 116
     - pad ring, same places
     - as above
   * - Pad.fR_M3, M4, M5, TM1
     - 80 each
     - pad ring, one on each of the 80 pads
     - as above
   * - NW.b1
     - 516
     - (975, 1,936) to (1,560, 2,719) um, 258 in each of the phase history macros
       ``bank[1]`` and ``bank[2]`` (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     - NWell spacing inside the kit's SRAM layout, a black box

The command notes the 979 Pad.fR markers and doesn't count them. It did not count the NW.b1
markers in release 1.0's run either, where drc passed with 0 violations, since they lie inside
the SRAM macros, which are black boxes.

What was not checked
--------------------

This is release 1.0's GDS. The places above come from the report databases and the placed GDS,
read by a short KLayout script outside the repository.
