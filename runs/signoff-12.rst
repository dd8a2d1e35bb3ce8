Signoff 12: release 1.1's third candidate layout, timing and clocks only
=========================================================================

Signoff 12 takes route 9's routed database (``route-9.rst``) through both ECO passes, the trim,
the final stage and the GDS with commit 7f9e6cf, whose ECO balance also moves the output leaf's
feed with the taps and rounds the memory taps' buffers to the nearest (``signoff-11.rst`` gives
the cause). Only the sign-off command's slack and clocks groups and the own insertion check have
been run on it: it is not a sign-off run, and release 1.0 (commit a9f6bdd) stays the release.

How it ran
----------

A fresh clone of commit 7f9e6cf, its ``build/`` holding a copy of route 9's flow results and
stage keys (the stages to the routed database have the same inputs at 53edf11 and 7f9e6cf, so
they were kept), ran ``make gds`` (``NUM_CORES`` 8) from 23:04 UTC on 2026-12-26: ECO, second
pass, trim, final stage and GDS with seal ring and fill, ended at 01:45 on 2026-12-27. Then:

* the own insertion check (``scripts/clock_insertion.tcl``, func and capture at the slow corner)
  on the trim's database with its own slow extraction (``scripts/write_views.tcl``, capacitance
  raised by 12% for the fill as in the hand-off view);
* ``signoff run signoff/nokoue_pnc.toml --only slack,clocks -j 8`` on the final database, into a
  folder of its own (01:47 to 01:55).

Post-route stages
-----------------

.. code-block:: text

   eco:  before, slow setup WNS -0.312 ns TNS -0.373 ns, fast hold WNS -0.196 ns, slow hold WNS 0.115 ns
   eco_clock: target 3.310 ns; ADC mux test input +4, output feed clock_output_feed_2 +4 (10
              register sinks at 2.785 to 2.816 ns); 120 balance delays removed, 592 added
   eco:  clock, slow setup WNS 0.012 ns, fast hold WNS -0.091 ns, slow hold WNS 0.130 ns
   eco:  2274 nets touched, 997 wires removed; the router left no marker
   eco2: before, slow setup WNS -1.322 ns TNS -23.002 ns, fast hold WNS -0.318 ns
   eco_clock: latest register sink 3.573 ns, floor 3.524 ns, target 3.400 ns; 17 removed, 50 added
   eco2: clock, slow setup WNS 0.161 ns, fast hold WNS 0.029 ns, slow hold WNS 0.109 ns
   eco2: put back 55123 decap cells, left out 242; 913 nets touched; the router left no marker
   eco_trim: before, slow setup WNS -0.443 ns, fast hold WNS -0.114 ns, slow hold WNS 0.113 ns
   eco_trim: 14 hold endpoints and 9 macro inputs to trim; 771 double-width clock nets routed
             again; the router left no marker

Results
-------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 250 s
   PASS  clocks       38 of 38 items passed, 426 s
   figures: period_ns=10 setup_slack_ns=0.30758 hold_slack_ns=0.077979
   SIGNOFF PARTIAL nokoue_pnc (not signed off): 2 passed; not run: (every other group)

Worst slack per mode and corner (``timing/MODE/CORNER/sta.tsv`` of that run):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow: setup / hold (ns)
     - typical: setup / hold (ns)
     - fast: setup / hold (ns)
   * - func, mbist
     - +0.308 / +0.106
     - +2.479 / +0.150
     - +3.402 / +0.085
   * - shift
     - +8.281 / +0.106
     - +9.003 / +0.150
     - +9.372 / +0.078
   * - capture
     - +0.308 / +0.106
     - +2.160 / +0.150
     - +3.093 / +0.078

Both of release 1.1's slack goals are met on this layout: setup at least +0.10 ns in every mode
at the slow corner (worst +0.308 ns, history bank 1's read data into ``read_data[35]``) and hold
at least +0.05 ns at every corner (worst +0.078 ns, shift and capture, fast). Capture's scan-out
path to ``out_data[7]``, +0.087 ns in signoff-11, gained with the forwarded clock. The clocks
group reads port skew 0.265 ns at worst (limit 0.5 ns).

Own insertion check on the trimmed database, slow corner: clk_core 2.874 to 3.345 ns, skew
0.471 ns, PASS (limits 3.5 and 0.6 ns; signoff-11: 2.738 to 3.487 ns, 0.750 ns); the earliest
sinks are history banks 0 and 1's clock pins, the latest the SPI ramp registers. clk_tck 3.074 to
3.486 ns (0.014 ns under the limit; 3.592 ns on the second pass's database before the trim);
the ADC sinks in shift and capture 3.027 to 3.157 ns. 5,069 buffers and inverters on the core
clock. The check was not run on the final database or at the fast corner.

Not run on this layout: the sign-off command's other groups (rtl, mutants, equivalence,
electrical, routing, DRC, LVS, IR drop, power and the rest), the hand-off views and the other own
checks, the test-mode power and droop, and the kit's whole DRC deck. The next step is
``make signoff SIGNOFF_ARGS="--record -j 8"`` on this layout, alone on the machine.
