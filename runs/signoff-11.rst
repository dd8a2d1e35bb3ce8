Signoff 11: release 1.1's second candidate run on route 9 (sign-off command stopped by memory)
================================================================================================

Signoff 11 takes route 9's routed database (``route-9.rst``) through both ECO passes, the trim,
the GDS, the sign-off command, the hand-off views and the project's own checks, with the fixes
that signoff-10 called for: the ADC inputs' exception ending at the ADC capture registers
(b55938f), the ECO balance lifting the memory taps up to 0.40 ns below its target and moving
the ADC clock mux's test input with the taps (93557f4). The own insertion check failed on skew,
and the sign-off command was stopped by the kernel's out-of-memory killer after 23 of its groups
had passed, so this layout is not released and release 1.0 (commit a9f6bdd) stays the release.

How it ran
----------

Route 9's clone was fast-forwarded from fe72d01 to 93557f4, which changes only
``flow/eco_clock.tcl`` and the specification after route 9's stages.
``make signoff SIGNOFF_ARGS="--record -j 8"`` (``NUM_CORES`` 8) started at 20:23 UTC on
2026-12-26; the stages to the routed database were kept by their content keys, and the flow
part (ECO, second pass, trim, final stage, GDS) ended at 22:35 after 132 minutes. The sign-off
command then ran beside the own checks, and from 22:45 the kit's whole DRC deck
(``make drc-full``'s command, four threads) ran on the same GDS beside both. At about 22:59 the
kernel killed the sign-off command's process (15.8 GB resident) for want of memory, while the
test-mode power part had just started; its last group line was written at 22:59:30. The
sign-off command therefore wrote no verdict line and no ``report.json``, and ``--record`` wrote
nothing. The full DRC deck was stopped at about 23:00, once the insertion check had failed, and
had reported nothing.

Post-route stages
-----------------

.. code-block:: text

   eco:  before, slow setup WNS -0.312 ns TNS -0.373 ns, fast hold WNS -0.196 ns, slow hold WNS 0.115 ns
   eco:  design, 75 macro inputs over 0.40 ns given a buffer at the pin
   eco:  legalized, slow setup WNS 0.108 ns, fast hold WNS 0.037 ns, slow hold WNS 0.162 ns
   eco_clock: target 3.310 ns; ADC mux test input +4 buffers (541 sinks at 2.653 to 2.793 ns);
              memory taps +1 or +2 buffers in each of two passes; 120 removed, 596 added
   eco:  clock, slow setup WNS 0.012 ns, fast hold WNS -0.091 ns, slow hold WNS 0.122 ns
   eco:  2265 nets touched, 996 wires removed; the router left no marker

   eco2: before, slow setup WNS -1.230 ns TNS -21.626 ns, fast hold WNS -0.314 ns
   eco2: legalized, slow setup WNS 0.162 ns, fast hold WNS 0.032 ns
   eco_clock: latest register sink 3.539 ns, floor 3.514 ns, target 3.400 ns; 16 removed, 134 added
   eco2: clock, slow setup WNS 0.147 ns, fast hold WNS 0.036 ns, slow hold WNS 0.105 ns
   eco2: put back 55129 decap cells, left out 244; 1034 nets touched; the router left no marker

   eco_trim: before, slow setup WNS 0.008 ns, fast hold WNS -0.154 ns, slow hold WNS 0.100 ns
   eco_trim: 31 hold endpoints and 10 macro inputs to trim; 771 double-width clock nets routed
             again; the router left no marker

Sign-off command, as far as it ran
----------------------------------

``build/signoff/parts/signoff.log`` holds the groups that finished before the process was killed:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, antenna, equiv, crossings, coverage,
         parasitics, electrical (37 of 37), slack (72 of 72), corners, grid, exceptions,
         constrained, clocks (38 of 38), sdc, power, macros, gatesim (24 of 24), ir (2 of 2)

Not finished, so not judged on this layout: rtl, mutants, routing, drc, lvs and the record. The
two groups that failed in signoff-10 pass here: slack 72 of 72 (the narrowed ADC exception) and
clocks 38 of 38 (capture mode's port skew with the ADC feed moved).

Worst slack per mode and corner, from the command's own timing reports
(``timing/MODE/CORNER/sta.tsv``, the ``worst`` rows):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow: setup / hold (ns)
     - typical: setup / hold (ns)
     - fast: setup / hold (ns)
   * - func, mbist
     - +0.298 / +0.100
     - +2.540 / +0.142
     - +3.402 / +0.086
   * - shift
     - +8.282 / +0.100
     - +9.004 / +0.142
     - +9.372 / +0.073
   * - capture
     - +0.087 / +0.100
     - +1.918 / +0.142
     - +2.929 / +0.081

Against release 1.1's goals (setup at least +0.10 ns in every mode at the slow corner, hold at
least +0.05 ns at every corner): hold is met everywhere (worst +0.073 ns, shift, fast); setup is
met in func, mbist and shift and missed in capture by 0.013 ns, on chain 7's scan-out path from
``gen_lane[2].u_window_lane/u_deskew/queue[192]`` to ``out_data[7]`` against clk_out.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Figures
   * - hand-off views, chain trace, scan shift, four-state reset, memory BIST
     - pass
     - as in signoff-10
   * - insertion and skew
     - **fail**
     - slow corner: clk_core 2.738 to 3.487 ns, skew 0.750 ns (limits 3.5 and 0.6 ns). The
       earliest sinks are the ten output registers (2.738 to 2.767 ns), whose leaf no balance
       pass moved, then the lane memories (2.807 ns), the main delay memory (2.838 ns) and the
       history banks (2.861 ns); the latest a SPI tap gate's registers behind 1.090 ns of balance
       delay. ADC sinks in shift and capture 3.022 to 3.153 ns (signoff-10: 2.607 to 2.737);
       clk_tck 3.089 to 3.497 ns. Fast corner: clk_core 1.213 to 1.600 ns, skew 0.388 ns.
       5,146 buffers and inverters on the core clock
   * - utilization
     - pass
     - 59.2% (cells 1,691,805 um2)
   * - signal layers, spare cells
     - pass
     - no signal wire above Metal5; 46 clusters, 1,104 spares, 12,686 um2, version 0x1
   * - output window
     - pass
     - 1.048 to 3.337 ns (slow) and 0.217 to 1.310 ns (fast) after out_clk
   * - test-mode power and drop
     - pass
     - shift 68.58 mW, 0.299%; capture random 197.8 mW, 0.863%; capture zeros 122.64 mW,
       0.568%; memory BIST 158.4 mW, 0.710%
   * - launch droop estimate
     - pass
     - rising edges in the densest nanosecond 691.7 pC: 721.1 mV without decap, 251.6 mV with it

``signoff: 14 parts, 2 failed``: the insertion check and the sign-off command (exit 137).

Causes and what follows
-----------------------

The memory taps took the number of buffers rounded down, so they stopped up to one buffer short
of 0.40 ns below the target; and the output leaf's feed, ``clock_output_feed_2``, was never a
balance point (the ECO's point search matched taps, macro taps and gates by name, and the feed's
name matches none), so the output registers kept the tree stage's arrival while every tap rose
by about 0.35 ns. Commit 7f9e6cf makes the feed a point that moves like a tap, which moves the
forwarded clock with its registers, and rounds the memory taps' count to the nearest. On route
9's routed database its point search finds the feed with 10 register sinks at 2.785 to 2.816 ns
behind 9 balance delays.

Running the whole DRC deck beside the sign-off command and its test-mode power part took the
machine over its 47 GB: the sign-off command alone reached 15.8 GB. The deck is to run only after
the sign-off command has ended, or on a machine of its own.
