Placement 0: first placed timing
================================

The first run through detailed placement (commit 7ec8098, ``make place``, 8 threads) placed the
chip on the designed floorplan: core 2328.48 um square, die 3114.72 um, 10,760 scan flops and
54.2% utilization. The timing report was ``scripts/report_timing.tcl`` on ``3_place.odb`` with
the flow's SDC, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - Setup WNS
     - -3.939 ns
     - +1.144 ns
   * - Hold WNS
     - -0.419 ns
     - -0.179 ns

The worst path was the EXTEST path from the TAP update stage to ``out_data`` through a 5 pF pad,
bounded to one core period. The worst core paths were the lane rotator's first stage (-0.63 ns)
and the phase CORDIC's double iterations (-0.45 ns). The report and database of this run were
lost with the machine, so only these figures remain.
