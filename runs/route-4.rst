Route 4: test-mode constraints, TCK leaves, test_mode buffering and denser fill
================================================================================

Run route-2 left shift setup at -2.254 ns, shift and capture hold at -2.469 ns on the SPI and
sweep inputs, 320 ps of clock slew on 30 TAP clock pins, the ``test_mode`` pad output at 2.442 ns
of slew and 31 fill-density windows. This run rebuilt the chip from synthesis with commit
332e5d3 (``make gds``, 8 threads; the constraints changed, so every stage ran again) and was read
by ``signoff run --only slack,clocks,electrical,routing`` (run sG), by the whole ``signoff run``
(run sH, ``runs/signoff-4.rst``) and by the project's own checks.

Changes
-------

* Shift and capture hold the TAP controller in Test-Logic-Reset by case analysis on its state
  flops, as ``jtag_trst_n`` held low does on silicon, so the boundary register no longer captures
  the tester's inputs on a stopped TCK.
* The implementation view gives ``sweep_start``, ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` a
  clk_core input delay with no hold exception, so their paths into the synchronisers get hold
  repair; the 10 ns bound from the pin still limits their setup.
* ``flow/place_repair.tcl`` lifts the ``test_mode`` constant for one more design repair, which
  buffers the pad output's 24 loads.
* ``flow/clock_leaves.tcl`` splits every TCK leaf net whose registers span more than 120 um: 8
  nets, 27 buffers of ``sg13g2_buf_8`` in this run.
* The hold margin of the flow's repair rose from 0.05 to 0.1 ns.
* The metal fill takes 2 um bars, 1 um strips and 1 um squares at the filler space after the
  kit's squares (``runs/fill-1.rst``).

Flow
----

.. code-block:: text

   clock_leaves: 8 leaf nets split, 27 buffers added
   cts_repair: before repair, slow setup WNS -0.462 ns, fast hold WNS -1.447 ns
   [INFO RSZ-0032] Inserted 1070 hold buffers.
   cts_repair: after repair, slow setup WNS 0.050 ns, fast hold WNS -0.088 ns
   Total          4457440        707756           15.88%             2 /  0 / 27
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing took 27 minutes and ended with 27 overflows on Metal5 (route-2: 5). Its repair
met setup to -0.969 ns and hold to -0.201 ns on global-route parasitics. Detailed routing with
antenna repair took 93 minutes and ended with no violation and no antenna violation. The GDS
with seal ring and fill was written. ``route-4.png`` is the routed chip and
``route-4-congestion.png`` its congestion map, as the flow's final report draws them.

Sign-off on the routed layout (run sG, slow corner unless named)
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - route-2 (sA)
     - route-4 (sG)
   * - setup, func, capture and mbist
     - -0.676 ns, 14 endpoints
     - -0.638 ns, 22 endpoints, SPI receive to transmit shift
   * - setup, shift
     - -2.254 ns
     - passes
   * - hold, func and mbist
     - -0.063 ns slow, -0.025 ns fast
     - -0.087 ns slow, -0.082 ns fast, bank address into history bank 2
   * - hold, shift and capture
     - -2.469 ns (SPI and sweep inputs)
     - -2.336 ns slow, -1.086 ns fast (ADC scan inputs into the capture registers)
   * - output setup, capture
     - -5.256 ns
     - -5.008 ns slow, -0.422 ns typical
   * - clock slew, typical
     - 320.5 ps, 30 TAP pins
     - 229.4 ps, 12 clk_core pins; the TAP pins pass
   * - electrical, slow
     - 60 slew, 43 capacitance, ``test_mode`` 2.442 ns
     - 49 slew (worst 3.098 ns), 37 capacitance (worst 473.2 fF); ``test_mode`` passes
   * - routing, top layer
     - 56 bond-pad ports (tool row)
     - the same, tried again

What is still wrong and why:

* The shift and capture hold misses moved to the ADC scan inputs. The flow's design repair
  buffered the ``test_mode`` net, and the tree's balance script, which holds the ADC clock mux's
  select while it balances, then left its constant 0 on the new buffer's output instead of the
  pad pin (``4_cts.sdc`` holds both). After the tree the flow therefore saw the ADC registers on
  the ADC clock only and gave the scan inputs no hold repair against clk_core.
* The SPI register-read path misses setup in func by 0.638 ns on 22 endpoints.
* Slew and capacitance misses remain on long nets at the slow corner.

Own checks on the final database and netlist, run one by one as ``scripts/signoff.sh`` runs them:
chain trace PASS (10,918 flops and 1 lockup latch on 8 chains of 1,364 and 1,365), scan shift
simulation PASS in Verilator and Icarus, memory BIST PASS on all nine macros with the stuck bit in
macro 5 found, four-state reset PASS, utilization 58.3% (cells 1,639,397 um2, macros 1,520,571
um2), signal layers PASS. Insertion and skew, ``scripts/clock_insertion.tcl`` with extracted
parasitics, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - clk_core
     - ADC sinks
     - clk_tck
   * - func, mbist
     - 3.329 to 3.634 ns, skew 0.305 ns
     - on clk_adc, 1.711 to 1.898 ns
     - 2.397 to 3.277 ns, skew 0.880 ns
   * - shift, capture
     - 3.172 to 3.634 ns, skew 0.462 ns
     - 3.172 to 3.359 ns, skew 0.187 ns
     - 2.397 to 3.277 ns, skew 0.880 ns

At the fast corner every group passes (clk_core 1.382 to 1.617 ns, clk_tck skew 0.374 ns). The
TCK skew grew from 0.835 ns, since the split leaves add a buffer stage to 42 of the 170 TAP pins.
