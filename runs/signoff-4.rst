Signoff 4: the whole sign-off run on route 4
============================================

``signoff run signoff/nokoue_pnc.toml --record -j 8`` on route-4's layout (commit 332e5d3; the
pending list of commit cc6324e), run sH, 76 minutes, in every mode at the slow, typical and fast
corners:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3332 s
   PASS  lvs          24 of 24 items passed, 4333 s
   OPEN  routing      5 of 6 items passed, 1678 s
   OPEN  slack        55 of 72 items passed, 1203 s
   OPEN  clocks       34 of 38 items passed, 1292 s
   OPEN  electrical   1 of 37 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1459 s
   SIGNOFF OPEN nokoue_pnc (not signed off): 25 passed; open: routing, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every failing item of the open groups falls under a row of ``signoff/pending``. The failing items
of slack, clocks and electrical are the same as in run sG on the same layout.

Worst slack in ns by mode and corner (a number with endpoints and TNS is a miss):

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 20 14 14

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - func
     - slow_1p08V_125C
     - -0.638, 22 endpoints, TNS -4.277
     - -0.087, 4 endpoints, TNS -0.2301
     - 1.271
     - 1.148
   * - func
     - typ_1p20V_25C
     - 2.411
     - -0.083, 6 endpoints, TNS -0.1766
     - 2.780
     - 0.527
   * - func
     - fast_1p32V_m40C
     - 3.639
     - -0.082, 7 endpoints, TNS -0.3173
     - 3.463
     - 0.230
   * - shift
     - slow_1p08V_125C
     - 7.728
     - -2.336, 30 endpoints, TNS -39.04
     - 12.803
     - 7.489
   * - shift
     - typ_1p20V_25C
     - 8.682
     - -1.536, 36 endpoints, TNS -27.5
     - 16.200
     - 4.408
   * - shift
     - fast_1p32V_m40C
     - 9.237
     - -1.086, 40 endpoints, TNS -21.61
     - 17.964
     - 2.894
   * - capture
     - slow_1p08V_125C
     - -0.638, 22 endpoints, TNS -4.277
     - -2.336, 30 endpoints, TNS -39.04
     - -5.008, 10 endpoints, TNS -40.69
     - 7.499
   * - capture
     - typ_1p20V_25C
     - 3.574
     - -1.536, 36 endpoints, TNS -27.5
     - -0.422, 2 endpoints, TNS -0.5849
     - 4.408
   * - capture
     - fast_1p32V_m40C
     - 4.000
     - -1.086, 40 endpoints, TNS -21.61
     - 1.974
     - 2.894
   * - mbist
     - slow_1p08V_125C
     - -0.638, 22 endpoints, TNS -4.277
     - -0.087, 4 endpoints, TNS -0.2301
     - 1.271
     - 1.148
   * - mbist
     - typ_1p20V_25C
     - 2.411
     - -0.083, 6 endpoints, TNS -0.1766
     - 2.780
     - 0.527
   * - mbist
     - fast_1p32V_m40C
     - 3.639
     - -0.082, 7 endpoints, TNS -0.3173
     - 3.463
     - 0.230

The shift and capture hold misses are the ADC scan inputs into the capture registers
(``adc_main_data[12]`` to ``u_adc_capture/word[27]`` worst); the func and mbist hold misses are
the history bank address into bank 2's macro; setup misses are the SPI receive shift to the
transmit shift; output setup in capture is the scan-out flops to ``out_data`` through the 5 pF
pads. ``jtag_tdo``, timed against the falling TCK edge, is the worst output of shift's output
setup and of shift's and capture's output hold, and passes there (review finding R13).

Other groups: IR drop VDD 0.706% and VSS 0.540% (at most 1.6%); LVS compared 591,813 instances,
101,955 nets and 60 ports with no fault; DRC ran 591 KLayout rules and density with no marker
(the kit's extra rules are not run above 10,000 cells); antenna 0 nets; coverage 100% of 1,512
lines and 625 branches; mutants 26 of 30 and 17 of 20 caught; power 147.7 mW on the workload at
the typical corner. ``runs/signoff.csv`` holds the figures that this run recorded.
