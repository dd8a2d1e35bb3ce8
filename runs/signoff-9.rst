Signoff 9: route 8 through the ECO, the final trim and sign-off
===============================================================

This run takes route 8's routed database (``route-8.rst``) through the post-route ECO's two
passes, a final trim stage, the final stage, the GDS and ``make signoff``. It is the first
sign-off of a release 1.1 layout. It is not released: the core clock misses its insertion and
skew limits on route 8's tree, and hold misses at the ADC inputs in shift and capture (below). Release 1.0 (commit
a9f6bdd) stays the release.

How it ran
----------

Route 8 is a fresh clone of commit 5330511 that ran ``make signoff SIGNOFF_ARGS="--record -j
8"`` with ``build/`` a link to an empty folder from 02:57 UTC on 2026-12-26 and built every
stage to the routed database (``NUM_CORES`` 8). Its ECO stopped. The clone was fast-forwarded
after each fix below and its ECO, then ``make signoff``, run again. Make kept every stage before
the ECO, because no input of theirs changed between commit 5330511 and commit 3596459 (the stage
keys match). The second pass wrote ``5_route.odb`` under the name that it had before commit
9510c12, so that file was copied to ``5_route_eco2.odb`` by hand before the trim stage; a clean
build writes it under that name.

The ECO and the stages after it stopped five times. Each stop and its fix:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Stop
     - Cause
     - Fix (commit)
   * - the core clock balance: STA-0363, a register's clock pin not found
     - after the ECO's repairs the timer's name lookup missed lane 0's ``scaled_chain[21]``
       while its net still listed the pin
     - a miss is looked up among the net's pins (a63b0d2); no later run needed it
   * - incremental global route: GRT-0232
     - the 75 Metal5 overflows that the global route stage leaves to detailed routing
     - ``-allow_congestion``, as in the stage's own incremental routes (1b74f70)
   * - detailed routing: DRT-0106, pin Y of a delay cell not found
     - decap cells deleted inside the timing session after the first repair corrupted the
       database: the next repair gave nine pins of registers and gates to new hold buffers, and
       16 cells dropped out of the name lookup. A one-off check of every pin after each step
       found the first fault right after the repair that followed the deletion
     - fill and decap go out together before any repair, and the decap goes back where no cell
       stands after the clock balance (eec1b47); the same check then read clean after every step
   * - sign-off of the second pass's database (run 1 below)
     - equivalence, hold, slew and the spare check failed
     - the final trim stage ``flow/eco_trim.tcl`` and the spare check finding tie nets from
       their cells (9510c12)
   * - the trim's detailed routing: seven Metal5 shorts kept through 58 iterations
     - its incremental global route was open over the macros
     - Metal5 closed over the macros, as in the ECO (3596459)

The ECO
-------

Slow setup is read in the fill's view (slow parasitics scaled by 1.12 for the fill), hold in
the flow's view, from each pass's log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - First pass
     - Second pass
   * - before: slow setup WNS, TNS
     - -0.998 ns, -1.693 ns
     - -1.601 ns, -17.919 ns
   * - before: fast hold, slow hold
     - -0.678 ns, -1.283 ns
     - -0.046 ns, +0.123 ns
   * - delay cells ahead of hold endpoints
     - 359
     - 0
   * - after repair and legalization: slow setup, fast hold
     - +0.109 ns, -0.065 ns
     - +0.077 ns, -0.046 ns
   * - clock balance: delays removed, added
     - 386, 0
     - 30, 4
   * - after the clock balance: slow setup, fast hold
     - -0.068 ns, -0.057 ns
     - +0.077 ns, -0.046 ns
   * - decap put back, left out beside changed cells
     - 54,898 of 55,677, 779
     - 54,809 of 54,898, 89
   * - nets routed again, router markers at the end
     - 1,482 and 502 double-width clock nets, 0
     - 320 and 506, 0

The flow view's fast hold left at -0.046 ns is the reset removal from the ``test_mode`` port
into the ADC capture registers (``route-8.rst``), which no sign-off mode times.

Run 1: sign-off of the second pass's database
---------------------------------------------

``make signoff`` from 10:34 UTC ran the ECO's second pass, the final stage and the GDS, then the
sign-off command and the own checks. It was stopped at 12:09, after these groups, once the faults
below were known::

    FAIL  equiv        5 of 6 items passed, 463 s
    FAIL  electrical   25 of 37 items passed, 1329 s
    FAIL  slack        70 of 72 items passed, 1416 s
    OPEN  routing      5 of 6 items passed, 2000 s
    FAIL  rtl          5 of 6 items passed, 2458 s

lock, design, size, structure, bench, placement, coverage, crossings, antenna, grid, gatesim,
parasitics, power, corners, macros, constrained, clocks, exceptions, sdc, ir and mutants passed;
drc, lvs and goals had not reported.

* equiv: ``idcode_shift[31:28]`` differ from the synthesized netlist. The IDCODE version decode
  of ``flow/spares.tcl`` takes instruction bit 0 from its register's Q pin, and that register
  (``instruction[0]$_DFFE_NN1P_``, reset to 1) is a reset-only ``sg13g2_dfrbpq_1`` that holds the
  bit inverted. The decode chose the version ties for instruction 0000; IDCODE itself still read
  the folded constant.
* slack: hold -0.039 ns in shift and capture at the fast corner at four ADC capture inputs
  (``adc_main_ovr`` into ``u_adc_capture/word[29]``, and ``word[11]``, ``word[20]``,
  ``u_hilbert_iq/line[414]``), 0.104 ns in all. The ECO repairs hold in the flow's view only.
* electrical: slew at history bank 1's ``A_DIN[27]``, ``A_ADDR[4]`` and ``A_ADDR[9]``, 0.819,
  0.680 and 0.631 ns against 0.595 ns at the slow corner, in every mode and corner.
* rtl: 13 of 11,227 registers differ from the RTL, the four IDCODE bits and the nine memory
  wrappers' ``bist_fail``, which the command lists as unmatched. It also lists ``u_core.bist_clear``
  as only in the RTL, which release 1.0's run matched. Run 2 matched them again once the IDCODE
  bits agreed.
* routing: the tool row of release 1.0 (signal ports on their bond pads), no other item.

Setup read +0.189 ns at the slow corner in func, capture and mbist (release 1.0: +0.022 ns), and
hold +0.049 ns at the fast corner in func and mbist (release 1.0: +0.077 ns), from the command's
timing reports.

Own checks of run 1: scan chains (10,952 flops, 8 chains of 1,369), scan shift, reset and memory
BIST simulations, utilization (59.2%), signal layers and the output window (1.046 to 3.382 ns
slow, 0.215 to 1.320 ns fast) passed. The hand-off and the spare check failed: the final stage
renames a net that shares its cell's name (``spare_0_tielo_0`` becomes ``spare_0_tielo_0_net``),
and the check took the tie nets by name. Insertion and skew failed:

.. code-block:: text

   clock_insertion: clk_core 10438 register and macro pins, insertion 3.019 to 3.766 ns, skew 0.747 ns, 107 clock gates at 2.350 to 2.935 ns, FAIL
   clock_insertion: clk_adc 541 register and macro pins, insertion 1.778 to 2.042 ns, skew 0.264 ns, no clock gates, PASS
   clock_insertion: clk_tck 170 register and macro pins, insertion 3.150 to 3.496 ns, skew 0.346 ns, no clock gates, PASS

The ECO's balance can only take balance delay out of a late branch, and route 8's latest
branches carry little: their time is in the leaf below the clock gate copies
(``clock-4.rst``). The clk_core buffers and inverters fell from 5,158 to 4,849.

The final trim
--------------

``flow/eco_trim.tcl`` runs after the second pass on its database and mends the three faults
with a cell each, placed on the free sites nearest its pin, and routes their nets and the
double-width clock nets again with Metal5 closed over the macros:

* ``idcode_version_decode_inv`` (``sg13g2_inv_1``) ahead of the decode, 9.37 um from it;
* ``trim_hold_0`` to ``trim_hold_3`` (``sg13g2_dlygate4sd1_1``) ahead of the four hold
  endpoints, 6.0 to 24.9 um away;
* ``trim_drive_0`` to ``trim_drive_2`` (``sg13g2_buf_4``) ahead of the three macro pins, 18.5 to
  29.9 um away.

No decap had to make way. Detailed routing ended with 0 markers after one antenna round. The
lists of endpoints and pins are this database's; another build must take its own from its
sign-off run.

Run 2: sign-off of the trimmed database
---------------------------------------

``make signoff`` ran again from 12:32 UTC (commit 3596459): the trim stage, the final stage and
the GDS, then the sign-off command from 13:16 beside the own checks. At this record's commit the
command had reported::

    PASS  equiv        6 of 6 items passed, 210 s
    PASS  electrical   37 of 37 items passed, 617 s
    FAIL  slack        70 of 72 items passed, 623 s
    ERROR ir           0 of 1 items passed, 891 s
    OPEN  routing      5 of 6 items passed, 1476 s
    PASS  rtl          7 of 7 items passed, 1807 s

(routing: release 1.0's tool row alone, the 56 signal ports on their bond pads) and passed lock, design, size, structure, bench, placement, crossings, antenna, coverage,
parasitics, power, corners, gatesim, macros, clocks, constrained, exceptions and sdc.

* equiv, electrical and rtl now pass. The ``bist_fail`` registers that run 1 listed as unmatched
  match again once the IDCODE bits agree (3 of 36,042 compare points rest on 20,000 random
  cycles, as in release 1.0).
* slack: hold -0.0075 ns in shift and capture at the fast corner, at four other ADC capture
  inputs (``adc_main_data[3]`` into ``word[18]``, then ``word[10]``, ``line[414]`` and ``word[9]``),
  0.016 ns in all. The ADC capture inputs sit within a few picoseconds of zero as a group in these
  modes, and ``line[414]`` kept -0.0027 ns behind its new delay cell once the trim had routed
  the clock nets again, so a delay cell on the failing four alone does not hold. They need a hold
  margin in the ECO's own repair from the shift and capture constraints.
* ir: the command stopped on the decode's inverter, whose supply pins were on no net. The trim
  kept the cell (dont_touch) before ``global_connect``, which skips kept cells. Commit 1a3e9a5
  keeps it only after ``global_connect``; not yet run. LVS will read the same open pins.
* Setup +0.189 ns at the slow corner in func, capture and mbist; hold +0.049 ns at the fast
  corner in func and mbist, 0.001 ns under the release goal of +0.05 ns.

Own checks of run 2: hand-off views, chain trace, scan shift, utilization (59.2%), signal
layers, the output window (1.046 to 3.382 ns slow, 0.215 to 1.320 ns fast) and the spare check
(46 clusters, 1,104 spare cells, 12,686 um2, version 0x1 read from its ties, 1,116 cells in the
hand-off list) passed. The spare check also still fails on the broken database
(``make check-spares-bad`` on this run's final database). Insertion and skew failed again:

.. code-block:: text

   clock_insertion: u_pad_clk_core reaches 11086 sink pins through 4849 buffers and inverters
   clock_insertion: clk_core 10438 register and macro pins, insertion 3.019 to 3.751 ns, skew 0.731 ns, 107 clock gates at 2.350 to 2.920 ns, FAIL
   clock_insertion: clk_adc 541 register and macro pins, insertion 1.778 to 2.042 ns, skew 0.264 ns, no clock gates, PASS
   clock_insertion: clk_tck 170 register and macro pins, insertion 3.151 to 3.498 ns, skew 0.346 ns, no clock gates, PASS

At the fast corner clk_core reads 1.320 to 1.748 ns (skew 0.428 ns).

What stays open
---------------

* The core clock on route 8's tree, over both limits. The tree of ``clock-4.rst`` attempt 3 is
  the next build's.
* Hold at the ADC capture inputs in shift and capture, and the fast hold goal (+0.049 ns).
* The trim stage's lists, which name this database's endpoints and pins.
* The version decode in ``flow/spares.tcl``, which the trim corrects after routing.
* drc, lvs, goals, mutants' figures, the test modes' power and the droop estimate of run 2 had not reported at
  this record's commit, so no decap droop figure of a 1.1 layout exists yet.

``signoff-9.png`` and ``signoff-9-congestion.png`` are the final stage's pictures of the trimmed
database (its ``final_all`` and ``final_congestion`` reports).
