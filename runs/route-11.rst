Route 11: diodes beside the hardened blocks
===========================================

Route 11 builds route 10's RTL (commit 362ac28) with a sg13g2_antennanp diode placed beside each
signal input of an SRAM macro or pad and beside each core-cell input that a macro or pad drives
(``flow/block_diodes.tcl``, commits 9ae04fa and 0afdaf1). The machine came with an empty
``/var/cache``, so every stage was built again from an empty ``build/``.

How it ran
----------

``make route NUM_CORES=12`` in the working checkout (``build/`` a link to an empty folder under
``/var/cache``) from 06:46 UTC on 2026-12-28. Synthesis and floorplan ended at 06:52 and
global placement at 06:59. The placement stage's first run (commit 9ae04fa) stopped at the
resizer: the diode settings, set when the hook was sourced inside a procedure, were local to
it. The second (commit 0afdaf1, settings global and each net's diodes read once) ended at
07:42; the tree stage at 07:56, the global route stage at 09:00 and the detailed route stage at
11:12 (``stage route: done``).

Placement stage::

   block_diodes: 2518 block input pins and 502 gates driven by blocks (30 clock-tree pins left
                 to the final trim), 3020 without a diode within 40 um
   block_diodes: placed 2518 diodes at block input pins and 502 at gates driven by blocks

Tree stage::

   clock_trunk: taps pass 4, 91 groups at 3.082 to 3.379 ns against 3.251 ns, 0 delay buffers
   clock_trunk: TCK pass 4, 65 groups at 3.335 to 3.433 ns against 3.433 ns, 0 delay buffers
   cts_repair: before repair, slow setup WNS -3.172 ns, fast hold WNS -1.371 ns
   cts_repair: after repair, slow setup WNS 0.127 ns, fast hold WNS -0.012 ns

Figures by stage
----------------

Timing is at the slow corner for setup and the fast corner for hold, in the flow's view. Route
10's figures are from ``route-10.rst``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Route 10
     - Route 11
   * - spare cells
     - 46 clusters, 1,104 cells, 12,686 um2
     - 46 clusters, 1,104 cells, 12,686 um2
   * - diodes placed before the tree
     - none
     - 3,020 (2,518 at block inputs, 502 at gates driven by blocks)
   * - global placement (3_3)
     - 385 s
     - 504 s
   * - tree stage (4_1)
     - 633 s (run 3)
     - 829 s
   * - setup / fast hold after the tree's repair
     - +0.110 ns / +0.070 ns
     - +0.127 ns / -0.012 ns
   * - global route overflow (``-allow_congestion``)
     - 172 (Metal5 124, Metal4 39, Metal3 8, Metal2 1)
     - 184 (Metal5 127, Metal4 46, Metal3 10, Metal2 1)
   * - global route wire length
     - 7,294,579 um
     - 7,359,336 um
   * - setup / fast hold after the global route stage's repair
     - +0.103 ns / +0.100 ns
     - -0.044 ns / -0.003 ns (repair's final rows)
   * - global route stage (5_1)
     - 3,346 s
     - 3,865 s
   * - largest legalization move: placement, tree, global route
     - 442.4, 402.3, 445.9 um
     - 442.4, 402.4, 445.9 um
   * - decap placed before detailed routing
     - 55,808 cells
     - 55,144 cells (45,571 sg13g2_decap_8, 9,573 sg13g2_decap_4, 648,265 um2)
   * - detailed route stage (5_2), antenna rounds included
     - 4,515 s (first route 1,853 s, three antenna rounds)
     - 7,919 s (first route 3,662 s; antenna rounds: 305 violations, 487 diodes; 10, 21
       diodes; 0)
   * - detailed routing
     - 0 markers, 0 antenna violations, 5,321,474 um of wire, 716,126 vias
     - 0 markers, 0 antenna violations, 5,386,340 um of wire, 725,774 vias

The global route stage's repair left -0.044 ns of setup at
``u_core/gen_lane[1].u_window_lane/u_rotator/z_register[12]`` and -0.003 ns of hold at
``u_core/u_spi_regs/freq[70]``; the post-route ECO reads the routed wires again. The rise in
overflow (184 against 172) and in detailed routing time was not analysed beyond the counts; the
diodes add 3,020 cells at the macro edges, where the macros' pin rows are.

``route-11.png`` is the routed database's layout picture (``scripts/layout_picture.tcl`` on
``5_route_routed.odb``).

The post-route stages and the sign-off of this layout are in ``signoff-15.rst``.
