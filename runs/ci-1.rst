CI 1: clean checkout through placement
======================================

``.ci/run`` on a clean clone of commit 271d7e5 with an empty HOME took 10 minutes 47 seconds on
8 flow threads. Eight of nine steps passed: the model checks, sign-off's design, bench and
mutant groups (12 of 12 runs, mutants 26 of 30 and 17 of 20), the flow through detailed
placement, the floorplan check (42 of 42) and its failure on bad settings, the timing check's
failure on a bad report, and ``signoff run --early`` (constrained, exceptions, sdc).

The placed timing step failed:

.. code-block:: text

   report_timing: slow setup WNS -0.809 ns TNS -11.945 ns
   report_timing: slow hold WNS -0.474 ns TNS -29.928 ns
   report_timing: fast setup WNS 0.326 ns TNS 0.000 ns
   report_timing: fast hold WNS -1.789 ns TNS -28.237 ns
   report_timing:   u_core/u_frame_buffer/u_memory     1 endpoints, worst -0.006 ns
   report_timing:   u_core/u_jtag_tap                 18 endpoints, worst -0.809 ns
   check_wns: FAIL slow setup WNS -0.809 ns, bound -0.500 ns

The new input delay on ``jtag_trst_n`` timed its release against the rising TCK edge at 45% of
the period, which leaves the TAP's falling-edge flops 2 ns for the pad and the reset tree.
``jtag_trst_n`` is asynchronous to TCK, so it now has the one-period bound of the other
asynchronous pins instead. With that constraint the same placed database reads a slow setup WNS
of -0.006 ns, the frame buffer's read enable from the BIST engine.
