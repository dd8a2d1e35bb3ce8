Route 9: release 1.1's build with clock tree attempt 3
=====================================================

Route 9 is the build of release 1.1 to the routed database: route 8's flow with clock tree
attempt 3 (``clock-4.rst``) in ``flow/clock_trunk.tcl`` and the IDCODE version decode reading
instruction bit 0 through an inverter in ``flow/spares.tcl`` (commit 53edf11).

How it ran
----------

A fresh clone of commit 53edf11, with ``build/`` a link to an empty folder, ran ``make route``
from 14:09 to 16:26 UTC on 2026-12-26 (``NUM_CORES`` 8): synthesis, floorplan, placement with
the spares, the tree, global and detailed routing. The release run then continued in the same
clone from the routed database (``release-1.1.rst``); no stage before the ECO has an input that
changed after 53edf11.

.. list-table:: Stage times, route 8 and route 9
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Route 8
     - Route 9
   * - global placement (3_3)
     - 441 s
     - 331 s
   * - tree stage (4_1)
     - not noted
     - 722 s
   * - global route stage (5_1), its timing repair
     - 3,479 s of repair, stalled at -1.155 ns
     - 2,086 s in all, 883 s of repair, closed at +0.100 ns
   * - detailed route stage (5_2), antenna rounds included
     - about 7,500 s
     - 4,721 s (first route 2,623 s, two antenna rounds)

Figures by stage
----------------

Timing is at the slow corner. The routed rows read the routed database before the ECO on the
ECO's own extraction (the maximum rule set's capacitance, no fill) with the kit's Liberty, in a
one-off OpenROAD session; the clock rows come from ``scripts/clock_insertion.tcl`` on the same
database and extraction, mode func.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 8
     - Route 9
   * - setup / fast hold after the tree's repair (flow view, both corners)
     - +0.102 ns / -0.782 ns
     - +0.223 ns / -0.527 ns
   * - tree stage's balance target (placement estimates)
     - 3.745 ns
     - 3.058 ns (taps 2.865 to 3.102 ns, 226 gate roots 2.859 to 3.102 ns)
   * - global route overflow (``-allow_congestion``)
     - 75
     - 88
   * - global route wire length
     - 7,136,416 um
     - 7,111,468 um
   * - setup / fast hold after the global route stage's repair (flow view)
     - +0.102 ns / -1.155 ns
     - +0.120 ns / +0.100 ns (155 hold buffers)
   * - largest legalization move: placement, tree, global route
     - 445.7, 412.3, 445.9 um
     - 445.7, 413.5, 449.7 um
   * - decap placed before detailed routing
     - 46,163 ``sg13g2_decap_8`` and 9,514 ``sg13g2_decap_4``, 655,356 um2
     - 46,494 ``sg13g2_decap_8`` and 9,552 ``sg13g2_decap_4``, 659,836 um2
   * - detailed route markers after the last antenna round
     - 0
     - 0
   * - routed database, setup WNS / TNS (extracted, before the ECO)
     - -0.172 ns / -0.249 ns
     - -0.160 ns / -0.160 ns (one endpoint, bank 3's ``read_data[20]``)
   * - same, in the ECO's view with the fill's 12%
     - -0.998 ns / -1.693 ns
     - -0.312 ns / -0.373 ns
   * - routed database, fast hold WNS (extracted, before the ECO)
     - -0.678 ns (ECO's view)
     - -0.196 ns
   * - routed database, clk_core insertion and skew (extracted, before the ECO)
     - 3.179 to 3.845 ns, 0.666 ns
     - 2.436 to 3.301 ns, 0.865 ns
   * - same, fast corner
     - not read
     - 1.072 to 1.624 ns, 0.552 ns
   * - routed database, clk_tck insertion (extracted, before the ECO)
     - 3.406 to 3.588 ns
     - 3.396 to 3.566 ns
   * - clk_core buffers and inverters, sinks
     - 5,158 and 11,086 (tree stage)
     - 4,448 and 11,205 (routed database)

Clock: the tree stage balanced to 3.058 ns, 0.69 ns earlier than route 8's 3.745 ns. Extracted,
the latest sink stands at 3.301 ns, inside the 3.4 ns goal, but the earliest at 2.436 ns, so the
skew before the ECO is 0.865 ns against the 0.5 ns goal and the 0.6 ns limit. The latest sinks
(history bank 1's read registers) sit behind 0.511 ns of balance delay, and the earliest (lane 1's
decimator) behind none: the balance on placement estimates padded the branches to taps that the
estimate read too late, as in release 1.0 and route 8. The tree goal (3.4 ns and 0.5 ns skew from
the tree stage on extracted wires) is missed on skew. Read in the ECO's view with the fill's 12%,
three northern taps (``clock_tap_0_4_1``, ``2_4_1``, ``3_4_1``) stand at 3.22 to 3.31 ns with no
balance delay to take out, so the ECO's balance targets 3.31 ns there (commit fe72d01).

Hold: attempt 3's gate roots took the stall out of the global route stage's hold repair. It spent
about 140 iterations at -0.325 ns on the same reset removal checks of the ADC capture registers
that stalled route 8 at -1.155 ns, then closed at +0.100 ns.

Global route: 88 overflows, all over the macros beside the banks' and lane memories' pin edges,
as in route 8; detailed routing closed them with no marker after two antenna rounds.
