Clock tree 4 and global route 7: trunk from the northeast pad, output lag
=========================================================================

Commit 9089569 builds the core clock from a buffered trunk at the ``clk_core`` pad
(``flow/clock_trunk.tcl``), balances its taps after the tree and puts two delay cells ahead of
each output pad (``flow/output_lag.tcl``). The run started from the placed database of run
grt-6, whose stages are unchanged (``make route``, 8 threads).

Insertion from the pad over every register and macro clock pin, read by
``scripts/clock_insertion.tcl`` on the clock-tree database with wires estimated from placement:

.. code-block:: text

   clock_insertion: clk_core 10404 register and macro pins, insertion 3.313 to 3.626 ns, skew 0.312 ns, 41 clock gates at 2.266 to 3.069 ns, FAIL
   clock_insertion: clk_adc 541 register and macro pins, insertion 2.070 to 2.335 ns, skew 0.266 ns, no clock gates, PASS
   clock_insertion: clk_tck 170 register and macro pins, insertion 3.210 to 3.508 ns, skew 0.298 ns, no clock gates, FAIL

That is func at the slow corner. At the fast corner all three pass (clk_core 1.4 to 1.8 ns).
The stock tree of run cts-2 had spread clk_core from 2.8 to 4.3 ns. Timing after the tree and
repair, one corner a session:

.. code-block:: text

   report_timing: slow setup WNS 0.043 ns TNS 0.000 ns
   report_timing: slow hold WNS 0.029 ns TNS 0.000 ns
   report_timing: fast setup WNS 2.722 ns TNS 0.000 ns
   report_timing: fast hold WNS 0.016 ns TNS 0.000 ns

Global routing ended with 13 Metal5 overflows and 6.88 m of wire. The flow's repair after it
ran in a two-corner session, where the forwarded clock mixes the corners, so it chased the
output bus (``out_data[7]`` at -3.076 ns setup, ``out_data[3]`` at -4.473 ns hold) and left
it as it was. The stage then stopped in the antenna repair (GRT-0232), whose own incremental
route does not take the congestion allowance. Antenna repair is now left to the detailed-route
stage (commit of this record).

Not yet judged: the clock after routing, where the double-width trunk on Metal4 and Metal5
should read faster than the placement estimate.
