Route 7 (release attempt)
=========================

Route 7 is the release run that the hand-off asks for: a clean clone of commit 0f22fbd with
``build/`` empty, ``make signoff SIGNOFF_ARGS="--record -j 8"``, 8 threads. Its flow is route
6's (same tree, same ECO repair) with the ECO's wider marker rounds of commit 0f22fbd. The build
stopped in the ECO stage with two Metal5 shorts, so the script ran no ``signoff run``, no own
check and no hand-off (``signoff: the flow failed, nothing else run``). **Release 1.0 was not
made.**

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Stage
     - Time
     - Result (the flow's own view)
   * - synthesis
     - 2 min
     -
   * - floorplan
     - 1 min
     - the frozen outline
   * - placement
     - 9 min
     -
   * - tree
     - 8 min
     - ``cts_repair: after repair, slow setup WNS 0.043 ns, fast hold WNS -0.575 ns``, the same
       as route 6; the FREQ register gate's leaf nets split (for example
       ``clknet_3_7_0...u_cell_copy_1_gclk, 6 registers over 214 um``)
   * - global route
     - 48 min
     - 39 overflows (2 horizontal, 2 vertical at most)
   * - detailed route
     - 101 min
     - 0 violations after two antenna rounds (29, then 3 antenna nets)
   * - ECO
     - 87 min, failed
     - below

Route 6 and route 7 agree in every stage figure that both logged: the runs repeat at a fixed
thread count.

The ECO
-------

The stage's log (``5_4_eco.log``)::

    eco: before, slow setup WNS -1.211 ns TNS -19.996 ns, fast hold WNS -0.050 ns, slow hold WNS 0.083 ns
    eco: before, 279 slew, capacitance and fanout violations
    eco: design, 46 nets over a limit, 33 drivers buffered
    eco: legalized, slow setup WNS -0.158 ns TNS -0.251 ns, fast hold WNS 0.100 ns, slow hold WNS 0.216 ns
    eco: repaired, slow setup WNS -0.158 ns TNS -0.158 ns, fast hold WNS 0.100 ns, slow hold WNS 0.216 ns
    eco: repaired, 31 slew, capacitance and fanout violations
    eco: 737 nets touched, 452 wires removed
    eco: 583 double-width clock nets to be routed again
    eco: round 1, 2 markers, routing 3 nets within 0 um of them again
    eco: round 2, 2 markers, routing 3 nets within 0 um of them again
    eco: round 3, 2 markers, routing 31 nets within 5 um of them again
    eco: round 4, 2 markers, routing 37 nets within 15 um of them again
    Error: eco.tcl, 394 eco: the router left 2 markers (.../eco_route_drc.rpt)

The two markers left::

    violation type: Short
        srcs: net:u_core/u_phase_history/bank\[3\].u_memory/macro_read_data\[47\] net:u_core/u_phase_history/bank\[3\].u_memory/net6905
        bbox = (1891.4800, 2129.7200) - (1891.6800, 2129.9200) on Layer Metal5
    violation type: Short
        srcs: net:u_core/u_phase_history/bank\[3\].u_memory/macro_read_data\[47\] net:u_core/net7159
        bbox = (1912.0000, 2139.3800) - (1912.2000, 2139.5800) on Layer Metal5

Both lie over history bank 3 (outline x 1804.8 to 2141.3 um, y 1935.4 to 2719.8 um), where only
Metal5 is free and the macro grid's via stacks take about half of its tracks
(``flow/global_route_layers.tcl``). A query of the routed database before the ECO shows why the
read-data net is there: it runs from the macro's ``A_DOUT[47]`` at (1804.9, 2126.0) on the
bank's west edge to the repair buffer ``wire12795`` at (2114.4, 1920.2) beyond its southeast
corner, so it crosses the bank. The ECO's driver fix did not buffer it; whether the ECO's repair
changed a cell on it was not checked, and the marker rounds routed it again with the others. Routing the three nets again from their guides, and then also every net whose
pins come within 5 um and 15 um, left the same two shorts each time. The rerouted nets keep their
global-route guides, which hold them in the same crowded gcells; giving those nets a new global
route, keeping the wires of nets that cross a macro, or placing such repair buffers on the
macro's pin side, has not been tried.

Where the flow's view stood
---------------------------

The slow setup WNS of -0.158 ns in the ECO's view is not a core path: a diagnostic session that
ran the ECO's repair on the same database and reported each group found clk_core at +0.008 ns
and clk_adc at +1.181 ns, and the -0.158 ns in the flow SDC's ``set_max_delay`` group of the ADC
inputs into the capture word (``adc_aux_data[12]`` to ``u_adc_capture/word[12]``), which the flow
times with both the ADC and the test-mode core clock on the capture registers. Hold at the fast
corner was +0.100 ns. History bank 0's ``A_BIST_REN`` read 0.378 ns at the slow corner against
its 0.595 ns limit.

A second diagnostic session extracted the routed database before the ECO at the typical corner
and read the clock pins of every register: none over 150 ps (route 5's routed database, read the
same way, gave 21 pins up to 266.68 ps, the FREQ register pins that sign-off run sJ reported at
266.07 ps). The tree's 120 um leaf spans therefore remove the clock slew miss before the ECO; no
sign-off run has read it yet.

The same ECO on route 5's routed database (a working tree with route 5's tree scripts, the
marker rounds and the 0.1 ns hold floor of commit db501dc) also kept a Metal5 short through three
marker rounds, between ``u_core/u_increment_delay/net5228`` and a net of the driver fix
over lane 1's memory at (1588.24, 765.98). That run was stopped during its fourth round.

Commit f16ade4 keeps the driver fix off every net whose pins reach over or onto a macro. Run on
route 7's routed database (stages kept by content from route 7, the ECO and later stages run
again), its repair left 71 slew, capacitance and fanout violations in the flow's view (31 with
the fix), with the same -0.158 ns and +0.100 ns, and its routing left four Metal5 shorts after
the antenna rounds, all between the same ``macro_read_data[47]`` and nets over bank 3. Its first
marker round left four; the later rounds were still running when the run was stopped with the
session.
