Sign-off run on route 7e (sK)
=============================

Route-7e is route 7's routed database (a clean build of commit 0f22fbd, ``route-7.rst``) with
the one-pass ECO of commit 0478c61 (``eco-2.rst``). ``make signoff SIGNOFF_ARGS="--record -j 8"``
ran in a working tree of commit 0478c61 whose ``build/`` held route 7's stages, which make kept
by content (synthesis to detailed routing have the same inputs in both commits), and ran the
ECO, the final stage, the GDS with seal ring and fill, the whole ``signoff run`` and the
project's own checks. The ECO's router left no marker.

The working tree stood outside the project's home, where the sign-off command found no locked
limits to compare (``N/A lock``); the project's copy of the limits matched them when checked
by content beside the run. The pending rows that it read were those of run sJ.

Verdict::

    SIGNOFF FAIL nokoue_pnc (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Figures and items
   * - design, size, structure, bench, equiv, coverage, antenna, placement, parasitics,
       corners, crossings, grid, exceptions, constrained, gatesim, sdc, power, macros, ir,
       mutants, rtl, drc, lvs, goals
     - pass
     - LVS 24 of 24, DRC 3 of 3 (0 markers); 146.96 mW at the typical corner; static IR
       drop VDD 0.710% (8.52 mV), VSS 0.529%; 5,046,711 um of signal wire, 0 router
       violations; utilization 58.5%
   * - clocks
     - fail
     - only ``nothing fails under the pending row nokoue_pnc:clocks:slew/*: remove the row``:
       38 of 39 items pass, clock slew 97.9 ps at the typical corner against 150 ps (sJ:
       266.07 ps on route 5's tree)
   * - slack
     - open
     - setup -0.328 ns slow in func, capture and mbist, 11 endpoints, 2.314 ns in all, lane 0's
       ``clear$_DFF_PN1_`` into ``write_address[4]`` through a chain of fanout buffers;
       hold -0.022 ns fast in every mode, 1 endpoint, ``u_mbist`` ``bist_address[3]`` into lane
       1's ``B_BIST_ADDR[3]`` through the ECO's wire buffer ``wire13855``
   * - electrical
     - open
     - slow corner 4 slew pins (worst 2.546 ns against 2.507 ns, lane 1's rotator) and 10
       capacitance pins (388.6 fF against 300 fF, bank 2's ``read_data[59]`` register);
       ``A_DOUT[54]`` and ``A_DOUT[47]`` of history bank 3 at 82.56 and 80.67 fF against 64 fF
       at the fast corner; no fanout or macro input pin item fails
   * - routing
     - open
     - only the tool row: 56 nets above Metal5, the bond-pad ports on TopMetal2, again with
       signoff 1.6d

Figures that ``--record`` wrote: 88,339 synthesized cells (84,228 logic), die 9,701,481 um2,
cell area 1,653,094 um2, 115,610 timed endpoints, 25 timing exceptions, clock latency
3.073 ns (mean of clk_core's port registers, slow, func).

Cause of the slack and electrical misses: the ECO judged its new and changed nets by placement
estimates, and their extracted wires were heavier; its own view had read clk_core at
+0.008 ns, fast hold at +0.100 ns and none of these slew or capacitance pins. The second ECO
pass of commit 3411880 reads them on extracted wires (``eco-2.rst``, Second pass).

Own checks, ``build/signoff/parts`` of the same run:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - hand-off views
     - pass
     - every view written and checked
   * - chain trace
     - pass
     - 10,952 scan flops and one lockup latch on 8 chains of 1,369
   * - scan shift, memory BIST (SVF), four-state reset
     - pass
     - hand-off netlist; the SVF failed the stuck bit in macro 5 alone
   * - insertion and skew
     - fail
     - slow corner, every mode: clk_core 2.952 to 3.592 ns over 10,438 register and macro
       pins, skew 0.640 ns, against 3.5 and 0.6 ns; the latest, lane 2's registers, through
       0.871 ns of distribution and 0.738 ns of balance delays, the earliest through 0.599 ns
       of tap; clk_tck 2.876 to 3.319 ns (skew 0.443 ns), clk_adc 1.853 to 1.955 ns, the ADC
       sinks in shift 3.026 to 3.129 ns; fast corner passes (clk_core 1.296 to 1.664 ns)
   * - utilization, signal layers
     - pass
     - 58.5% (cells 1,653,094 um2, macros 1,520,571 um2); no signal or clock wire above Metal5
   * - output window
     - pass
     - the bus changes 1.168 to 3.360 ns (slow) and 0.267 to 1.293 ns (fast) after out_clk at
       the pins

The insertion and skew miss is the tree of route 7 (the 120 um leaf spans of commit 6f7677f,
which took the typical-corner clock slew from 266.07 to 97.9 ps); route-5e's tree gave
2.917 to 3.448 ns and 0.531 ns. The ECO keeps the tree's cells (it only routes the double-width
clock nets again), so the fix lies in the tree stage, which was not rebuilt.
