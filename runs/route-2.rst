Route 2: the flow's repair freed from the forwarded clock
=========================================================

Run route-1 left four faults that the layout, not the RTL, had to fix. This run rebuilt the chip
from synthesis with commit 057e3fb (``make gds``, 8 threads) and was read by ``signoff run
--only`` for the layout groups (run sA, without LVS, bench and the other source groups).

Causes and fixes
----------------

* The flow's repair after the tree stopped on the output bus. With the slow and fast corners in
  one session, the forwarded clock's latency mixes them, so the flow saw ``out_data`` 3 ns short
  in setup and 4.5 ns in hold, and ``repair_timing`` spent every pass there:

  .. code-block:: text

     cts_repair: before repair, slow setup WNS -2.982 ns, fast hold WNS -4.494 ns
     cts_repair: after repair, slow setup WNS -2.786 ns, fast hold WNS -4.546 ns

  The flow view now leaves the output bus to sign-off once the clocks are propagated. The lag
  ahead of the output pads is placed by script and was not moved.
* In shift and capture the ADC registers arrived 0.4 to 0.9 ns ahead of the core leaves (R8).
  The balance measured the ADC tree's latency from the mux's functional input, whose slow edge
  from the ADC clock pad added 0.7 ns. The ADC registers are now balanced through the test
  input with the mux held in test mode.
* DRC found 829 NW.b1 markers between history banks 1 and 2, which stood one site apart with
  their n-wells at their edges. They now stand 2.4 um apart.
* Shift and capture failed on paths that the scan protocol rules out: ``rst_n`` into the TAP
  and through the reset bypass, and the EXTEST register onto ``out_data``. The integration
  notes hold ``rst_n`` high, ``jtag_trst_n`` low and TCK stopped during scan test, and the test
  modes now say so by case analysis.
* The TCK leaves were no longer delayed to one another, since the TAP's clock pins broke the
  slew limit behind the delay buffers.

Results
-------

.. code-block:: text

   cts_repair: after repair, slow setup WNS 0.024 ns, fast hold WNS -0.085 ns
   Total          4457440        702413           15.76%             1 /  1 /  5
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Short
        srcs: net:u_core/u_phase_history/bank_address\[3\] net:u_core/u_phase_history/net11500
        bbox = (1326.0400, 2330.9000) - (1326.2400, 2331.1000) on Layer Metal5

Global routing ended with 5 overflows (route-1: 13) in 26 minutes. Detailed routing with two
rounds of antenna repair took 62 minutes and left one Metal5 short over bank 2 that 64
iterations did not clear. The GDS with seal ring and fill was written.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off item (slow corner unless named)
     - route-1 (signoff-2)
     - route-2 (sA)
   * - setup, func and mbist
     - -2.014 ns, 31 endpoints
     - -0.676 ns, 14 endpoints (SPI transmit shift)
   * - hold, func
     - -0.237 ns slow, -0.142 ns fast
     - -0.063 ns slow, -0.025 ns fast
   * - setup, shift
     - -7.830 ns (EXTEST to ``out_data``)
     - -2.254 ns (tester inputs into the boundary register)
   * - hold, shift and capture
     - -2.713 ns (scan inputs)
     - -2.469 ns (SPI and sweep inputs into their synchronisers)
   * - output setup, capture
     - -4.105 ns
     - -5.256 ns
   * - clock slew, typical
     - 429.6 ps, 32 TAP pins
     - 320.5 ps, 30 TAP pins
   * - port skew, capture
     - 0.617 ns
     - passes
   * - electrical, slow
     - 81 slew, 40 capacitance
     - 60 slew, 43 capacitance, 1 clock buffer with fanout 16
   * - grid
     - supply pins of the lag cells on no net
     - 11 of 11

What is still wrong and why:

* The scan inputs on the ADC bus now close hold, but the other tester inputs (``spi_sck``,
  ``spi_cs_n``, ``spi_mosi``, ``sweep_start``) reach their synchronisers' first stages with no
  delay against 3.5 ns of insertion. The flow view treats them as asynchronous and gives them no
  hold repair.
* In shift the tester inputs are captured by the boundary register on TCK. With TCK stopped
  those paths never switch, but the TAP's state is held only through its reset, which the
  timer does not follow, and the 10 ns crossing bound is spent by the 25% input budget alone.
* The TAP's boundary register sits beside its pads around the die, and the TCK tree reaches
  it with 320 ps of slew.
* Repair at global route placed wire buffers over the banks and the blocked column, and
  legalization moved one 439 um away; the nets behind them carry the slew and capacitance
  misses, together with the ``test_mode`` pad's output, which drives 24 loads unbuffered.

``route-2.png`` is the routed chip, as the flow's final report draws it.

Own checks on the final database and netlist (``scripts/signoff.sh``'s parts, run one by one):
chain trace PASS (10,918 flops and 1 lockup latch on 8 chains of 1,364 and 1,365), scan shift
simulation PASS in Verilator and Icarus, memory BIST PASS on all nine macros with the stuck bit
in macro 5 found, four-state reset PASS, utilization 58.1% (cells 1,627,758 um2, macros
1,520,571 um2), signal layers PASS. Insertion and skew, slow corner, extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - clk_core
     - ADC sinks on clk_core
     - clk_tck
   * - func, mbist
     - 3.299 to 3.664 ns, skew 0.365 ns
     - (on clk_adc)
     - 2.394 to 3.229 ns, skew 0.835 ns
   * - shift, capture
     - 3.235 to 3.664 ns, skew 0.428 ns
     - 3.235 to 3.435 ns, skew 0.199 ns
     - 2.394 to 3.229 ns, skew 0.835 ns

At the fast corner every group passes (clk_core 1.446 to 1.635 ns). Not run on route-2: LVS and
the source groups, which signoff-3 ran on route-3 with the same placement.
