Fill 1: denser metal fill on route 2's layout
=============================================

Route 2's sign-off DRC (run sA) found Metal2 to Metal4 under 25% in 31 windows of 800 um over
the logic (MnFil.h): Metal2 15, Metal3 14 and Metal4 2. Over the logic the free space between
routed wires is too fragmented for the 3.5 and 4 um squares that the fill drew first, and what
they left took bars only in channels under 3 um and 1 um squares 1.42 um apart.

Read on route 2's unfilled GDS, in the window from (1200, 800) to (2000, 1600) um: Metal2 drawn
11.4% with 44.0% of the window free for fill (0.42 um from metal, opened to the 1 um filler
width), Metal3 14.7% and 38.8%, Metal4 11.4% and 57.6%. The old fill reached 16.3% on Metal2
there.

``scripts/finish_gds.py`` (commit 332e5d3) now fills what the squares leave with 4 x 2 um bars,
4 x 1 um strips and 1 um squares, each 0.42 um from its neighbours, in two passes a size.
On route 2's layout:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Fill, old script
     - Fill, new script
     - Lowest 800 um window inside the core, new
   * - Metal1
     - 20.4% of the die
     - 22.0%
     -
   * - Metal2
     - 18.7%
     - 24.5%
     - 27.8%
   * - Metal3
     - 10.0%
     - 17.2%
     - 30.3%
   * - Metal4
     - 14.5%
     - 23.8%
     - 37.9%

The window figures are area sums over 800 um windows stepped by 400 um, read by a KLayout
script outside the repository; they are not the deck's. The fill step took 500 s (275 s
before).

``signoff run --only drc`` on route 2's layout with the new fill (run sF, 51 minutes): the deck
ran 591 rules and density with no marker, GDS wires and cells match the database, and the
pending row for fill density no longer matched anything. The kit's extra rules were not run
(``decks.extra_rules`` is false above 10,000 cells).
