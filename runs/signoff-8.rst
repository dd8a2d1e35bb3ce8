Sign-off run on route 7f (sL)
=============================

Route-7f is route-7e's database (``signoff-7.rst``) with the second ECO pass of commit 3411880
(``eco-2.rst``, Second pass). ``make signoff SIGNOFF_ARGS="--record -j 8"`` ran in a working
tree of commit 0aa41d3 whose ``build/`` held route 7's stages up to detailed routing and
route-7e's first ECO pass, renamed to ``5_route_eco1`` (the name that the two-pass stage gives
it; the first pass's inputs are the same in both commits, so make kept it by content). Make ran
the second pass, the final stage, the GDS with seal ring and fill, the whole ``signoff run``
(which found and compared the locked limits: ``PASS lock``), the hand-off views and the
project's own checks. The pending file that it read held only the routing tool row.

This is not the release run that the hand-off asks for: no stage of it ran from an empty
``build/`` in a clean checkout, and the stages up to detailed routing come from route 7's clean
build of commit 0f22fbd.

Verdict::

    SIGNOFF OPEN nokoue_pnc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Figures and items
   * - lock, design, size, structure, bench, equiv, coverage, placement, crossings, antenna,
       grid, parasitics, gatesim, corners, macros, exceptions, constrained, sdc, ir, mutants,
       rtl, power, drc, lvs, goals
     - pass
     - LVS 24 of 24, DRC 3 of 3 (0 markers); 146.96 mW at the typical corner; static IR drop
       VDD 0.711% (8.53 mV), VSS 0.529%; 5,046,271 um of signal wire, 711,314 vias, 0 router
       violations, 0 opens and 0 shorts; utilization 58.5%
   * - slack
     - pass
     - 72 of 72 items: setup +0.018 ns at the slow corner in func, capture and mbist (shift
       +7.208 ns); hold +0.047 ns at the fast corner in every mode, +0.186 ns slow, +0.148 ns
       typical
   * - clocks
     - pass
     - 38 of 38 items: clock slew 97.9 ps at the typical corner against 150 ps; every port
       skew item within its limit
   * - electrical
     - pass
     - 37 of 37 items: no slew, capacitance or fanout pin over its limit at any corner, and
       the macros' input pins within theirs
   * - routing
     - open
     - only the tool row: ``top_layer``, 56 nets above Metal5, which are the signal ports whose
       only shapes are the bond pads' TopMetal2 pins; ``scripts/check_signal_layers.py`` stands
       in (below)

Figures that ``--record`` wrote: 88,339 synthesized cells (84,228 logic, 11,170 registers),
die 9,701,481 um2, cell area 1,653,604 um2, 115,610 timed endpoints, 25 timing exceptions,
lines and branches 100%, mutants 86.7% (control 90%). ``runs/signoff.csv`` holds them.

Own checks, ``build/signoff/parts`` of the same run (``signoff: 11 parts, 1 failed``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - hand-off views
     - pass
     - every view written and checked (list below)
   * - chain trace
     - pass
     - 10,952 scan flops and one lockup latch on 8 chains of 1,369
   * - scan shift
     - pass
     - hand-off netlist: every chain shifts its pattern through in exactly its length in both
       simulators
   * - memory BIST (SVF)
     - pass
     - hand-off netlist: the SVF passed every macro and failed the stuck bit in macro 5 alone
   * - four-state reset
     - pass
     - hand-off netlist: no output unknown after reset; the run with an unreset flop failed, as
       it must
   * - insertion and skew
     - **fail**
     - slow corner, every mode: clk_core 2.949 to 3.592 ns over 10,438 register and macro pins
       (10,979 in shift and capture), skew 0.643 ns, against 3.5 and 0.6 ns. Latest
       (``gen_lane[2]`` ``unwrapped[14]``): pad 0.434, trunk 0.687, leaf tree 0.735,
       distribution 0.873, balance delays 0.738, tap 0.125 ns; earliest: pad 0.434, trunk
       0.687, leaf tree 1.018, tap 0.600, clock gate 0.211 ns. clk_tck 2.872 to 3.314 ns (skew
       0.442 ns), clk_adc 1.853 to 1.955 ns, ADC sinks in shift 3.026 to 3.129 ns. Fast corner
       passes: clk_core 1.295 to 1.662 ns (skew 0.367 ns)
   * - utilization
     - pass
     - 58.5% (cells 1,653,604 um2, macros 1,520,571 um2), target 54% (-2/+8)
   * - signal layers
     - pass
     - no signal or clock wire above Metal5 in 102,090 routed nets (stands in for the routing
       tool row)
   * - output window
     - pass
     - the bus changes 1.168 to 3.360 ns (slow) and 0.267 to 1.294 ns (fast) after out_clk at
       the pins

Hand-off views that the run wrote to ``build/handoff`` (size in bytes, first 16 hex digits of
the SHA-256)::

    234671300 b8e423c9a87ed1e5 gds/nokoue_pnc.gds
        37954 6c8b4ffe07c26ca9 lef/nokoue_pnc.lef
        67055 96642d4301b760c3 lib/nokoue_pnc_fast_1p32V_m40C.lib
        67185 a4c58b06218859d6 lib/nokoue_pnc_slow_1p08V_125C.lib
        67052 156a269dd7f19df6 lib/nokoue_pnc_typ_1p20V_25C.lib
     29442944 bd64a337f2a272c5 netlist/nokoue_pnc.v
      1816012 c6ac89f104cfe324 scan/nokoue_pnc_scan_chains.txt
          124 6a90b851da5e420c sdc/capture.sdc
          118 03dfc5795c2aa072 sdc/func.sdc
          120 d4d81e5872c7ef3c sdc/mbist.sdc
        13475 ef9b7531593bc355 sdc/nokoue_pnc.tcl
        26068 f9196e6685db9e5d sdc/nokoue_pnc_flow.sdc
          120 ea229c28f7d85663 sdc/shift.sdc
    110388611 ef2a011483a60c7d spef/nokoue_pnc_fast_1p32V_m40C.spef
    110335848 1077fac376764c8a spef/nokoue_pnc_slow_1p08V_125C.spef
    110356793 e3990ef3663570cb spef/nokoue_pnc_typ_1p20V_25C.spef

What is left
------------

* The routing tool row (56 bond-pad ports), which the command cannot judge otherwise; the
  project's signal-layer check stands in and passes.
* The insertion and skew target at the slow corner. The latest sinks sit behind 0.738 ns of
  the tree's balance delays, the earliest behind a 0.600 ns tap. The tree stage balanced every
  tap and clock gate to 3.532 ns in its placement-estimate view (route 7's tree log: taps at
  3.350 to 3.530 ns, gates at 3.333 to 3.530 ns after four passes): the stage delays every
  branch to the latest tap, and that target already stood over 3.5 ns, with nothing in the
  stage that holds it under the insertion limit; the extracted wires then read 0.06 ns later
  still. Against route 5's
  reading of its routed database (``route-5.rst``: latest 3.430 ns with distribution 0.774 ns
  and balance delays 0.639 ns), the latest branch now has 0.873 and 0.738 ns. Which wires grew
  was not traced further. The ECO keeps the tree's cells, so the fix is a tree stage that
  balances with margin under 3.5 ns (or on wires nearer the routed ones), with a rebuild from
  the tree onward, which was not run.
* A release run from a clean checkout.
