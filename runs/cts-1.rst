Clock tree 1 and global route 1: stock tree, channel congestion
===============================================================

The first run past placement (commit 9ef2d4d, ``make global-route``, 8 threads) stitched the
scan chains, built the stock tree (``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``), read
the constraints again with the tree built, and repaired setup and hold at both corners.

Placed, with the chains stitched, the slow-corner setup WNS was +0.182 ns (TNS 0). The timing
after the tree and repair was read one corner at a time by ``scripts/report_timing.tcl`` with
``REPORT_TREE=1``, since the flow's two-corner session mixes the forwarded clock's latency
(there it showed output hold at -4.084 ns).

.. code-block:: text

   report_timing: slow setup WNS -2.789 ns TNS -426.055 ns
   report_timing: slow hold WNS 0.094 ns TNS 0.000 ns
   report_timing: fast setup WNS 1.958 ns TNS 0.000 ns
   report_timing: fast hold WNS -0.232 ns TNS -1.763 ns
   report_timing:   (ports)                                  1 endpoints, worst -2.789 ns
   report_timing:   u_core/u_sample_fifo                   490 endpoints, worst -1.513 ns
   report_timing:   u_core/u_adc_capture                    34 endpoints, worst -1.451 ns
   report_timing:   u_core/u_jtag_tap                        1 endpoints, worst -1.672 ns
   report_timing:   u_core/u_spi_regs/...u_tap_clock_gate    24 endpoints, worst -0.835 ns
   out_data[5] (output)   3.71    3.48   -0.23 (VIOLATED)     fast hold, clk_out

Findings:

* Insertion from the ``clk_core`` pad is about 4.1 ns at the slow corner against the 3.5 ns
  target, with about 0.9 ns between launch and capture leaves on the worst paths. The stock
  tree has no trunk from the northeast corner.
* ``spi_miso`` misses its 30% output budget by 2.789 ns: 4.15 ns of insertion, the register and
  the 5 pF pad leave no room. It needs the trunk and a port register near the tree's mean.
* The ADC-domain and TAP endpoints are scan-enable paths. In the implementation view
  ``scan_en`` is free and timed against ``clk_core``, so its paths to the ADC and TCK flops were
  bounded as crossings, which no mode has. The flow's view now false-paths them; the shift mode
  times them on ``clk_core``.
* Clock-gate enables miss by up to 0.835 ns, because the gates sit early on the tree.
* Output hold misses by 0.23 ns at the fast corner, as review finding R12 predicts without the
  deliberate data lag.

Global route did not converge. After about 40 minutes of extra iterations the run was stopped.
A separate global route of the same database with three congestion iterations gave:

.. code-block:: text

   Metal2          459056        154769           33.71%             0 /  3 / 436
   Metal3          914479        262163           28.67%             3 /  1 / 1239
   Metal4         1133496        203568           17.96%             1 /  3 / 4260
   Metal5         1595685        108260            6.78%             4 /  1 / 2257
   Total          4102716        728760           17.76%             8 /  8 / 8192

Binned by 250 um, the overflow lies at y = 1750 to 2250 um and x = 250 to 2000 um, in and
below the 90 um channels between the history banks, on the banks' data, address and BIST nets.
The placed picture also shows the cells packed into about 60% of the free core at a placement
density of 0.62. The next run widens the history channels to 200 um (40 um behind the banks)
and places at a density of 0.50.
