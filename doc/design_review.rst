=============
Design review
=============

The plan was reviewed against the requirements before design work. Every finding is a failing
case worked through the plan, and the plan and *Nokoue-PNC specification* carry each fix. Cases
S1 to S5 were worked through the plan later and are stated as they hold for the design now.

The covering runs are the testbench runs (named below), the model checks
(``python3 model/checks.py``), the floorplan check in CI (``scripts/check_floorplan.tcl``), the
flow's unconnected-supply check after the grid, and the sign-off checks by name. In CI run ci-1
(commit 271d7e5) every testbench run and model check named here passed, the grid check found
every supply connected, and the floorplan check passed all its items. Findings R8, R12 and R13
were judged on the routed layouts of runs route-1, route-2, route-4 and route-5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The auxiliary beat can be as low as 0.2% of the sample rate. A full-rate 31-tap Hilbert FIR
       has a gain of 0.5 to 0.7 there, so I and Q trace an ellipse and each increment carries up
       to 0.2 rad of error at twice the beat, summed N times in the estimate.
     - serious
     - Multirate Hilbert filter (decimate by 16, FIR at 6.25 MS/s, identical interpolation of I
       and Q). Beat range 0.2 to 0.735 MHz and I/Q balance within 0.5% specified.
     - model checks (I/Q balance at both band edges), bench run band
   * - R2
     - The residual was f times the current increment. For a window at 10.5 reference delays the
       missing fraction lies in d(t - 10 x 256), and with random-walk noise the residual did worse
       than none.
     - serious
     - Residual is f times the lane's chain input d(t - N x 256).
     - model checks (residual error at f = 0.5 and 0.9), bench run window_step with the
       fractional-range cases
   * - R3
     - Integrate-and-dump by 32 lets a reflector four windows away fold into the window's band
       18 dB above the window's own trace.
     - serious
     - Fourth-order CIC decimator by 32, droop corrected by the deskew taps.
     - model checks (alias rejection), bench run window_step with the alias case
   * - R4
     - The beat starts each sweep at a random phase. With an offset near pi, about a quarter of the
       increments wrap and the fraction multiply turns them by half a cycle.
     - moderate
     - Ramp offset loaded from the unwrapped phase, 16 fractional ramp bits, longest sweep stated.
       Refined by S1.
     - bench run phase (start phase near +pi and -pi)
   * - R5
     - Samples were marked valid after N x 256 samples while the deskew filter still read samples
       rotated by an incomplete estimate.
     - moderate
     - Filling rule from the full dependency (S2).
     - bench run window_step (first valid sample at N0 = 1 and 64)
   * - R6
     - ``rst_n`` left the TCK side of the MBIST handshake set. A start written during reset ran
       inside the first sweep, and a reset in mid-run restarted or hung the test.
     - serious
     - ``rst_n`` also resets the TCK side. MBIST_CTRL updates are ignored during core reset, and
       MBIST_STATUS reports it.
     - bench runs reset_core (start during reset, reset in mid-run), reset_tap (power-up with TRST
       undriven), reset_all
   * - R7
     - One FIFO overflow left every later sweep invalid, because the ADC cannot be held back to
       recentre the FIFO.
     - serious
     - Flush at each sweep start. The write side is reset through its reset synchroniser, and
       sweep control clears the read side when it sees the toggle. Read start at half full less
       the synchroniser lag.
     - bench run fifo (ADC clock offset until overflow, then a sweep start, and its parts
       ``status_at_start`` and ``last_group``), the part ``bad_cuts`` of run frames, and the
       four-state flush bench (``make sim-flush``)
   * - R8
     - In the test modes the ADC sinks sat about 1.1 ns below the core leaves, outside the skew
       target and the port-register window in capture.
     - serious
     - The test clock mux takes clk_core from a trunk point early enough. The ADC sinks'
       insertion is stated for each mode.
     - insertion and skew in shift and capture (``scripts/clock_insertion.tcl``), sign-off
       clocks in capture. Run route-1 missed (ADC sinks at 2.715 to 2.889 ns, port-register
       skew 0.617 ns). Run route-2 balances the ADC tree through the mux's test input: ADC
       sinks at 3.235 to 3.435 ns, clk_core skew 0.428 ns in shift and capture, and sign-off's
       port skew in capture passes. Run route-4: ADC sinks at 3.172 to 3.359 ns, clk_core skew
       0.462 ns in shift and capture, port skew in capture passes (run sG). Run route-5 before
       its ECO: ADC sinks at 2.951 to 3.122 ns in shift, clk_core 2.919 to 3.430 ns. Release
       1.0 (run sR): ADC sinks at 3.030 to 3.129 ns in shift and capture, clk_core 2.881 to
       3.432 ns (skew 0.551 ns), sign-off's port skew in capture passes
   * - R9
     - The lanes access their memories every cycle, but the macros forbid access in the cycle
       before and after a BIST enable change. March patterns also stayed in the lane memories
       after BIST.
     - moderate
     - Wrappers hold the functional enables low over those cycles. The datapath stays idle after
       BIST until the next sweep start.
     - wrapper assertions in bench run mbist_sweep and in the final-netlist MBIST simulation
   * - R10
     - The JTAG budget bound in func and mbist only, so shift and capture fell to looser entries.
     - moderate
     - The JTAG entry binds in every mode. The cell ceiling stays at twice the plan, because
       synthesis settings alone move the count by half, and LANES is set from the first count.
     - sign-off sdc and slack in every mode, the cell count of the first synthesis
   * - R11
     - A standing macro's Metal4 supply stripes run parallel to Metal5, so Metal5 straps never
       met them and eight of nine macros had no supply.
     - serious
     - Via stacks from the TopMetal1 straps at each crossing. Half the Metal5 tracks over the
       macros budgeted as lost.
     - unconnected-supply check after the grid, sign-off grid and macros
   * - R12
     - With the forwarded clock matched to the data, a falling data bit against the rising
       ``out_clk`` through two 5 pF pads missed hold by about 0.5 ns at the fast corner with
       5% OCV.
     - moderate
     - Data lag of about 0.7 ns at the fast corner after the output registers, placed by script.
     - sign-off slack, setup and output hold of the output bus in func and mbist at every
       corner. Before the lag was placed, run cts-2 showed the miss (output hold -0.177 ns at the
       fast corner). With the lag, runs route-1 and route-4 (sG) have no output hold or output
       setup miss in func or mbist at any corner, and route-5 (sI) none in func, capture or
       mbist, where capture is now timed against ``clk_out`` too.
   * - R13
     - A host that samples TDO at the rising edge leaves the chip 2 ns, and the output pad alone
       takes 3.4 ns.
     - moderate
     - The host samples TDO at the next falling edge, stated as an integration requirement. The
       SDC times TDO against the falling edge.
     - sign-off slack of ``jtag_tdo`` in every mode. In run route-1 no output fails setup in
       func or mbist at any corner, and no output fails hold in any mode. In shift and capture
       the output setup items fail on the output bus, and ``jtag_tdo``'s own figure there was
       not read. In run route-4 (sH) ``jtag_tdo`` is the worst output of shift's output setup
       (12.803 ns slow) and of the output hold in shift and capture, and passes there.
   * - R14
     - A 2.05 mm core with the planned macros and logic is at 55.2%, and the side moves with
       LANES.
     - moderate
     - The floorplan script derives the side from the synthesized area.
     - CI floorplan check (utilization)
   * - S1
     - The ramp offset was loaded while the Hilbert FIR still held samples from before the edge.
       An increment near half a cycle then wraps with noise, and the fraction multiply turns the
       residual by half a cycle. A ramp error does the same after a long sweep.
     - serious
     - Offset loaded at T_SETTLE = 640 with increments zero before it. Each lane unwraps its chain
       input into 24 bits before the multiply.
     - bench run phase (start phase near +pi and -pi with a small ramp error), model checks
   * - S2
     - At N = 1 the filling mark ended at sample 512, but outputs up to about sample 844 still
       depended on data from before the sweep. About ten wrong outputs per lane were sent valid.
     - serious
     - M_FIRST = 30 + 8 x (N0 + k) from the full dependency, in the model and the RTL.
     - model checks, bench run window_step (first valid sample of each lane)
   * - S3
     - A sweep start during BIST ended the invalid mark while BIST still owned the memories, and
       frames built on March patterns were sent valid.
     - serious
     - Sweep starts are ignored during BIST. The core is idle after BIST until the next sweep
       start.
     - bench run mbist_sweep
   * - S4
     - The fate of a part-filled frame at a sweep start was open, and the host could not find the
       sweep boundary inside a frame.
     - moderate
     - Frames fill across the sweep start, and header byte H2 gives the first sample of the new
       sweep.
     - bench run frames (sweeps that are not a multiple of a frame's 2,720 cycles)
   * - S5
     - The main-channel delay needs about 300 samples of 14 bits, far beyond the flops planned
       for it. With flops, the cell rule picks three lanes and leaves eight macros.
     - serious
     - Main delay in a fifth two-port 256x32, two samples a word, and LANES = 3, which keeps nine
       macros. The macro is in the floorplan and in MBIST.
     - cell count of the first synthesis, CI floorplan check (macros), bench runs workload and
       mbist_sweep
