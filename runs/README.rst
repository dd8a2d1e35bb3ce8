Runs
====

Each run that decided something has a record here. Timing is at placement with ideal clocks,
placement parasitics, scan flops, 5% derates and 0.3 ns setup uncertainty, read by
``scripts/report_timing.tcl``. Routing overflow and DRC counts come with routing, which has not
run yet. Runs cts-1 and cts-2 are read after the tree with propagated clocks, one corner at a
time.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 10 16 10 16

   * - Run
     - Commit
     - Stage reached
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Hold WNS slow / fast (ns)
     - Utilization
     - Outcome
   * - synth-1
     - de47a97
     - synthesis
     -
     -
     -
     -
     - 84,792 logic cells, LANES = 3
   * - place-0
     - 7ec8098
     - placement
     - -3.939
     -
     - -0.419 / -0.179
     - 54.2%
     - EXTEST bound too tight, rotator and CORDIC paths
   * - place-1
     - see record
     - placement
     - -3.675
     - -42.212
     - -0.410 / -0.164
     -
     - deskew tap select, output bus against the ideal clock
   * - place-2
     - see record
     - placement
     - -0.611
     - -18.312
     - -0.449 / -1.883
     -
     - datapath clear through weak buffer trees
   * - place-3
     - see record
     - placement
     - -1.204
     - -18.724
     - -0.474 / -1.788
     -
     - lane clear trees, no setup repair at placement
   * - place-4
     - see record
     - placement
     - -0.021
     - -0.021
     - -0.474 / -1.792
     - 54%
     - setup repair after placement, target met
   * - ci-1
     - 271d7e5
     - placement
     - -0.809
     - -11.945
     - -0.474 / -1.789
     - 54.5%
     - TAP reset timed against TCK, CI failed
   * - ci-2
     - 2bdd150
     - placement
     - -0.021
     - -0.021
     - -0.474 / -1.792
     - 54.5%
     - all CI steps pass
   * - cts-1
     - 9ef2d4d
     - global route, stopped
     - -2.789
     - -426.055
     - 0.094 / -0.232
     -
     - insertion 4.1 ns, global route not converging in the history channels
   * - ci-3
     - 9ef2d4d
     - placement, chains
     - +0.182
     - 0
     - -0.407 / -1.775
     - 54.7%
     - all CI steps pass with the scan chains
   * - cts-2
     - e3d18f3
     - global route
     - -2.663
     - -8.422
     - 0.058 / -0.177
     -
     - 271 overflows over banks 1 and 2
   * - ci-4
     - fe01166
     - placement, chains
     - +0.156
     - 0
     - -0.403 / -1.729
     - 54.7%
     - all CI steps pass at density 0.50
   * - cts-3
     - e3d18f3 with three channels
     - global route
     - -2.693 (flow)
     -
     -
     -
     - 492 overflows, not taken
   * - grt-4
     - see record
     - global route
     - -2.663 (cts-2)
     -
     -
     -
     - 247 overflows, no Metal5 reserve

``cell_counts.csv`` holds the per-unit counts of synth-1, and ``place.png`` the placed chip of
ci-4.
