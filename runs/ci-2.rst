CI 2: clean checkout through placement, all steps passing
=========================================================

``.ci/run`` on a clean clone of commit 2bdd150 with an empty HOME took 9 minutes 45 seconds on
8 flow threads, and all nine steps passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 173 s
   floorplan: core side 2328.48 um at 54% utilization, die side 3114.72 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   place_repair: slow setup WNS 0.022 ns after repair
   report_timing: slow setup WNS -0.021 ns TNS -0.021 ns
   report_timing: slow hold WNS -0.474 ns TNS -30.205 ns
   report_timing: fast setup WNS 2.385 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.792 ns TNS -28.315 ns
   check_wns: PASS slow setup WNS -0.021 ns, bound -0.500 ns
   PASS utilization: 54.5% (cells 1431651 um2, macros 1520571 um2), target 54% (-2/+8)
   PASS scan_flops: 11088 scan flops, 0 plain flops left
   check_floorplan: 42 passed, 0 failed
   ci: 9 passed, 0 failed

The placed figures are the same as those of placement 4, whose constraints differed only on the
TAP reset, the mode pins and the EXTEST path. The only failing setup
endpoint is the output buffer's read enable from the BIST engine, 21 ps short. Hold is not
repaired before the tree. The fast-corner hold figure is set by the output bus, which is timed
against the forwarded clock's estimated 3.25 ns latency before the tree.

The layout picture ``runs/place.png`` is of this run's placed database. The standard cells
gather in the middle and east of the core and leave the area west of the lane macros and the
northeast corner empty, which the next pass should spread before routing.

Not run here: scan stitching, the clock tree, routing and every sign-off group that needs them.
