Sign-off run on route 5e (sJ)
=============================

``make signoff SIGNOFF_ARGS="--record -j 8"`` read route-5e's layout (route 5's routed database
with the ECO stage of commit 98f01ec, ``runs/eco-1.rst``): the whole ``signoff run`` in every
mode at the slow, typical and fast corners, then the project's own checks on the same final
netlist and database. The command wrote its figures to ``runs/signoff.csv``: 88,339
synthesized cells, die 9,701,480 um2, cell area 1,647,710 um2, 5,058,660 um of signal wire,
115,624 timed endpoints and 25 timing exceptions. The pending rows it read were route 5's,
with setup replaced by this layout's figure, which is why slack failed on its hold miss.

Verdict::

    SIGNOFF FAIL nokoue_pnc (not signed off): 25 passed; failed: slack; open: routing, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Result
     - Figures and items
   * - lock, design, size, structure, equiv, crossings, antenna, placement, grid, corners,
       gatesim, exceptions, constrained, sdc, macros, rtl, goals, bench, coverage, mutants
     - pass
     -
   * - lvs
     - pass
     - 24 of 24 items: the 30 clock nets of sI are whole
   * - drc, parasitics
     - pass
     - DRC 3 of 3 items; every net extracted at every corner
   * - power, ir
     - pass
     - 146.73 mW at the typical corner; static IR drop VDD 0.700%, VSS 0.528%
   * - routing
     - open
     - only the tool row: the 56 bond-pad ports (``scripts/check_signal_layers.py`` stands in)
   * - slack
     - fail
     - setup -0.183 ns slow in func, capture and mbist, 9 endpoints, lane 0's
       ``clear$_DFF_PN1_`` into its write address ``[4]``; hold -0.024 ns fast in every mode,
       1 endpoint, ``u_mbist`` BIST address ``[3]`` into history lane 1's ``B_BIST_ADDR[3]``
   * - clocks
     - open
     - 266.07 ps of clock slew at the typical corner on 21 pins (``u_spi_regs/freq[76]``),
       the tree of route 5 unchanged
   * - electrical
     - open
     - slow corner 37 slew pins (3.986 ns at a phase history cell input) and 19 capacitance pins
       (468 fF on a hold buffer, 384 fF on a fanout buffer); ``A_BIST_REN`` of the history banks
       0.812 ns typical against 0.476 ns and 0.669 ns fast against 0.38 ns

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
   * - scan shift
     - pass
     - hand-off netlist
   * - memory BIST (SVF)
     - pass
     - hand-off netlist
   * - four-state reset
     - pass
     - hand-off netlist
   * - insertion and skew
     - pass
     - clk_core 2.917 to 3.448 ns, skew 0.531 ns; clk_tck 2.878 to 3.313 ns, skew 0.434 ns;
       clk_adc 1.856 to 2.027 ns in func; ADC sinks 0.171 ns apart
   * - utilization, signal layers
     - pass
     -
   * - output window
     - fail, then run alone
     - the script stopped on a path search in this run (fixed in commit 8c5a349); run alone on
       the same database: the bus changes 0.271 ns (fast) to 3.387 ns (slow) after out_clk at
       the pins

The run's folders were on a build machine that was later replaced, so the hand-off views'
sizes and checksums of this run are not kept here.

Not run: ``make signoff`` as one command from a clean checkout; the ECO and the sign-off
command ran in the working checkout on route 5's kept routed database.
