Route 1: first detailed route, GDS and own checks on the final netlist
======================================================================

The run of record grt-7 was taken on to GDS: global route again with antenna repair left to
detailed routing (commit 767c934, ``make route`` then ``make gds``, 8 threads).

.. code-block:: text

   Metal5         1952726         77301            3.96%             2 /  0 / 13
   Total          4459705        700025           15.70%             2 /  0 / 13
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 282 antenna violations.
   [INFO GRT-0012] Found 13 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 48:34.18[h:]min:sec. CPU time: user 19517.17 sys 155.27 (675%). Peak memory: 6953964KB.

Global routing kept 13 Metal5 overflows at the bank pin edges, and the detailed router
resolved them: the first pass ended with no violation after 25 minutes. Two rounds of antenna
repair put in 451 diodes, and the last detailed route ended with no violation and no antenna
violation. Global route took 19 minutes, detailed routing with antenna repair 49 minutes,
the final report 6 minutes and the seal ring and fill 4 minutes.

Two faults of the netlist showed on the final database and were mended on it by script before
sign-off. Both are fixed in the flow for the next run (commits 9beb094 and the one of this
record):

* ``insert_buffer`` had given the output lag's 20 delay cells and their nets the same names,
  which no Verilog reader accepts. ``flow/net_names.tcl`` renamed 19 nets on the final
  database and the final netlist was written again.
* The chain trace stopped at the lag cells ahead of the scan outputs. It now steps through
  buffers and delay cells.

Own checks on the final database and netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figures
   * - chain trace (``scripts/scan_chains.tcl``)
     - PASS
     - 10,918 scan flops and 1 lockup latch on 8 chains of 1,364 and 1,365
   * - scan shift simulation (``scripts/sim_scan.sh``)
     - PASS
     - every chain shifts its pattern through in exactly its length, Verilator and Icarus
   * - memory BIST simulation (``scripts/sim_mbist.sh``)
     - PASS
     - all nine macros pass, the stuck bit in macro 5 is flagged alone
   * - four-state reset simulation (``scripts/sim_reset_x.sh``)
     - PASS
     - no output unknown after reset; the runs without reset and with an unreset flop fail
   * - utilization (``scripts/check_floorplan.tcl``)
     - PASS
     - 58.1% (cells 1,628,159 um2, macros 1,520,571 um2) on the 2328.48 um core
   * - insertion and skew (``scripts/clock_insertion.tcl``, extracted parasitics)
     - FAIL
     - see below

Insertion from the pads over every register and macro clock pin, with parasitics extracted from
the routed database:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - clk_core
     - ADC sinks on clk_core
     - clk_tck
   * - func, slow
     - 3.128 to 3.652 ns, skew 0.525 ns
     - (on clk_adc: 1.866 to 2.040 ns)
     - 3.121 to 3.501 ns, skew 0.380 ns
   * - shift and capture, slow
     - 2.715 to 3.652 ns, skew 0.938 ns
     - 2.715 to 2.889 ns
     - 3.121 to 3.501 ns
   * - func, shift and capture, fast
     - 1.195 to 1.694 ns, skew 0.498 ns or less
     - 1.195 to 1.280 ns
     - 1.369 to 1.536 ns

The slowest core sinks reach 3.652 ns, 0.152 ns over the target, and in the test modes the ADC
sinks arrive 0.4 to 0.9 ns ahead of the core leaves (review finding R8): the ADC test clock
leaves the centre too early. The forwarded clock reaches the ``out_clk`` pad input at 3.906 ns
at the slow corner. The TCK tree was balanced to the core's insertion, which no target asks for.
