Placement 4: setup repair after placement
=========================================

The setup repair after the placement step found 68 failing endpoints, resized 6 cells and
removed one buffer in 8 seconds (``place_repair: slow setup WNS 0.022 ns after repair``).
Detailed placement then moved cells enough to leave one endpoint 21 ps short.

.. code-block:: text

   report_timing: slow setup WNS -0.021 ns TNS -0.021 ns
   report_timing: slow hold WNS -0.474 ns TNS -30.205 ns
   report_timing: fast setup WNS 2.385 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.792 ns TNS -28.315 ns
   report_timing: failing setup endpoints at the slow corner by unit
   report_timing:   u_core/u_frame_buffer/u_memory               1 endpoints, worst -0.021 ns

   Startpoint: u_core/u_mbist/bist_ren$_DFF_PN0_
   Endpoint: u_core/u_frame_buffer/u_memory/u_macro
                                       -0.021   slack (VIOLATED)
   Design area 2952221 um^2 54% utilization.

This met the trial target of -0.5 ns at the slow corner with scan flops, the 5% derates and
0.3 ns of setup uncertainty. Hold is not repaired before the clock tree. The floorplan check
passed 42 of 42 items, and its bad-settings copy failed as it must.

The run used the constraints of commit 8aef939 except for the EXTEST multicycle path and the
input delays of ``jtag_trst_n``, ``test_mode`` and ``scan_en``, which came in that commit after
the run. CI run ci-1 repeats the flow from a clean checkout with them.
