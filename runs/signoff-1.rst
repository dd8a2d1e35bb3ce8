Sign-off 1: the whole run on route 1
====================================

``signoff run signoff/nokoue_pnc.toml`` ran on the routed layout of run route-1, with the
configuration of commit 9beb094, in every mode (func, shift, capture, mbist) at the slow,
typical and fast corners. The groups below had reported when the session had to land; the
KLayout DRC decks were still running after 90 minutes, so the run has no verdict line.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        17 of 17 items passed, 46 s
   FAIL  structure    5 of 6 items passed, 48 s
   PASS  placement    3 of 3 items passed, 198 s
   FAIL  crossings    3 of 6 items passed, 208 s
   PASS  coverage     7 of 7 items passed, 247 s
   PASS  antenna      1 of 1 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 365 s
   FAIL  grid         10 of 11 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  parasitics   3 of 3 items passed, 696 s
   FAIL  electrical   13 of 37 items passed, 711 s
   PASS  macros       15 of 15 items passed, 752 s
   FAIL  slack        53 of 84 items passed, 754 s
   PASS  power        5 of 5 items passed, 756 s
   ERROR ir           0 of 1 items passed, 758 s
   PASS  corners      18 of 18 items passed, 758 s
   PASS  exceptions   3 of 3 items passed, 891 s
   FAIL  clocks       33 of 38 items passed, 892 s
   PASS  constrained  33 of 33 items passed, 952 s
   PASS  sdc          44 of 44 items passed, 1040 s
   FAIL  routing      5 of 6 items passed, 1042 s
   FAIL  equiv        4 of 6 items passed, 1120 s
   FAIL  rtl          3 of 6 items passed, 1585 s
   PASS  lvs          24 of 24 items passed, 3666 s

Runs of single groups on the same layout followed:

* ``--only crossings,structure``, ``--only equiv`` and ``--only rtl`` with the crossing, lockup
  latch and inserted-scan entries of commit 7886cb2: all pass (crossings 23 of 23, structure
  7 of 7, equiv 11,088 registers and 2,532 macro inputs proved, rtl 7 of 35,940 points on random
  cycles).
* ``--only grid,ir`` on a copy of the database with the 20 output lag cells tied to the supplies
  (``global_connect`` with their hold released): grid 11 of 11, IR drop 0.70% (8.4 mV) against
  1.6%.
* ``--only slack,clocks,electrical`` with the output pads' board load listed under
  ``[[timing.macro_pin]]`` (commit of this record): the pad capacitance items are gone and the
  rest stands as below.

Slack, worst per mode over the three corners (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Mode
     - Setup
     - Hold
     - Worst paths
   * - func, mbist
     - -2.014 slow, +2.684 typical, +3.348 fast
     - -0.237 slow, -0.169 typical, -0.142 fast
     - lane 2 deskew tap select (31 endpoints); history write data into bank 2 (7)
   * - capture
     - -4.105 slow, +0.068 typical, +2.233 fast
     - -2.713 slow, -1.246 fast
     - scan-out flops to out_data against 30%; scan inputs to SCD
   * - shift
     - -7.830 slow, -3.144 fast
     - -2.713 slow, -1.246 fast
     - EXTEST register to out_data against 25% of 40 ns; rst_n into the TCK domain; scan inputs

Electrical: 81 pins over their slew limit at the slow corner (worst the ``test_mode`` pad's
output net, 2.201 ns against 1.2 ns) and 40 over capacitance (508 fF against 300 fF). Clocks:
32 TAP clock pins at 429.6 ps of slew at the typical corner, behind the chains of small buffers
that balanced TCK to the core, and port-register skew 0.617 ns in capture. The power group
passed, but its figure is written only into the run's final report, which the unfinished run
did not write, so it was not read. Routing: no router violation, no open, short or pin
outside the die; the top-layer item counts the bond-pad pins of the 56 signal ports on TopMetal2
(a tool row, ``scripts/check_signal_layers.py`` stands in).

Causes and next steps, each in ``signoff/pending``:

* The shift and capture misses come from constraints that still let TCK run during scan test
  and give the scan inputs no hold repair in the flow. The integration notes now require TCK
  stopped during scan test, and the flow SDC needs the shift-mode scan port timing.
* The lane 2 deskew tap select lost 2 ns between placement estimates and extraction: lane 2's
  logic is spread over the strips of lanes 1 and 2 (run grt-5's congestion showed it).
* The ADC test clock leaves the centre too early (R8), and the TCK balance is not needed.
* DRC has no count yet.
