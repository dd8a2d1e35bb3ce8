CI 3 and 4: scan chains in CI
=============================

``.ci/run`` on clean clones of commit 9ef2d4d (ci-3, 12 minutes 56 seconds) and commit fe01166
(ci-4, 12 minutes 16 seconds) passed all eleven steps, which now include the chain trace and its
failure on a chain with one link cut.

.. code-block:: text

   ci-4:
   PASS  bench        17 of 17 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 208 s
   report_timing: slow setup WNS 0.156 ns TNS 0.000 ns
   report_timing: slow hold WNS -0.403 ns TNS -27.314 ns
   report_timing: fast setup WNS 2.828 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.729 ns TNS -26.355 ns
   PASS utilization: 54.7% (cells 1444934 um2, macros 1520571 um2), target 54% (-2/+8)
   scan_chains: 10918 of 10918 scan flops and 1 of 1 lockup latches on chains, lengths 1364 to 1365
   ci: 11 passed, 0 failed

ci-3 placed at a density of 0.62 and read a slow-corner setup WNS of +0.182 ns, ci-4 at 0.50 and
+0.156 ns. ``runs/place.png`` is the placed chip of ci-4.
