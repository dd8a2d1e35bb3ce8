Placement 1: single-iteration CORDIC and rotator select
=======================================================

The phase CORDIC now does one iteration a stage (latency 16), and the lane rotator selects the
result of iterations 0 and 1 from six precomputed values. Both matched the previous RTL on 3
million random and corner cycles. The run used the RTL of commit 75d604b without its
main-delay, clear and deskew changes, and the SDC of commit 7ec8098.

.. code-block:: text

   report_timing: slow setup WNS -3.675 ns TNS -42.212 ns
   report_timing: slow hold WNS -0.410 ns TNS -28.784 ns
   report_timing: fast setup WNS 1.436 ns TNS 0.000 ns
   report_timing: fast hold WNS -0.164 ns TNS -10.747 ns

   Startpoint: u_core/gen_lane[1].u_window_lane/u_deskew/newest[0]$_DFFE_PN1P_
   Endpoint: u_core/gen_lane[1].u_window_lane/u_deskew/operand_tap[15]$_DFF_PN0_
        2    0.106    1.368    1.204    1.663 ^ .../u_deskew/_5874_/X (sg13g2_xor2_1)
        ...  16:1 tap select, then a 17-bit negation
                                       -1.271   slack (VIOLATED)

The CORDIC and rotator paths left the top of the list. The worst path was still EXTEST (-3.675
ns), then the deskew filter's tap select and negation (-1.271 ns) and the output bus against
the ideal forwarded clock (-2.056 ns).

Before the clock tree the forwarded clock is ideal, so the output bus was timed against a clock
that had not passed its own pad. The flow's SDC now gives ``clk_out`` an ideal latency of
3.25 ns, the out_clk pad's falling delay at the slow corner, until the tree is built. The EXTEST
path, which another device reads 2.5 TCK periods after the update, was given half a TCK period.
