Signoff 10: release 1.1's candidate run on route 9
===================================================

Signoff 10 is the release run of release 1.1's flow: route 9's routed database (``route-9.rst``,
clock tree attempt 3, decap and spare cells) through both ECO passes, the final trim stage, the
GDS, the whole ``signoff run`` with ``--record``, the hand-off views and the project's own
checks. It failed two sign-off groups and the own insertion check, so release 1.0 (commit
a9f6bdd) stays the release and this layout is not released.

How it ran
----------

The clone of route 9 (its stages to the routed database built from an empty ``build/`` at commit
53edf11) was fast-forwarded to commit fe72d01, whose later commits change only the ECO, its clock
balance, the trim stage, the Makefile's trim target and the specification; the stages before the
ECO have the same inputs in both. ``make signoff SIGNOFF_ARGS="--record -j 8"`` (``NUM_CORES``
8) started at 16:26 UTC on 2026-12-26 and was stopped after 4 minutes, inside the ECO's
extraction, to take the clock balance's new target (fe72d01); it started again at 16:33. The
flow part (ECO, second ECO pass, trim, final stage and GDS) passed at 18:24 after 111 minutes,
and the sign-off command started then beside the hand-off views and own checks.

Post-route stages
-----------------

Each line is the stage's own log. The ECO's figures are in its own view: slow corner on the
maximum rule set's capacitance raised by 12% for the fill, fast corner without fill.

.. code-block:: text

   eco:  before, slow setup WNS -0.312 ns TNS -0.373 ns, fast hold WNS -0.196 ns, slow hold WNS 0.115 ns
   eco:  design, 30 nets over a limit, 16 drivers buffered
   eco:  design, 75 macro inputs over 0.40 ns given a buffer at the pin
   eco:  hold mend round 0, 0 endpoints under 0.1 ns
   eco:  legalized, slow setup WNS 0.108 ns TNS 0.000 ns, fast hold WNS 0.100 ns, slow hold WNS 0.162 ns
   eco_clock: latest register sink 3.423 ns, 3.310 ns with the balance delay ahead of each point out, target 3.310 ns
   eco_clock: passes 1 to 3, 120 balance delays removed, 569 added
   eco:  clock, slow setup WNS 0.012 ns TNS 0.000 ns, fast hold WNS -0.091 ns, slow hold WNS -0.062 ns
   eco:  put back 55382 decap cells, left out 664 where changed cells stand
   eco:  2247 nets touched, 991 wires removed; the router left no marker

   eco2: before, slow setup WNS -1.349 ns TNS -22.435 ns, fast hold WNS -0.320 ns, slow hold WNS -0.129 ns
   eco2: design, 16 nets over a limit, 2 drivers buffered; 6 macro inputs given a buffer at the pin
   eco2: legalized, slow setup WNS 0.167 ns TNS 0.000 ns, fast hold WNS 0.100 ns, slow hold WNS 0.123 ns
   eco_clock: latest register sink 3.539 ns, 3.513 ns with the balance delay ahead of each point out, target 3.400 ns
   eco_clock: passes 1 to 3, 17 balance delays removed, 131 added
   eco2: clock, slow setup WNS 0.152 ns TNS 0.000 ns, fast hold WNS 0.047 ns, slow hold WNS 0.115 ns
   eco2: put back 55118 decap cells, left out 264; 1032 nets touched; the router left no marker

   eco_trim: before, slow setup WNS -0.489 ns, fast hold WNS -0.100 ns, slow hold WNS 0.106 ns
   eco_trim: 8 hold endpoints and 8 macro inputs to trim
   eco_trim: instruction bit 0 reaches the decode through idcode_version_decode_inv_0
   eco_trim: 771 double-width clock nets to be routed again; the router left no marker

The trim's eight hold cells (``sg13g2_dlygate4sd2_1``) went ahead of scan enable and data pins
at -0.10 to +0.06 ns; its eight ``sg13g2_buf_4`` went beside history bank 1's pins at 0.51 to
0.91 ns of slew, all on nets that the second pass had routed again round the bank. Read without
the fill, the second pass's database had +0.035 ns of setup in the flow's view, on scan enable
paths that the flow times at the functional period.

Verdict
-------

``build/signoff/parts/signoff.log`` of the run::

    FAIL  slack        70 of 72 items passed
        fail setup/func/slow_1p08V_125C: -0.11448 ns (at least 0), adc_main_data[7] to
             u_core/u_hilbert_iq/matched_product[13]$_DFF_PN0_/SCD; 1 of 23428 endpoints miss
        fail setup/mbist/slow_1p08V_125C: the same path
    FAIL  clocks       37 of 38 items passed
        fail port_skew/capture/slow_1p08V_125C/clk_core: 0.52056 ns (at most 0.5),
             u_core/u_adc_capture/word[20]$_DFF_PN0_/CLK at 2.438, mean 2.959; 17 of 51 port registers over
    OPEN  routing      5 of 6 items passed (the tool row top_layer, as in release 1.0)

    PASS  lock, design, size, structure, bench, antenna, equiv (6 of 6), placement, crossings,
          coverage, parasitics, electrical (37 of 37), corners, grid, constrained, exceptions,
          sdc, gatesim, power, macros, ir, mutants, rtl (6 of 6)

The verdict line::

    SIGNOFF FAIL nokoue_pnc (not signed off): 26 passed; failed: slack, clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

LVS passed 24 of 24 items and DRC 3 of 3 with 0 markers (the main deck, extra rules left out as
configured). ``--record`` wrote 16 figures to the clone's ``runs/signoff.csv``; that file is not
committed here, since ``runs/signoff.csv`` holds release 1.0's, the release.

.. list-table:: Sign-off figures, release 1.0 (sR) and signoff-10 (``report.json`` of each)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0
     - Signoff-10
   * - setup slack, slow corner, func and mbist / capture / shift
     - +0.022 / +0.022 / +7.208 ns
     - -0.114 / +0.087 / +8.280 ns
   * - hold slack, fast corner, func and mbist / capture / shift
     - +0.078 / +0.077 / +0.077 ns
     - +0.085 / +0.085 / +0.047 ns
   * - hold slack, slow and typical corners (worst mode)
     - +0.198 / +0.141 ns
     - +0.109 / +0.152 ns
   * - port skew (worst)
     - 0.215 ns
     - 0.531 ns
   * - clock slew, typical corner
     - 98.0 ps
     - 85.7 ps
   * - power at the typical corner, of which clock
     - 147.16 mW, 52.04 mW
     - 152.61 mW, 57.15 mW
   * - static IR drop, VDD
     - 0.711% (8.53 mV)
     - 0.727% (8.72 mV)
   * - cell area, placed cells
     - 1,656,143 um2, 103,368
     - 1,691,366 um2, 105,394
   * - signal wire
     - 5,052,557 um
     - 5,218,658 um
   * - timed endpoints, timing exceptions
     - 115,610, 25
     - 127,086, 24
   * - router violations, DRC markers, LVS
     - 0, 0, 24 of 24
     - 0, 0, 24 of 24

Causes
------

Setup: the failing path runs from the ADC pad, a scan input in test, through five
``sg13g2_dlygate4sd3_1`` to the scan data pin of chain 7's first flop, against the func mode's
10 ns maximum delay from clk_adc to clk_core. The ECO and trim sessions treated as false every
path from clk_adc through the ADC data pads to clk_core (commit 4e6619f). That was meant for the
ADC capture registers, which the implementation view clocks from both clocks, but it also hid
this real crossing into the core chains' first flops, so the ECO's hold repair padded it for
shift mode's hold without seeing its setup. Commit b55938f (after this run, not yet built) ends the
exception at the ADC capture registers' pins; read on route 9's routed database, the capture
words then leave the crossing's group and the core scan flops' paths (1.42 ns) stay in it.

Clock: the own insertion check reads clk_core 2.520 to 3.462 ns at the slow corner, skew
0.942 ns, against the 3.5 ns and 0.6 ns limits (route 9's routed database before the ECO:
2.436 to 3.301 ns). The earliest sinks are the main delay memory's clock pins (2.520 ns) and the
other macro taps, which the ECO's balance keeps ahead on purpose for the macros' hold; the
latest are a SPI tap gate's registers behind 1.075 ns of balance delay. The balance brought the
registers up to its target (3.310 ns, then 3.400 ns in the second pass, in its view with the
fill) and left the macros where they were, so the skew grew. The same lift of the registers over
the ADC capture registers, whose test clock comes through the ADC mux and is not a balance
point, gives the capture mode's port skew of 0.521 ns. Clock buffers and inverters: 4,448 on the
routed database, 5,127 on the final one (release 1.0: 4,800).

Own checks
----------

``build/signoff/parts`` of the same run:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - hand-off views
     - pass
     - every view written and checked, the spare list with 1,116 cells
   * - chain trace
     - pass
     - 10,952 scan flops and one lockup latch on 8 chains of 1,369
   * - scan shift
     - pass
     - hand-off netlist: every chain shifts its pattern through in exactly its length in both
       simulators
   * - four-state reset
     - pass
     - no output unknown after reset; the run with an unreset flop failed, as it must
   * - memory BIST (SVF)
     - pass
     - the SVF passed every macro and failed the stuck bit in macro 5 alone
   * - insertion and skew
     - **fail**
     - slow corner: clk_core 2.520 to 3.462 ns, skew 0.942 ns (limits 3.5 and 0.6 ns); clk_tck
       3.083 to 3.494 ns, skew 0.411 ns; clk_adc 1.879 to 2.009 ns; ADC sinks in shift and
       capture 2.607 to 2.737 ns. Fast corner: clk_core 1.135 to 1.601 ns, skew 0.467 ns
   * - utilization
     - pass
     - 59.2% (cells 1,691,366 um2, macros 1,520,571 um2), target 54% (-2/+8)
   * - signal layers
     - pass
     - no signal or clock wire above Metal5 in 103,395 routed nets
   * - output window
     - pass
     - the bus changes 1.048 to 3.336 ns (slow) and 0.217 to 1.310 ns (fast) after out_clk
   * - spare cells
     - pass
     - 46 clusters, 1,104 spare cells, 12,686 um2, IDCODE version 0x1 read from its ties
   * - test-mode power and drop
     - pass
     - typical corner, static drop on VDD: shift 68.6 mW, 0.299%; capture with a random load
       197.7 mW, 0.863%; capture with a zero load 122.6 mW, 0.568%; memory BIST 158.4 mW, 0.709%
       (release 1.0, test-power-3: shift 67.4 mW, capture 181.8 mW and 112.1 mW)
   * - launch droop estimate (``make droop``, decap required)
     - pass
     - densest nanosecond of rising edges at the capture launch: 679.9 pC; 708.9 mV without
       decap, 247.4 mV with the 1.790 nF of decap in the database (45,674 ``sg13g2_decap_8`` and
       9,444 ``sg13g2_decap_4``); every edge over the whole cycle 1,395.8 pC, 507.8 mV with
       decap. A bound: the grid's resistance, the package and the wells are left out

``signoff: 14 parts, 2 failed`` (the insertion check and the sign-off command's verdict); the
flow part took 111 minutes and the sign-off command 80.

Decap and spares in the final database: 55,118 decap cells (45,674 ``sg13g2_decap_8`` and 9,444
``sg13g2_decap_4``, 1.790 nF as measured per cell, 56,046 placed before detailed routing and 928
taken out beside cells that the ECO passes changed); 46 spare clusters with 1,104 cells,
12,686 um2, and the version ties.

Pictures
--------

``signoff-10.png`` and ``signoff-10-congestion.png`` are the final stage's pictures of this
run's final database (its ``final_all`` and ``final_congestion`` reports): the history banks
along the north edge with the northeast column, the lane and main-delay memories along the south
edge and the output buffer at the east; the congestion map is hottest in the channels between
the history banks and over the middle band.

Next
----

* Build again from the ECO with the narrowed exception (committed, not run).
* Balance the macro taps with the registers instead of keeping their whole lead, or keep the
  registers' target at the routed latest without the fill's 12%; balance the ADC test clock's
  feed with the port registers in capture.
* Run the kit's whole DRC deck on the released GDS (run on signoff-9's layout only,
  ``drc-full-2.rst``).
