Clock tree 2 and global route 2: wider channels, density 0.50
=============================================================

The second run past placement (commit e3d18f3, ``make global-route``, 8 threads) had the
history channels at 200 um with 40 um behind the banks, and a placement density of 0.50. The
cells now spread over the free core, and only the channel between banks 2 and 3 fills up with
logic. Placed slow-corner setup WNS: +0.073 ns after the placement repair.

Timing after the tree and repair, one corner at a time:

.. code-block:: text

   report_timing: slow setup WNS -2.663 ns TNS -8.422 ns
   report_timing: slow hold WNS 0.058 ns TNS 0.000 ns
   report_timing: fast setup WNS 2.072 ns TNS 0.000 ns
   report_timing: fast hold WNS -0.177 ns TNS -1.151 ns
   report_timing:   (ports)                                   1 endpoints, worst -2.663 ns
   report_timing:   u_core/u_hilbert_iq                       15 endpoints, worst -0.498 ns
   report_timing:   u_core/u_hilbert_iq/u_stuff_clock_gate     1 endpoints, worst -0.664 ns
   report_timing:   u_core/u_spi_regs/...u_tap_clock_gate      3 endpoints, worst -0.070 ns

With scan enable no longer bounded as a crossing in the implementation view, the 490 FIFO and
ADC-capture misses are gone. What remains is ``spi_miso`` against its 30% output budget, some
Hilbert filter paths and clock-gate enables at the slow corner, and the output bus hold at the
fast corner (review finding R12).

Global route finished in 10.5 minutes with 271 overflows, where the first run had not converged:

.. code-block:: text

   Metal2          458238        171237           37.37%             0 /  1 /  3
   Metal3          915309        299508           32.72%             1 /  0 / 62
   Metal4         1131483        226338           20.00%             0 /  1 / 105
   Metal5         1596566        121543            7.61%             2 /  0 / 101
   Total          4101596        818626           19.96%             3 /  2 / 271
   [ERROR GRT-0116] Global routing finished with congestion.

Binned by 100 um, the remaining overflow lies over and beside banks 1 and 2 (x = 900 to 1900 um,
y = 1900 to 2500 um) on ``bank_read_data`` and ``bank_write_data``, which run between the two
pair channels. Blocking Metal5 over every macro, tried on the same database, raised the overflow
to 6,061 after three congestion iterations, so the nets must cross the banks there. The next
floorplan gives the history band three channels, with banks 1 and 2 facing the middle one, so
that no net crosses more than one bank.
