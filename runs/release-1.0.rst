Release 1.0 (run sR)
====================

How it ran
----------

A fresh clone of commit 0450a1e, with ``build/`` a link to an empty folder, started
``make signoff SIGNOFF_ARGS="--record -j 8"`` at 16:39 UTC on 2026-12-25 (``NUM_CORES`` 8). Make
built every stage from nothing: synthesis, floorplan, placement, the clock tree, global and
detailed routing, both ECO passes, the final stage and the GDS with seal ring and fill; then
the whole ``signoff run`` beside the hand-off views and the project's own checks. The flow took
202 minutes and the sign-off command 41; the run ended at 20:43 with ``signoff: 11 parts, 0
failed``.

While detailed routing ran, the clone was fast-forwarded three times, to commits aee0deb (17:35),
dabf3d2 and a9f6bdd (18:38). The three commits change only ``flow/eco.tcl`` and
``flow/eco_clock.tcl`` (the core clock balance switched off by default, a comment, and the
balance on by default again, ``clock-3.rst``). The ECO stage started after 18:38 and read
a9f6bdd's scripts; its first pass's log carries the balance's ``eco_clock:`` lines. The stages
before it have the same inputs in all four commits, and their results match route 7's clean
build of commit 0f22fbd: ``4_cts.odb`` and the routed database ``5_route_routed.odb`` are the
same files (MD5). Release 1.0 is therefore commit a9f6bdd, and a clean ``make signoff`` of
a9f6bdd repeats this run.

Verdict
-------

``build/signoff/parts/signoff.log`` of the run::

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
     - the lock compared and passed; LVS 24 of 24, DRC 3 of 3 (0 markers); 147.16 mW at the
       typical corner; static IR drop VDD 0.711% (8.53 mV), VSS 0.529% (6.35 mV); 5,052,557 um
       of signal wire, 0 router violations; bench 17 of 17; lines and branches 100%; mutants 26
       of 30 (all) and 18 of 20 (control)
   * - slack
     - pass
     - 72 of 72 items: setup +0.022 ns at the slow corner in func, capture and mbist (lane 1's
       ``clear`` into its deskew ``output_count[4]``), +7.208 ns in shift; hold +0.077 ns at the
       fast corner, +0.141 ns typical, +0.198 ns slow; output hold +0.227 ns fast
   * - clocks
     - pass
     - 38 of 38 items: clock slew 98.0 ps at the typical corner against 150 ps; every port skew
       item within its limit
   * - electrical
     - pass
     - 37 of 37 items: no slew, capacitance or fanout pin over its limit at any corner; the
       macros' input pins within theirs
   * - routing
     - open
     - only the tool row ``top_layer``: 56 nets above Metal5, the signal ports whose only shapes
       are the bond pads' TopMetal2 pins; ``scripts/check_signal_layers.py`` stands in (below)

``--record`` wrote 16 figures to ``runs/signoff.csv`` (committed from this run): 88,339
synthesized cells, die 9,701,481 um2, cell area 1,656,143 um2, 5,052,557 um of wire, 147.16 mW,
setup slack +0.022 ns, hold slack +0.077 ns, 115,610 timed endpoints, 25 timing exceptions.

``signoff run --release`` was not run: it is for a run in which everything passes, and the
routing group is open on its tool row.

Own checks
----------

``build/signoff/parts`` of the same run (``signoff: 11 parts, 0 failed``, the command's own part
included):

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
     - hand-off netlist: the SVF procedure passed every macro and failed the stuck bit in macro 5
       alone
   * - four-state reset
     - pass
     - hand-off netlist: no output unknown after reset; the run with an unreset flop failed, as
       it must
   * - insertion and skew
     - pass
     - slow corner, every mode: clk_core 2.881 to 3.432 ns over 10,438 register and macro pins
       (10,979 in shift and capture), skew 0.551 ns, against 3.5 and 0.6 ns. Latest: pad 0.434,
       trunk 0.690, leaf tree 0.756, distribution 0.789, balance delays 0.637, tap 0.126 ns;
       earliest (lane 2's SPI tap registers): pad 0.434, trunk 0.690, leaf tree 0.739, tap
       0.509, balance delays 0.286, clock gate 0.223 ns. clk_tck 2.877 to 3.319 ns (skew 0.442
       ns), clk_adc 1.853 to 1.953 ns, ADC sinks in shift and capture 3.030 to 3.129 ns. Fast
       corner: clk_core 1.256 to 1.574 ns (skew 0.318 ns)
   * - utilization
     - pass
     - 58.6% (cells 1,656,143 um2, macros 1,520,571 um2), target 54% (-2/+8)
   * - signal layers
     - pass
     - no signal or clock wire above Metal5 in 102,291 routed nets (stands in for the routing
       tool row)
   * - output window
     - pass
     - the bus changes 1.167 to 3.361 ns (slow) and 0.267 to 1.294 ns (fast) after out_clk at
       the pins

Hand-off views
--------------

``build/handoff`` of the run (size in bytes, first 16 hex digits of the SHA-256)::

    234711116 dcdae87008667900 gds/nokoue_pnc.gds
        37954 6c8b4ffe07c26ca9 lef/nokoue_pnc.lef
        67055 cd2a17e554094bc7 lib/nokoue_pnc_fast_1p32V_m40C.lib
        67184 0851c19c2b3481aa lib/nokoue_pnc_slow_1p08V_125C.lib
        67052 a1c7cd5159b4688d lib/nokoue_pnc_typ_1p20V_25C.lib
     29470561 dd300d0b796fe9bd netlist/nokoue_pnc.v
      1816015 b188f14cc46bccb6 scan/nokoue_pnc_scan_chains.txt
          124 6a90b851da5e420c sdc/capture.sdc
          118 03dfc5795c2aa072 sdc/func.sdc
          120 d4d81e5872c7ef3c sdc/mbist.sdc
        13475 ef9b7531593bc355 sdc/nokoue_pnc.tcl
        26068 f9196e6685db9e5d sdc/nokoue_pnc_flow.sdc
          120 ea229c28f7d85663 sdc/shift.sdc
    110504553 93ee441f8deff73d spef/nokoue_pnc_fast_1p32V_m40C.spef
    110451553 1385c75c035127df spef/nokoue_pnc_slow_1p08V_125C.spef
    110472350 c1279c7a20acc3a5 spef/nokoue_pnc_typ_1p20V_25C.spef

Excerpt of the chain description (``scan/nokoue_pnc_scan_chains.txt``), chain 1, whose ADC
segment ends in the lockup latch::

    chains 8 flops 10952 lockups 1
    chain 1 length 1369 segments 2 lockups 1
    scan_in 1 adc_main_data[1] u_pad_adc_main_data_1/p2c
    scan_out 1 out_data[1] u_pad_out_data_1/c2p _72_/B
    segment 1 1 first 1 last 540 flops 540 port clk_core pad u_pad_clk_core mux u_adc_clock_mux/u_cell root_net adc_clock leaf_nets 91
    segment 1 2 first 541 last 1369 flops 829 port clk_core pad u_pad_clk_core mux - root_net clk_core_in leaf_nets 260
    lockup 1 540 1 u_scan_lockup_1 clknet_leaf_3_adc_clock clkbuf_leaf_3_adc_clock
    end 1

The supply drop of each test mode on this database is run test-power-3 (``test-power.rst``),
made on route-7g's final database, which is the same file as this run's ``6_final.odb`` (MD5
efb1447a0be3b130c698b1d7e757d03d in both).

The README against this run
---------------------------

Every figure of the README's status, targets table and closed and open lists that names release
1.0 or sR was compared with the reports of this run; route-7g's run sM, read from the same
final database, gave the same figures. The figures that name other runs (synth-1's cell count,
the bench's throughput) are theirs.

What stays open
---------------

* The routing tool row (56 bond-pad ports); the project's signal-layer check stands in and
  passes. It keeps the verdict at SIGNOFF OPEN.
* Thin margins: setup +0.022 ns, fast hold +0.077 ns, skew 0.049 ns and insertion 0.068 ns
  under their limits.
* The six mutant survivors that no pin shows (``tb/README.rst``).
