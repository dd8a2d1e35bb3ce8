Route 10: the first layout of the mended sweep-end RTL
=====================================================

Route 10 builds the RTL of commit 362ac28, whose sweep control holds the sweep's FIFO flags
until the next RUN and clears the FIFO's read side in the core domain, through release 1.1's
flow. No earlier layout has this RTL, so every stage is built again from an empty ``build/``.

How it ran
----------

A fresh clone of commit 362ac28, with ``build/`` a link to an empty folder, ran
``make route NUM_CORES=12`` from 07:58 UTC on 2026-12-27 (route 9 ran with 8 threads, so its
placement and tree are not comparable cell for cell). Synthesis, floorplan and placement ran
once. The tree stage ran three times:

* Run 1 (commit 362ac28): its hold repair spent 880 iterations at -1.575 ns on
  ``u_core/u_adc_capture/word[1]/D`` with TNS flat at -30.891 ns and was stopped after 20
  minutes.
* Run 2 (commit 28219e5, the ADC inputs' crossing from clk_adc into clk_core false in the tree
  stage's session as in the ECO): the same tree (taps 3.084 to 3.315 ns against 3.238 ns), the
  same stall at -1.575 ns, which then passed, and a second one at -1.102 ns on
  ``u_core/u_adc_capture/u_sweep_start_sync/q`` RESET_B, TNS flat at -14.05 ns after 2,570
  iterations. Stopped.
* Run 3 (commit 880562d, also no hold check from ``test_mode``): closed.

The ``word[1]/D`` check is the ADC bus as a scan input against clk_core with no hold time at
the pin, across the ADC registers' full clock insertion through the ADC clock mux. Repair
closed it in run 3 once the crossing's setup no longer held the path. The RESET_B check starts
at ``test_mode``, which the implementation view leaves free after the tree while every sign-off
mode holds it constant; route 8's global route stage stalled on the same removal checks for
58 minutes (``route-8.rst``). Both exceptions sit in ``flow/view_exceptions.tcl`` with their
reasons, and the SDC that the tree stage writes carries them to the later stages and the ECO.

Tree stage, run 3::

   clock_trunk: taps pass 4, 89 groups at 3.084 to 3.315 ns against 3.238 ns, 0 delay buffers
   clock_trunk: clock gates pass 4, 224 groups at 3.040 to 3.315 ns against 3.238 ns
   clock_trunk: TCK pass 4, 65 groups at 3.348 to 3.446 ns against 3.446 ns
   cts_repair: before repair, slow setup WNS -3.301 ns, fast hold WNS -1.370 ns
   cts_repair: after repair, slow setup WNS 0.110 ns, fast hold WNS 0.070 ns

The ADC exception check (``scripts/check_adc_exception.tcl``) ran on the tree stage's database
of run 3 with the flow's own SDC read as after the tree, with the commands of
``make check-adc-exception-bad`` given by hand in the clone (the target itself was not run)::

   flow/view_exceptions.tcl   max and min delay, clk_adc into clk_adc at 30 of 30 capture pins,
                              clk_adc into clk_core at 0                                   PASS
   exception for any clock    clk_adc into clk_adc at 0 of 30                              FAIL
   no exception               max delay, clk_adc into clk_core at 30                       FAIL

Figures by stage
----------------

Timing is at the slow corner for setup and the fast corner for hold, in the flow's view.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Route 9
     - Route 10
   * - spare cells
     - 46 clusters, 1,104 cells
     - 46 clusters, 1,104 cells, 12,686 um2
   * - global placement (3_3)
     - 331 s
     - 385 s
   * - tree stage (4_1)
     - 722 s
     - 633 s (run 3)
   * - tree stage's balance target (placement estimates)
     - 3.058 ns
     - 3.238 ns (taps 3.084 to 3.315 ns)
   * - setup / fast hold after the tree's repair
     - +0.223 ns / -0.527 ns
     - +0.110 ns / +0.070 ns (727 hold buffers)
   * - global route overflow (``-allow_congestion``)
     - 88
     - 172 (Metal5 124, Metal4 39, Metal3 8, Metal2 1)
   * - global route wire length
     - 7,111,468 um
     - 7,294,579 um
   * - setup / fast hold after the global route stage's repair
     - +0.120 ns / +0.100 ns
     - +0.103 ns / +0.100 ns (112 hold buffers)
   * - global route stage (5_1)
     - 2,086 s
     - 3,346 s
   * - largest legalization move: placement, tree, global route
     - 445.7, 413.5, 449.7 um
     - 442.4, 402.3, 445.9 um
   * - decap placed before detailed routing
     - 56,046 cells
     - 55,808 cells (46,094 sg13g2_decap_8, 9,714 sg13g2_decap_4, 655,931 um2)
   * - detailed route stage (5_2), antenna rounds included
     - 4,721 s (first route 2,623 s, two antenna rounds)
     - 4,515 s (first route 1,853 s, three antenna rounds: 410, 22 and 1 antenna violations)
   * - detailed routing
     - 0 markers
     - 0 markers, 0 antenna violations, 5,321,474 um of wire, 716,126 vias

The detailed route stage ended at 11:21 UTC (``stage route: done``). ``runs/route-10.png`` is
the routed database's layout picture.

Global route: 172 overflows against route 9's 88, most of them on Metal5 over the macros, and
detailed routing still closed them with no marker. The cause of the rise was not analysed; the
placement differs from route 9's in its RTL and in the thread count.

Post-route stages
-----------------

The same clone, fast-forwarded to commit 732017b (records, bench and documents only after
880562d, so every stage to the routed database kept its key), started ``make signoff
NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` at 11:21 UTC. The ECO's first pass read the routed
database on its own extraction and ended at 12:10 with no router marker::

   eco:  before, slow setup WNS -0.210 ns TNS -2.468 ns, fast hold WNS -0.179 ns, slow hold WNS 0.117 ns
   eco:  design, 58 macro inputs over 0.40 ns given a buffer at the pin
   eco:  repaired, slow setup WNS 0.041 ns TNS 0.000 ns, fast hold WNS -0.036 ns, slow hold WNS 0.278 ns
   eco_clock: latest register sink 3.610 ns, 3.528 ns with the balance delay ahead of each point out, target 3.400 ns
   eco_clock: pass 1, 76 balance delays removed, 253 added (pass 2: 121 added, pass 3: 81 added)
   eco:  clock, slow setup WNS -0.057 ns TNS -0.114 ns, fast hold WNS -0.005 ns, slow hold WNS 0.106 ns
   eco:  put back 55164 decap cells, left out 644 where changed cells stand
   eco:  2072 nets touched, 992 wires removed; the router left no marker

The routed database before the ECO reads -0.210 ns of setup on extracted wires (route 9:
-0.160 ns), so the goal of 0.1 ns before the ECO is missed again.

The second pass (12:10 to 12:53) read the first pass's database on its own extraction, and the
trim (to 13:13) read the second pass's::

   eco2: before, slow setup WNS -1.601 ns TNS -77.816 ns, fast hold WNS -0.299 ns, slow hold WNS -0.017 ns
   eco2: repaired, slow setup WNS 0.122 ns TNS 0.000 ns, fast hold WNS 0.040 ns, slow hold WNS 0.113 ns
   eco_clock: latest register sink 3.551 ns, target 3.400 ns; 24 removed, 25 added
   eco2: clock, slow setup WNS 0.122 ns TNS 0.000 ns, fast hold WNS 0.044 ns, slow hold WNS 0.236 ns
   eco2: put back 54991 decap cells, left out 173; 741 nets touched; the router left no marker
   eco_trim: before, slow setup WNS -0.087 ns, fast hold WNS 0.030 ns, slow hold WNS 0.221 ns
   eco_trim: 12 hold endpoints and 3 macro inputs trimmed; 769 double-width clock nets routed
             again; the router left no marker

The final stage ended at 13:17 and the GDS with seal ring and fill at 13:25. Then ``signoff run
signoff/nokoue_pnc.toml --only slack,clocks -j 4`` ran on the final database into a folder of
its own (13:17 to 13:28, beside the GDS stage), a partial run and not a sign-off::

   PASS  slack        72 of 72 items passed, 366 s
   PASS  clocks       38 of 38 items passed, 626 s
   figures: period_ns=10 setup_slack_ns=0.087705 hold_slack_ns=0.085854

The worst setup path is history bank 1's macro output ``A_DOUT[26]`` into
``read_data[26]``, +0.088 ns at the slow corner in func, capture and mbist (signoff-12:
+0.308 ns), so the release goal of +0.10 ns is missed by 0.012 ns. Hold reads +0.086 ns at the
fast corner in shift and capture and +0.097 ns in func and mbist, above the goal of +0.05 ns.

``make signoff`` then started the whole sign-off command and the hand-off parts at 13:25; they
were stopped with the session, before any of them reported, so no verdict, report, record or
own check of route 10 exists. Not run: the sign-off command's other groups (DRC, LVS, equiv,
gate-level simulation, IR drop and the rest), the own checks (insertion and skew, scan shift,
memory BIST and reset simulations of the final netlist, utilization, signal layers, output
window, spares, the ADC exception check, test power, droop) and the kit's whole DRC deck.
