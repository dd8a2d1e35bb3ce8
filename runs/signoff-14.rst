Signoff 14: route 10 with the pad trim
======================================

Signoff 14 takes route 10's second ECO pass's database (``route-10.rst``) through the trim of
commit 8f76bbd, the final stage and the GDS, and runs ``make signoff`` on the result. The trim
now splits an input pad's far loads onto a buffer of their own, which mends signoff 13's
electrical failure (``signoff-13.rst``), and gives the hold endpoints behind such a pad a delay
cell.

How it ran
----------

A copy of route 10's ``build/`` (every stage key and result to the GDS, sign-off folders left
out) went under a fresh clone of commit 3e8207b. Two runs followed, both with ``NUM_CORES`` 12:

* Run 1 (commit 3e8207b, the pad split alone): ``make gds`` from 14:49 UTC on 2026-12-27 rebuilt
  the trim, the final stage and the GDS; ``make signoff SIGNOFF_ARGS="--record -j 8"`` started
  at 15:17. The electrical group passed, 37 of 37, and the slack group failed on hold at
  spi_cs_n's synchroniser (below), so the run was stopped at 15:47 with the sign-off command's
  groups to power reported and its own checks through sim-mbist passed.
* Run 2 (commit 8f76bbd): ``make gds`` from 15:47 rebuilt the trim and the final stage, and
  ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` from 16:11 wrote the GDS again and
  started the sign-off command at 16:19.

Trim
----

Run 1::

   eco_trim: before, slow setup WNS -0.087 ns, fast hold WNS 0.030 ns, slow hold WNS 0.221 ns
   eco_trim: pad u_pad_spi_cs_n at 1.449755 ns, 2 of 5 loads beyond 200 um of the nearest
   eco_trim: pad u_pad_spi_sck at 1.509433 ns, 2 of 5 loads beyond 200 um of the nearest
   eco_trim: 12 hold endpoints, 3 macro inputs and 2 pads to trim
   eco_trim: trim_pad_0 (sg13g2_buf_4) placed at (1782.72, 2441.88) um, 10.03 um from its pin
   eco_trim: trim_pad_1 (sg13g2_buf_4) placed at (1788.48, 2468.34) um, 4.62 um from its pin
   eco_trim: the router left no marker

The far loads of each pad are a boundary-scan gate of the TAP and its antenna diode, about
1,000 um south of the synchroniser. Run 1's sign-off read the hold of
``u_core/u_spi_regs/u_sync_cs_n/stage1`` D at -0.027 ns in shift and capture at the fast corner
(1 endpoint of 34,549), where the trim's view had read +0.09 ns before the split: the pad's p2c
took 0.072 ns instead of 0.13 ns, and the first of the three hold delay cells 0.38 ns instead of
0.48 ns, on the lighter net. Worst slacks of run 1 (``timing/MODE/CORNER/sta.tsv``): setup
+0.088 ns in func, capture and mbist at the slow corner; hold -0.027 ns in shift and capture,
+0.097 ns in func and mbist at the fast corner.

Run 2 adds a delay cell ahead of each hold endpoint through a split pad within 0.25 ns of the
trim's 0.06 ns floor::

   eco_trim: hold endpoint u_core/u_spi_regs/u_sync_cs_n/stage1$_DFF_PN0_/D at 0.09 ns, setup slack 1.693566 ns
   eco_trim: hold endpoint u_core/u_spi_regs/u_sync_sck/stage1$_DFF_PN0_/D at 0.17 ns, setup slack 1.511068 ns
   eco_trim: 14 hold endpoints, 3 macro inputs and 2 pads to trim
   eco_trim: the router left no marker

Results
-------

Run 2's sign-off command reported at 17:34 UTC:

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, bench 17/17, equiv 6/6, placement 3/3,
         crossings 23/23, coverage 7/7, antenna 1/1, grid 11/11, parasitics 3/3, electrical 37/37,
         slack 72/72, corners 18/18, power 5/5, macros 15/15, exceptions 3/3, constrained 33/33,
         clocks 38/38, sdc 44/44, gatesim 24/24, ir 2/2, mutants 2/2, rtl 6/6, drc 3/3 (3,120 s),
         lvs 24/24 (4,523 s), goals 3/3
   OPEN  routing      5 of 6 items passed, 1923 s (top_layer: the 56 bond-pad ports, the tool row)
   SIGNOFF OPEN nokoue_pnc (not signed off): 28 passed; open: routing; not applicable: frozen,
         rebuilt, levels, faults, record

Worst slack per mode and corner (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - slow: setup / hold (ns)
     - typical: setup / hold (ns)
     - fast: setup / hold (ns)
   * - func, mbist
     - +0.088 / +0.263
     - +2.505 / +0.182
     - +3.435 / +0.097
   * - shift
     - +7.338 / +0.263
     - +8.474 / +0.182
     - +9.124 / +0.086
   * - capture
     - +0.088 / +0.263
     - +2.385 / +0.182
     - +3.185 / +0.086

The worst setup path is signoff 13's: history bank 1's ``A_DOUT[26]`` into ``read_data[26]``
(``signoff-13.rst``, Setup goal). Other figures: port skew 0.199 ns, clock slew 99.3 ps, IR drop
VDD 0.743% (8.92 mV), VSS 0.544% (6.53 mV); power 152.93 mW at the typical corner, clock
57.87 mW; 105,755 placed cells, 59.33% utilization; wire 5,344,148 um, 723,002 vias; DRC 0
violations; mutants 26 of 30 (86.7%), control 18 of 20; lines and branches 100%.
``runs/signoff-14.csv`` holds the figures that ``--record`` wrote.

Own checks
----------

``make signoff``'s parts on the final database and the hand-off netlist:

.. code-block:: text

   handoff, scan-chains                 PASS (8 chains, one lockup latch in chain 1)
   sim-scan                             PASS all 8 chains in both simulators
   sim-reset                            PASS no output unknown after reset
   sim-mbist                            PASS the SVF passed every macro and failed the stuck bit in macro 5 alone
   clock-insertion                      PASS clk_core 2.900 to 3.333 ns, skew 0.433 ns (slow, func); 1.275 to
                                             1.622 ns, 0.347 ns (fast); clk_tck 3.176 to 3.453 ns;
                                             ADC sinks in shift and capture 3.007 to 3.280 ns
   utilization                          PASS 59.3% (cells 1,696,221 um2, macros 1,520,571 um2)
   signal-layers                        PASS no signal or clock wire above Metal5
   output-window                        PASS bus changes 0.963 to 3.229 ns (slow), 0.188 to 1.273 ns (fast)
                                             after out_clk at the pins
   spares                               PASS 46 clusters, 1,104 spare cells, 12,686 um2, version 0x1
   adc-exception                        PASS
   test-power                           PASS shift 68.85 mW (VDD 0.303%), capture random 188.44 mW (0.875%),
                                             capture zeros 119.65 mW (0.601%), mbist 159.81 mW (0.752%)
   droop (decap required)               PASS densest ns of rising edges 811.03 pC: 293.0 mV chip-wide with
                                             the 1,782 pF of decap, 823.0 mV without

All 15 parts passed (``signoff: 15 parts, 0 failed``, 17:47 UTC).

Not run on this layout: the kit's whole DRC deck (``make drc-full``). It was started at 16:19
beside the sign-off command and stopped at 16:40, before it reported, when the machine's free
memory had fallen to 4 GB with the sign-off command holding 15 GB and the deck's largest part
7 GB.

``runs/signoff-14.png`` is the final database's layout picture.

Strict antenna check
--------------------

The strict check (``make antenna``: the kit's antenna deck with a diode or driver counted only
from the layer that joins it, every gate inside the macros and pads included, each held to 200)
was not part of ``make signoff`` when this run was made. Read afterwards on this run's final
filled GDS, it finds ten SRAM input nets over 200, on Metal3 and Metal4: 267, 263, 258, 257,
245, 240, 238, 230, 225 and 221, at BIST and functional address pins of lane memories 0, 1 and
2 and history banks 0, 2 and 3 (worst: lane memory 2's ``A_BIST_ADDR[7]`` at 267 on Metal4;
lane memory 1's ``B_BIST_ADDR[5]`` at 263 on Metal3). The sign-off antenna group and the
router's check, which do not count the wire and gates inside the macros, pass this layout. The
antenna limit is a miss on signoff 14.
