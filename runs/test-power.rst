Test mode power and IR drop on route 4 (run test-power-1)
=========================================================

Sign-off measured power and static IR drop on the functional workload alone (run sH). The
specification's limit, 2% per rail at 1.25 times the power, must also hold in scan shift,
at-speed capture and memory BIST.

The sign-off power check accepts no VCD or SAIF file. It simulates a run of the design's bench on
the final netlist and counts every net's toggles itself. So ``make test-power`` writes a copy of
``design.json`` whose bench is ``tests/netlist/test_power_tb.sv``, and runs the variant
``signoff/test_power.toml`` once for each mode, with that mode's constraints, bench run and window
(FIGUREs ``window_from_ns`` and ``window_to_ns``). The bench drives pins only:

* ``shift`` shifts 4,096 cycles of PRBS bits into the eight chains at 40 ns with ``test_mode`` and
  ``scan_en`` high, finds each chain's length from the delay between ``adc_main_data`` and
  ``out_data``, and counts the second half.
* ``capture`` loads 4,096 cycles at 10 ns, drops ``scan_en``, gives the launch and capture edges
  and unloads. It counts the 20 ns around the two edges, and reports the share of scan flops whose
  unloaded value differs from the loaded one. ``+fill=zeros`` adds 2,048 cycles of zeros to the
  load. The load runs at 10 ns so that the core clock has one period in the whole run, which the
  check compares with the mode's constraints.
* ``mbist`` follows the memory BIST procedure of the integration notes with TCK at 25 MHz and both
  core clocks at 100 MHz, and counts from the start to the end of a 4,800-cycle wait in
  Run-Test/Idle, where busy must still read 1. It then polls for done and expects 0x0600.

``make test-power`` ran at commit c396bd5 in a scratch clone whose ``build`` links to the route-4
build, and the bad-input target on the same files in the main checkout:

.. code-block:: text

   make test-power TEST_POWER_OUT=/var/cache/nokoue_pnc/h_power
   make check-test-power-bad TEST_POWER_OUT=/var/cache/nokoue_pnc/h_power/bad

Each mode took 10 to 12 minutes with ``-j 3``, more than half of it in the ir check.

Results
-------

.. code-block:: text

   test_power: run             power mW   VDD %   VSS %  window ns  changed  verdicts
   test_power: shift              67.11   0.299 0.21783    81960.0        -  power pass, ir pass
   test_power: capture           194.55 0.87033 0.65575       20.0   0.5064  power pass, ir pass
   test_power: capture_zeros     115.06 0.52917 0.40225       20.0   0.0256  power pass, ir pass
   test_power: mbist             154.19 0.67675 0.49925   192400.0        -  power pass, ir pass
   test_power: PASS, every run's power and IR drop are within the limit

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Power (mW)
     - Clock (mW)
     - Sequential (mW)
     - Combinational (mW)
     - Macros (mW)
     - Pads (mW)
   * - function (sH)
     - 147.7
     - 53.2
     - 44.7
     - 19.5
     - 20.4
     - 10.0
   * - shift
     - 67.1
     - 17.9
     - 23.3
     - 10.6
     - 8.6
     - 6.8
   * - capture
     - 194.6
     - 61.3
     - 61.6
     - 31.6
     - 20.4
     - 19.7
   * - capture_zeros
     - 115.1
     - 60.6
     - 43.8
     - 1.2
     - 0.5
     - 8.9
   * - mbist
     - 154.2
     - 61.1
     - 43.3
     - 2.5
     - 40.0
     - 7.2

The worst VDD point in capture is a buffer in lane 2's rotator at (1545.6, 910.8) um, and the
worst VSS point is the same clock load as in function, at (1529.7, 779.0) um. The shift run found
chains of 1,365 flops (0 to 5) and 1,364 flops (6 and 7), as the chain description states.

Only capture after a random load drops more than function. A line through the two capture runs
puts a pattern that changes every scan flop at 1.22% on VDD, below the 1.6% at the power itself,
and the functional drop at about 27% of the scan flops changed. Shift scales with its rate and
would reach 1.6% near 134 MHz. *Nokoue-PNC integration notes*, Supply under test, gives these
limits to the tester.

Bad input
---------

``make check-test-power-bad`` builds the bench on the RTL, which has no scan chains, and runs
shift. The run failed as it must:

.. code-block:: text

   BENCH FAIL: chain 0 passes no random stream with any delay up to 2048 cycles (at 163.860 us, test shift)
   check-test-power-bad: the shift run failed on a design without chains, as it must

The same RTL build passed the mbist run with status 0x0600 before the netlist runs.

Not checked
-----------

The drops are static, at the mean current of each window. The dynamic drop at the launch edge is
not analysed. The capture limits rest on two points and a straight line, and the shift rate limit
on power scaling with the rate. Power is read at the typical corner only. The pads' own current is
left out of the drop, as in function.

Run test-power-2 on route-7f
----------------------------

``make test-power`` on route-7f's final database, the layout that sign-off run sL read, in the
same working tree (commit 0aa41d3), one run per mode side by side with 3 jobs each (about 11
minutes each). Every run passed power and ir::

    test_power: run             power mW   VDD %   VSS %  window ns  changed  verdicts
    test_power: shift              67.31     0.3 0.22125    81960.0        -  power pass, ir pass
    test_power: capture           181.53 0.78867 0.57833       20.0   0.5049  power pass, ir pass
    test_power: capture_zeros     111.94 0.52225 0.39525       20.0   0.0268  power pass, ir pass
    test_power: mbist             153.01 0.66358 0.49283   192400.0        -  power pass, ir pass

Against sL's functional 146.96 mW (VDD 0.711%, VSS 0.529%), only at-speed capture after a random
load drops more than function. The integration notes (Supply under test) give these figures and
the capture and shift limits drawn from them.

Run test-power-3 on route-7g, the layout of release 1.0
-------------------------------------------------------

``make test-power`` on route-7g's final database (``clock-3.rst``), in its working tree, two
invocations side by side (``TEST_POWER_RUNS="shift capture"`` and ``"capture_zeros mbist"``),
3 jobs each, about 7.5 minutes a mode. The release run's final database is the same file
(``release-1.0.rst``). Every run passed power and ir::

    test_power: run             power mW   VDD %   VSS %  window ns  changed  verdicts
    test_power: shift              67.39 0.30033  0.2185    81960.0        -  power pass, ir pass
    test_power: capture           181.78   0.789 0.57917       20.0   0.5049  power pass, ir pass
    test_power: capture_zeros      112.1   0.523 0.39567       20.0   0.0268  power pass, ir pass
    test_power: mbist             153.18 0.66433 0.49333   192400.0        -  power pass, ir pass

Against the release's functional 147.16 mW (VDD 0.711%, VSS 0.529%), only at-speed capture after
a random load drops more than function, as on route-7f; the capture line through the two
capture rows rises 0.56% on VDD and 0.38% on VSS from no flop to every flop changing and meets
the functional VDD drop at 36% of the scan flops changing, as before. The integration notes
(Supply under test) give these figures.
