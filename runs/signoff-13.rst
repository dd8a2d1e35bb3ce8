Signoff 13: route 10, the first whole sign-off of the mended sweep-end RTL
==========================================================================

Signoff 13 is ``make signoff`` on route 10's final database (``route-10.rst``), the first layout
of the RTL of commit 362ac28. It failed the electrical group on two input pads' core-side
slew, and that failure is mended by the trim of commit 3e8207b, which signoff 14 runs
(``signoff-14.rst``). Nothing of this run is signed off.

How it ran
----------

Route 10's clone, fast-forwarded to commit 383dba3 (records, README and the sign-off
configuration's ``patience = 8`` after 732017b; no stage's key changed), ran ``make signoff
NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` from 13:49 UTC on 2026-12-27. Every stage to the
final database was kept; the GDS with seal ring and fill was written again (the GDS step has no
key), and the sign-off command started at 13:58 beside the hand-off views and the own checks.
The command's verdict came at 15:12.

Results
-------

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, bench 17/17, equiv 6/6, crossings 23/23,
         antenna 1/1, coverage 7/7, placement 3/3, grid 11/11, parasitics 3/3, power 5/5,
         slack 72/72, corners 18/18, exceptions 3/3, clocks 38/38, constrained 33/33, sdc 44/44,
         ir 2/2, macros 15/15, gatesim 24/24, mutants 2/2, rtl 6/6, drc 3/3, lvs 24/24, goals 3/3
   FAIL  electrical   33 of 37 items passed, 1176 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_sck/p2c 1.35 ns (at most 1.2),
                u_pad_spi_cs_n/p2c 1.293 ns (at most 1.2)
           (the same two pins in shift, capture and mbist)
   OPEN  routing      5 of 6 items passed, 2450 s (top_layer: the 56 bond-pad ports, the tool row)
   SIGNOFF FAIL nokoue_pnc (not signed off): 27 passed; failed: electrical; open: routing;
         not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.088 ns (func, capture and mbist at the slow corner, history bank 1's
``A_DOUT[26]`` into its ``read_data[26]`` register), hold +0.086 ns (shift and capture, fast),
+0.097 ns (func and mbist, fast); port skew 0.199 ns; clock slew 99.3 ps; IR drop 0.743%
(8.9 mV); power 152.93 mW, clock 57.87 mW; DRC 0 violations; 105,751 placed cells, 59.33%
utilization; wire 5,345,803 um, 722,939 vias; mutants 86.7% (26 of 30).

Own checks (``build/signoff/parts``): handoff, scan-chains, sim-scan (all eight chains),
sim-reset, sim-mbist, clock-insertion, utilization, signal-layers, output-window, spares and
adc-exception passed. Clock insertion at the slow corner in func: clk_core 2.900 to 3.333 ns,
skew 0.433 ns (limits 3.5 and 0.6 ns); clk_adc 1.821 to 2.094 ns; clk_tck 3.192 to 3.466 ns.
The output bus changes 0.963 to 3.229 ns after out_clk at the slow corner and 0.188 to 1.273 ns
at the fast corner. The spare check found 46 clusters, 1,104 cells, IDCODE version 0x1. The
test-mode power part passed (shift 68.85 mW, VDD drop 0.303%; capture with random fill 188.44 mW,
0.875%; capture with zero fill 119.65 mW, 0.601%; memory BIST 159.81 mW, 0.752%), and so did the
droop part with decap required: with the 1,782 pF of decap in the database, the densest
nanosecond of rising edges at the capture launch (810.99 pC) gives 293.0 mV chip-wide against
823.2 mV without decap. All 15 parts but the sign-off command passed (``signoff: 15 parts, 1
failed``).

Cause of the electrical failure
-------------------------------

Each of the two nets runs about 600 um from its pad on the north edge to its synchroniser and
another 1,000 um south to a boundary-scan gate of the TAP (``u_core/u_jtag_tap/_0935_`` and
``_0931_``), with an antenna diode beside each gate. The ECO buffers a net over its limit beside
its driver, and skips pad drivers, since they stand in the ring. The trim's own view read 1.51
and 1.45 ns at those pins (sign-off read 0.89 times the view). Signoff-10's layout passed the
group. Its placement of these loads was not compared with route 10's.

The trim of commit 3e8207b gives the loads more than 200 um from the nearest load of such a pad
a ``sg13g2_buf_4`` placed beside that nearest load.

Setup goal
----------

The setup goal of +0.10 ns is missed by 0.012 ns at the worst endpoint. Its net from the repair
buffer ``wire22734`` (a ``sg13g2_buf_4`` beside the macro's pin on the macro's west edge) to
``wire22733`` below the macro spans 480 um, and its detailed route detours west to x = 373 um and
north to y = 2,752 um before coming back: 2,104 ohm and 0.49 pF in the slow extraction, 0.68 ns
of wire delay. No trim for it was made.
