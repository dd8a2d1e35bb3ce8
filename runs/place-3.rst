Placement 3: clear per lane and deskew subtraction
==================================================

.. code-block:: text

   report_timing: slow setup WNS -1.204 ns TNS -18.724 ns
   report_timing: slow hold WNS -0.474 ns TNS -30.003 ns
   report_timing: fast setup WNS 2.456 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.788 ns TNS -28.273 ns
   report_timing: failing setup endpoints at the slow corner by unit
   report_timing:   u_core/gen_lane.u_window_lane/u_deskew      57 endpoints, worst -1.204 ns
   report_timing:   u_core/u_frame_buffer/u_memory               1 endpoints, worst -0.033 ns

   Startpoint: u_core/gen_lane[0].u_window_lane/clear$_DFF_PN1_
   Endpoint: u_core/gen_lane[0].u_window_lane/u_deskew/output_count[6]$_DFFE_PN0P_
        4    0.246    1.543    1.546    4.139 ^ .../fanout6294/X (sg13g2_buf_1)
        8    0.161    1.017    1.390    5.529 ^ .../u_deskew/fanout6293/X (sg13g2_buf_1)
                                       -1.204   slack (VIOLATED)

The tap select left the list, but the lane's own clear tree was built from buf_1 cells driving
up to 0.25 pF each, and got worse. The placement step of the stock flow repairs slew,
capacitance and fanout only, with the smallest buffer, and leaves setup to the clock tree step.

Fix for the next run: a setup repair right after that step (``flow/place_repair.tcl``, the
flow's ``repair_timing`` with its setup settings, in the ``POST_RESIZE_TCL`` hook), as a
placement optimization does.
