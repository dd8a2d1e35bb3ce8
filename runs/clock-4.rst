Clock 4: tree attempts 2 and 3
==============================

Release 1.1's goal for the core clock is at most 3.4 ns of insertion and 0.5 ns of skew at the
slow corner straight from the tree stage, with no balance delay on the latest branch. Attempt 1
is route 8's tree (``route-8.rst``): a balance target of 3.745 ns on placement estimates and
3.179 to 3.845 ns (skew 0.666 ns) on its routed database. Attempts 2 and 3 change only
``flow/clock_trunk.tcl``. Neither is in release 1.1, which keeps route 8's tree, because each
needs the whole flow from the tree stage on. The changes are kept beside this record as
``clock-4-attempt2.diff`` and ``clock-4-attempt3.diff`` (against commit 68ee602).

How they ran
------------

A clone of commit 68ee602 took route 8's results up to the placed database and the stamps of
the stages before the tree, whose keys match route 8's. Each attempt ran
``make cts NUM_CORES=4`` (about 16 minutes) and ``make clock-insertion`` on its ``4_cts.odb``
with wires estimated from placement. Attempt 3 then ran ``make global-route NUM_CORES=4``
(27 min 44 s), read with parasitics estimated from its global routes in a one-off session. The
same read of route 8's global route database gives 3.132 to 3.732 ns, 0.05 to 0.11 ns under its
extracted figures. Stage breakdowns come from one-off sessions that stop the tree stage before
its balance.

Why route 8's target was 3.745 ns
---------------------------------

The balance pads every tap and clock gate to the latest group, so the target is that group's
latest sink before balance. In route 8 it is the gate tap of region 5,1, ending at
``u_spi_regs/freq[70]`` behind copy 1 of the SPI write-latch gate.

.. list-table:: Route 8's latest branch before balance, placement estimates, slow corner
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - Budget (ns)
     - Route 8 (ns)
     - Where the time goes
   * - pad
     - 0.45
     - 0.447
     -
   * - trunk
     - 0.70
     - 0.881
     - estimate; 0.693 on the routed database
   * - distribution
     - 1.60
     - 1.487
     - fanout split at the centre 0.250, gate root 0.270
   * - leaf, gate to sink
     - 0.25
     - 0.930
     - the gate 0.210, then four tree stages below a copy that clocks 55 registers over 576 um
   * - total
     - 3.00
     - 3.745
     -

The leaf overran because the quadrant copies of the wide gates were not compact (one still
clocked 134 registers). The gated branches did not lead either: the centre net had nine loads,
so a fanout split put 0.25 ns ahead of every tap, and the gate roots added a stage of their own.
No detour round a macro and no cell choice set the target.

The routed skew comes from the estimates. Extraction makes the long wires faster while the
``sg13g2_buf_2`` balance cells read the same, so the more a branch was padded, the later it comes
out: on route 8, sinks without balance delay gain 0.327 ns against the estimate, and those behind
eight or more balance cells only 0.209 ns.

The attempts
------------

* Attempt 2: the gate roots take the clock at the trunk's last repeater, one stage ahead of the
  centre. The centre then drives six loads and needs no fanout split.
* Attempt 3: attempt 2, and each clock gate's registers are halved along their longer side until
  a group spans at most 150 um and holds at most 32 registers. The group nearest the gate stays
  on it and each other gets a copy at its centre; 107 gates become 226.

.. list-table:: Slow corner unless noted, ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Attempt 1 (route 8)
     - Attempt 2
     - Attempt 3
   * - tree stage's balance target
     - 3.745
     - 3.219
     - 3.056
   * - clk_core on placement estimates
     - 3.448 to 3.820
     - 2.883 to 3.354
     - 2.740 to 3.206
   * - skew on placement estimates
     - 0.372
     - 0.471
     - 0.466
   * - balance delay on the latest sink
     - 0.493
     - 0.730
     - 0.670
   * - mean balance delay over all sinks
     - 0.680
     - 0.353
     - 0.163
   * - clk_core buffers and inverters
     - 5,158
     - 4,910
     - 4,466
   * - setup and fast hold after the tree's repair (flow view)
     - +0.102, -0.782
     - +0.144, -0.544
     - +0.228, -0.548
   * - clk_core on global route parasitics
     - 3.132 to 3.732 (skew 0.600)
     - not run
     - 2.373 to 2.997 (skew 0.623)
   * - global route overflow, wire length
     - 75, 7,136,416 um
     - not run
     - 86, 7,076,116 um
   * - global route stage: fast hold after repair, run time
     - -1.155 (stalled 58 min), 78 min 57 s
     - not run
     - +0.100, 27 min 44 s
   * - clk_core on extracted wires
     - 3.179 to 3.845
     - not routed
     - not routed

Attempt 3 brings the latest core sink 0.74 ns earlier on global route parasitics with 692 fewer
clock buffers and inverters, and the global route stage's hold repair closes where route 8's
stalled (the ADC capture's reset removal starts at -0.309 ns instead of -1.155 ns; likely through
the ADC sinks' earlier test clock, not traced path by path). Its skew of 0.623 ns misses the
0.5 ns goal, and the latest sink of every attempt still carries balance delay: the gate tap of
region 5,2 got five ``sg13g2_buf_2`` (0.670 ns) and ends 0.15 ns past the target.

The skew left is the balance's own. It balances on placement estimates that read the long
distribution wires 0.2 to 0.5 ns slow, and it takes a ``sg13g2_buf_2`` stage as 0.2 ns where the
cells measure 0.10 to 0.16 ns, so groups up to 0.2 ns early get nothing and later passes overshoot
(attempt 3's tap pass ended at 3.179 ns against 3.056 ns). The next attempt should balance again
on global route parasitics in the global route stage, starting from the measured stage delay.

What was not checked
--------------------

No attempt reached detailed routing, so nothing here is on extracted wires. Attempt 2 was not
global-routed. The TCK tree is unchanged (3.482 to 3.621 ns on estimates). The copies' enable
nets reach up to 26 gate pins; their slew and fanout after global route were read only from the
stage's log. The forwarded clock, the output window and the project's own clock checks were not
run on these databases.
