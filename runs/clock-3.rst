Clock 3: the core clock balanced on extracted wires
===================================================

Run sL on route-7f (``signoff-8.rst``) missed the project's insertion and skew target at the
slow corner: clk_core reached its sinks 2.949 to 3.592 ns after the clock edge, a skew of
0.643 ns, against 3.5 and 0.6 ns. This record gives the cause, read stage by stage, and the fix
of commit 0450a1e.

How it was read
---------------

Three databases were read at the slow corner in mode func, each sink's latest clk_core arrival
less its launching edge, as ``scripts/clock_insertion.tcl`` counts it. The queries were
one-off OpenROAD sessions, not kept in the repository:

* route 7's tree (``4_cts.odb``), with wires estimated from placement, as the tree stage saw
  them when it balanced;
* route 7's routed database (``5_route_routed.odb``, before the ECO), with the ECO's own
  extraction of it;
* route-7f's final database (``6_final.odb``) with the hand-off SPEF of run sL.

Each sink was traced up to its balance point: a tap's last buffer (``clock_tap_*``,
``clock_macro_*``, the clock gates' taps ``clock_gate_*``) or a clock gate.

Cause
-----

The tree stage (``flow/clock_trunk.tcl``) delays every tap and clock gate to the latest tap,
3.532 ns on placement estimates. Extracted, the tree does not keep that balance:

.. list-table:: Arrival at the output of each trunk stage and at two sinks (ns, slow)
   :header-rows: 1

   * - point
     - tree (estimate)
     - route-7f (extracted)
   * - ``clock_trunk_0`` (beside the pad)
     - 0.606
     - 0.583
   * - ``clock_trunk_3`` (core centre)
     - 1.313
     - 1.121
   * - ``clock_node_4_0_4_2`` (southeast quadrant)
     - 1.962
     - 1.738
   * - ``clock_node_6_0_2_1`` (two regions of the southeast)
     - 2.239
     - 2.222
   * - lane 2 ``unwrapped[16]`` behind tap 6,0 (latest)
     - 3.556
     - 3.592
   * - SPI ``gen_tap[4]`` register of lane 2 behind gate tap 5,2 (earliest)
     - 3.211
     - 2.949
   * - SPI ``frac_programmed[6]`` behind gate tap 5,2
     - 3.453
     - 3.534

* The trunk and the top of the tree are estimated slow: at the core centre the extracted arrival
  is 0.19 ns earlier, and most branches reach their taps 0.20 to 0.27 ns earlier than estimated
  (taps in the western half, every gate tap).
* One wire is estimated fast: from ``clock_node_4_0_4_2`` at (2122, 981) to
  ``clock_node_6_0_2_1`` at (2429, 686) the L-shaped path crosses lane 2's memory (x 2139 to
  2276, y 393 to 1096 um), and the routed wire goes round it: 0.277 ns estimated, 0.484 ns
  extracted. Taps 6,0, 6,1, 7,0 and 7,1 below it arrive 0.02 to 0.04 ns later than estimated,
  so they end 0.25 to 0.3 ns behind the rest, carrying the six to seven balance buffers that
  the estimate gave them.
* One leaf net runs long: the net of ``clkbuf_1_0_0`` under the SPI fraction register's clock
  gate, which feeds leaf buffers at y 742 and y 1174 beside lane 2's memory, extracts at
  361 fF; the stage to ``frac_programmed[6]`` takes 0.456 ns against 0.128 ns estimated.
* The routed database before the ECO reads the same (latest 3.574 ns on tap 6,0, earliest
  2.947 ns, ``frac_programmed[6]`` 3.539 ns), so the ECO's reroute of the clock nets did not
  cause it.

The tree's balance is therefore only as good as the estimate of each branch's wires, and the
branches that cross a memory are the ones that it misjudges. No choice of the tree stage's
target fixes that, since the error differs by branch.

Fix
---

Commit 0450a1e adds ``flow/eco_clock.tcl``, which the ECO runs after its last repair in each of
its two passes, on the extracted parasitics of the nets that repair left alone:

* each balance point's latest sink is read; a point over 3.40 ns loses balance buffers from its
  chain (the number from the chain's own measured stage delay, 0.106 to 0.136 ns a
  sg13g2_buf_2), a point whose latest sink is more than 0.30 ns earlier gains them; macro taps
  (hold at the memories' inputs) and the output leaf (relation to the forwarded clock) never
  gain;
* a sink still over the target with no balance buffer above it has its leaf buffer fed from the
  net one tree level higher;
* the netlist is edited in the database directly: the resizer's ``remove_buffers`` stopped with
  GRT-0703 inside the ECO's incremental global route, and a resizer command after a direct edit
  stopped with EST-0104 (both in dry runs on route 7's routed database), so the balance comes
  after the last repair, bypassed buffers are deleted afterwards, and legalization places the
  new ones. The second ECO pass balances again on the first pass's extraction and repairs setup
  and hold around the moved clock.

Dry run on route 7's routed database with its extraction (a one-off script that loads the
database as the ECO does and runs the balance alone, not kept), no routing (arrivals of
the changed nets without wires): 14 balance buffers out of ten register taps, one gate tap and
one clock gate, 64 added ahead of 27 clock gates, ``frac_programmed[6]``'s leaf fed one level
higher; latest 3.396 ns, earliest 2.862 ns, skew 0.534 ns. The incremental global route
afterwards ran through.

Probe route-7g and sign-off run sM
----------------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` in a working tree of commit fea58fd carrying the
four changed files of commit 0450a1e, whose ``build/`` held route 7's stages up to detailed
routing (make kept them by content and ran both ECO passes, the final stage, the GDS, the whole
``signoff run`` and the own checks). The ECO's first pass (``eco_clock:`` lines of its log)
balanced as the dry run did: 14 balance buffers out, 59 and then 5 added, ``frac_programmed[6]``'s
leaf fed one level higher, 14 bypassed buffers deleted. The second pass, on the first pass's
extraction, took one more out (the Hilbert filter's stuff gate, at 3.465 ns) and put 4 ahead of
two gates of lane 2's tap registers.

The second pass's repair ended at -0.081 ns setup in the flow's view, on
``u_adc_capture/word[12]``. The flow's constraints merge the modes, and there the ADC inputs are
timed against clk_adc into the capture registers' test clock clk_core through the 10 ns bound on
crossings, a path that no mode has. The mode constraints that sign-off reads give the register
+1.259 ns in func (clk_adc) and +3.323 ns in capture (clk_core) on the final database with its
slow hand-off SPEF, so commit aee0deb, which had turned the balance off on that view, was undone
by commit a9f6bdd before sM's verdict came in.

Verdict of sM::

    SIGNOFF OPEN nokoue_pnc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Slack 72 of 72 (setup +0.022 ns at the slow corner in func, capture and mbist, on lane 1's clear
into its deskew output count; hold +0.078 ns fast, +0.141 ns typical, +0.198 ns slow), clocks 38
of 38 (clock slew 98.0 ps typical), electrical 37 of 37, LVS 24 of 24, DRC 3 of 3, IR drop VDD
0.711% and VSS 0.529%, 147.16 mW; routing open on its tool row only (the 56 bond-pad ports).

Own checks of the same run, all eleven parts passing. Insertion and skew, slow corner, every mode
(``scripts/clock_insertion.tcl`` on the hand-off SPEF):

.. list-table::
   :header-rows: 1

   * - clock
     - route-7f (sL)
     - route-7g (sM)
   * - clk_core, register and macro pins
     - 2.949 to 3.592 ns, skew 0.643 ns: **fail**
     - 2.881 to 3.432 ns, skew 0.551 ns: pass
   * - clk_core, fast corner
     - 1.295 to 1.662 ns, skew 0.367 ns
     - 1.256 to 1.574 ns, skew 0.318 ns
   * - ADC sinks in shift and capture
     - 3.026 to 3.129 ns
     - 3.030 to 3.129 ns
   * - clk_tck
     - 2.872 to 3.314 ns, skew 0.442 ns
     - 2.877 to 3.319 ns, skew 0.442 ns

Latest sink at 3.432 ns: pad 0.434, trunk 0.690, leaf tree 0.756, distribution 0.789, balance
delays 0.637, tap 0.126 ns. Earliest at 2.881 ns: pad 0.434, trunk 0.690, leaf tree 0.739, tap
0.509, balance delays 0.286, clock gate 0.223 ns. The other parts: chain trace (10,952 flops
and one lockup latch on 8 chains of 1,369), scan shift, memory BIST from the SVF, four-state
reset, utilization 58.6%, no signal wire above Metal5, output bus changing 1.167 to 3.361 ns
(slow) and 0.267 to 1.294 ns (fast) after out_clk.

What stays open
---------------

* The estimate that the tree stage balances on is still off by branch; the ECO now corrects it
  after routing. A tree stage that routes its distribution round the memories, or balances on
  global-route parasitics, would leave the ECO less to do; neither was tried.
* The earliest sinks sit under single clock gates whose own subtree spans 0.3 to 0.5 ns; a
  delay ahead of the gate cannot close that spread, so the skew's margin (0.049 ns) is set there.
* The second pass balances after its own repair, so setup and hold around the second pass's own
  changes (one buffer out, four in) are read only by sign-off, which passed them.
