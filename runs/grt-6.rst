Global route 6: macro tie cells at their pins
=============================================

Commit 4cf2ac4 moves every tie cell that drives one macro pin beside that pin after global
placement (1,385 cells), and bounds ``spi_miso`` as an asynchronous output (``make
global-route``, 8 threads, from synthesis).

Timing after the tree, read one corner at a time with ``scripts/report_timing.tcl``:

.. code-block:: text

   report_timing: slow setup WNS -0.283 ns TNS -2.295 ns
   report_timing: slow hold WNS 0.029 ns TNS 0.000 ns
   report_timing: fast setup WNS 2.734 ns TNS 0.000 ns
   report_timing: fast hold WNS 0.010 ns TNS 0.000 ns
   report_timing:   u_core/gen_lane.u_window_lane/u_deskew        6 endpoints, worst -0.100 ns
   report_timing:   u_core/u_spi_regs/...u_tap_clock_gate          6 endpoints, worst -0.283 ns

Global routing then nearly converged, with 6.77 m of wire against 7.80 m in run grt-5:

.. code-block:: text

   Metal2          458777        157831           34.40%             0 /  0 /  0
   Metal3          915326        265987           29.06%             0 /  0 /  0
   Metal4         1132876        178910           15.79%             0 /  0 /  0
   Metal5         1952726         78283            4.01%             2 /  0 / 25
   Total          4459705        681011           15.27%             2 /  0 / 25

All 25 overflows are on Metal5 in gcells of capacity 0 just inside the pin edges of banks 1, 2
and 3. There the macro grid's via stacks (pads 2.8 um tall every 5.6 um, in columns every
12 um) leave no whole track across a 7.2 um gcell, while the detailed router still sees free
tracks between the pads. Global routing was therefore allowed to end with them
(``-allow_congestion`` in ``flow/global_route_layers.tcl``).

The repeat stopped in the legalization after the global-route repair (DPL-0036): repair had put
seven wire buffers on long nets over the northeast column and the banks, more than 240 um from
a free row. The same hook now lets that legalization move a cell up to 480 um.
