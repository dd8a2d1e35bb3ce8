Runs
====

Each run that decided something has a record here. Timing is at placement with ideal clocks,
placement parasitics, scan flops, 5% derates and 0.3 ns setup uncertainty, read by
``scripts/report_timing.tcl``. Runs cts-1 to grt-7 are read after the tree with propagated
clocks, one corner at a time. Run route-1 is read by ``signoff run`` on the routed layout with
extracted parasitics, in every mode at three corners (``signoff-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 9 9 13 9 9 8 11

   * - Run
     - Commit
     - Stage reached
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC markers
     - Utilization
     - Outcome
   * - synth-1
     - de47a97
     - synthesis
     -
     -
     -
     -
     -
     -
     - 84,792 logic cells, LANES = 3
   * - place-0
     - 7ec8098
     - placement
     - -3.939
     -
     - -0.419 / -0.179
     -
     -
     - 54.2%
     - EXTEST bound too tight, rotator and CORDIC paths
   * - place-1
     - see record
     - placement
     - -3.675
     - -42.212
     - -0.410 / -0.164
     -
     -
     -
     - deskew tap select, output bus against the ideal clock
   * - place-2
     - see record
     - placement
     - -0.611
     - -18.312
     - -0.449 / -1.883
     -
     -
     -
     - datapath clear through weak buffer trees
   * - place-3
     - see record
     - placement
     - -1.204
     - -18.724
     - -0.474 / -1.788
     -
     -
     -
     - lane clear trees, no setup repair at placement
   * - place-4
     - see record
     - placement
     - -0.021
     - -0.021
     - -0.474 / -1.792
     -
     -
     - 54%
     - setup repair after placement, target met
   * - ci-1
     - 271d7e5
     - placement
     - -0.809
     - -11.945
     - -0.474 / -1.789
     -
     -
     - 54.5%
     - TAP reset timed against TCK, CI failed
   * - ci-2
     - 2bdd150
     - placement
     - -0.021
     - -0.021
     - -0.474 / -1.792
     -
     -
     - 54.5%
     - all CI steps pass
   * - cts-1
     - 9ef2d4d
     - global route, stopped
     - -2.789
     - -426.055
     - 0.094 / -0.232
     - not converging
     -
     -
     - insertion 4.1 ns, global route not converging in the history channels
   * - ci-3
     - 9ef2d4d
     - placement, chains
     - +0.182
     - 0
     - -0.407 / -1.775
     -
     -
     - 54.7%
     - all CI steps pass with the scan chains
   * - cts-2
     - e3d18f3
     - global route
     - -2.663
     - -8.422
     - 0.058 / -0.177
     - 271
     -
     -
     - 271 overflows over banks 1 and 2
   * - ci-4
     - fe01166
     - placement, chains
     - +0.156
     - 0
     - -0.403 / -1.729
     -
     -
     - 54.7%
     - all CI steps pass at density 0.50
   * - cts-3
     - e3d18f3 with three channels
     - global route
     - -2.693 (flow)
     -
     -
     - 492
     -
     -
     - 492 overflows, not taken
   * - grt-4
     - see record
     - global route
     - -2.663 (cts-2)
     -
     -
     - 247
     -
     -
     - 247 overflows, no Metal5 reserve
   * - grt-5
     - 0e0a420
     - global route
     - -2.612 (flow session)
     -
     -
     - 181
     -
     -
     - 181 overflows, banks back to back, northeast column blocked
   * - grt-6
     - 4cf2ac4
     - global route
     - -0.283
     - -2.295
     - +0.029 / +0.010
     - 25
     -
     -
     - 25 overflows, macro ties at their pins
   * - grt-7
     - 9089569
     - global route
     - +0.043
     - 0
     - +0.029 / +0.016
     - 13
     -
     -
     - 13 overflows, clock trunk, stopped in antenna repair
   * - ci-6
     - e94e08b
     - placement
     - -0.031
     - -0.245
     - -0.521 / -1.754
     -
     -
     -
     - CI passed, 11 of 11 steps
   * - route-1
     - 767c934
     - GDS
     - -2.014 (func)
     -
     - -0.237 / -0.142 (func)
     - 13
     - 911 (signoff-2)
     - 58.1%
     - 0 router violations, 0 antenna violations; sign-off OPEN
   * - route-2
     - 057e3fb
     - GDS
     - -0.676 (func)
     -
     - -0.063 / -0.025 (func)
     - 5
     - 31 (sA)
     - 58.1%
     - R8 closed, NW.b1 gone; 1 Metal5 short left by the router; run of record
   * - route-3
     - 135eb1f
     - GDS
     - -0.731 (func)
     -
     - / -0.005 (func)
     - 5
     - 35 (signoff-3)
     - 58.1%
     - ECO after routing, 28,286 Min_Area and spacing markers; not taken
   * - fill-1
     - 332e5d3
     - GDS (route-2's layout)
     -
     -
     -
     -
     - 0 (sF)
     -
     - denser metal fill; the DRC deck and density pass
   * - route-4
     - 332e5d3
     - GDS
     - -0.638 (func)
     - -4.277
     - -0.087 / -0.082 (func)
     - 27
     - 0 (sH)
     - 58.3%
     - shift setup, TAP clock slew and fill density close; run of record
   * - cts-4a
     - 714662c (500 um spacing)
     - global route
     - +0.004 (flow)
     - 0
     - -0.034 (flow)
     - 37
     -
     -
     - gate copies, clock net splits, TCK balance; TCK skew 0.114 ns at the tree
   * - cts-4b
     - 714662c
     - global route
     - +0.003 (flow)
     - 0
     - -0.068 (flow)
     - 45
     -
     -
     - 1,000 um repeater spacing, balance target 3.516 ns; taken to route-5
   * - eco-0
     - 714662c (route-4's layout)
     - ECO route
     - -0.082 (flow)
     - -0.082
     - +0.263 / -0.124 (flow)
     -
     - 1 (router)
     -
     - ECO trial on route-4: 409 nets rerouted, 0 antenna, one Metal5 short left
   * - route-5
     - 227d5c6
     - GDS, ECO included
     - -4.417 (func)
     - -21.14
     - passes / -0.017 (all modes)
     - 45
     - 0 DRC, 81 router (sI)
     - 58.4%
     - ECO routing left 30 trunk nets partly connected; SIGNOFF FAIL
   * - route-5e (eco-1)
     - 98f01ec (route-5's routed database)
     - GDS, ECO again
     - -0.183 (func)
     - -0.184 (flow)
     - passes / -0.024 (all modes)
     - 45
     - 0 DRC, 0 router (sJ)
     -
     - LVS, DRC, parasitics pass; SIGNOFF FAIL on slack (``signoff-6.rst``)
   * - route-6
     - ef25daf
     - ECO route
     - -0.158 (flow)
     -
     - +0.100 fast (flow)
     - 39
     - 2 (router)
     -
     - two Metal5 shorts left by the ECO's routing; stage stopped, no sign-off run
   * - route-7
     - 0f22fbd (clean clone, ``make signoff``)
     - ECO route
     - -0.158 (flow; clk_core +0.008)
     - -0.158 (flow)
     - +0.216 / +0.100 (flow)
     - 39
     - 2 (router)
     -
     - release attempt; two Metal5 shorts over history bank 3 stopped the ECO, no
       sign-off run (``route-7.rst``)
   * - route-7e (eco-2)
     - 0478c61 (route-7's routed database)
     - GDS, one-pass ECO
     - -0.328 (func, capture, mbist)
     - -2.314 (sign-off, 11 endpoints)
     - +0.082 / -0.022 (all modes)
     - 39
     - 0 DRC, 0 router (sK)
     - 58.5%
     - ECO routed clean with Metal5 over the macros closed; SIGNOFF FAIL on a stale pending
       row, slack and electrical open (``signoff-7.rst``)
   * - route-7f (eco-2, second pass)
     - 3411880 (route-7e's database); sign-off read at 0aa41d3
     - GDS, two-pass ECO
     - +0.018 (func, capture, mbist)
     - 0
     - +0.186 / +0.047 (all modes)
     - 39
     - 0 DRC, 0 router (sL)
     - 58.5%
     - SIGNOFF OPEN, 28 passed, only the routing tool row open; own insertion and skew
       check fails at the slow corner (3.592 ns, 0.643 ns) (``signoff-8.rst``)
   * - route-7g (clock-3)
     - 0450a1e's ECO (route 7's routed database); sign-off read in a working tree of fea58fd
     - GDS, two-pass ECO with the clock balance
     - +0.022 (func, capture, mbist)
     - 0
     - +0.198 / +0.077 (all modes)
     - 39
     - 0 DRC, 0 router (sM)
     - 58.6%
     - SIGNOFF OPEN, 28 passed, only the routing tool row open; every own check passes,
       insertion 2.881 to 3.432 ns, skew 0.551 ns (``clock-3.rst``)
   * - release-1.0
     - a9f6bdd (clean clone of 0450a1e, fast-forwarded during detailed routing)
     - GDS, two-pass ECO with the clock balance
     - +0.022 (func, capture, mbist)
     - 0
     - +0.198 / +0.077 (all modes)
     - 39
     - 0 DRC, 0 router (sR)
     - 58.6%
     - ``make signoff`` from an empty ``build/``: SIGNOFF OPEN, 28 passed, only the routing
       tool row open; all eleven own parts pass; same final database as route-7g
       (``release-1.0.rst``)
   * - route-8
     - 5330511, fast-forwarded to 03b340c during global placement
     - detailed routing; the ECO's first pass stopped on an OpenSTA assertion
     - -0.172 (routed, before the ECO)
     - -0.249
     - -1.311 / - (routed, flow view)
     - 75
     - 0 router
     - -
     - release 1.1's first build: decap, spares, the kit's Liberty and fitted wire values;
       setup before the ECO 1.135 ns better than release 1.0's read the same way
       (``route-8.rst``)
   * - signoff-9
     - route 8's stages, ECO to sign-off at a63b0d2 to 3596459
     - both ECO passes, final trim, GDS, ``make signoff``
     - +0.189 (sign-off, second pass's database)
     - 0
     - +0.262 / -0.039 (shift and capture; +0.049 func)
     - 75
     - 0 router
     - 59.2%
     - equiv, slack, electrical and rtl failed on the second pass's database; after the trim
       they pass but hold (-0.0075 ns at ADC inputs in shift and capture), ir stopped on the
       trim's inverter, and clk_core reads 3.019 to 3.751 ns, skew 0.731 ns (``signoff-9.rst``)
   * - route-9
     - 53edf11
     - routed database
     - -0.160 (extracted, before the ECO)
     - -0.160
     - +0.029 / -0.196
     - 88
     - 0 router
     -
     - clock tree attempt 3: tree target 3.058 ns, global route hold closed at +0.100 ns;
       clk_core 2.436 to 3.301 ns, skew 0.865 ns before the ECO (``route-9.rst``)
   * - signoff-10
     - route 9's stages, ECO to sign-off at fe72d01
     - both ECO passes, final trim, GDS, ``make signoff``
     - -0.114 (sign-off, func and mbist)
     - -0.114
     - +0.109 / +0.047
     - 88
     - 0 (DRC and router)
     - 59.2%
     - SIGNOFF FAIL, 26 passed: setup on one ADC pad to scan flop crossing, port skew 0.521 ns in
       capture; own insertion check fails on skew (clk_core 2.520 to 3.462 ns, 0.942 ns); equiv,
       electrical, rtl, lvs, drc and ir pass (``signoff-10.rst``)
   * - signoff-11
     - route 9's stages, ECO to sign-off at 93557f4
     - both ECO passes, final trim, GDS, ``make signoff``
     - +0.087 (sign-off's timing reports, capture; func and mbist +0.298)
     - 0.000
     - +0.100 / +0.073
     - 88
     - 0 router
     - 59.2%
     - sign-off command killed for want of memory after 23 groups passed, slack 72 of 72 and
       clocks 38 of 38 among them (rtl, mutants, routing, drc and lvs not finished); own
       insertion check fails on skew (clk_core 2.738 to 3.487 ns, 0.750 ns) (``signoff-11.rst``)
   * - signoff-12
     - route 9's stages, ECO to GDS at 7f9e6cf
     - both ECO passes, final trim, GDS; sign-off slack and clocks only
     - +0.308 (sign-off, every mode)
     - 0.000
     - +0.106 / +0.078
     - 88
     - 0 router
     -
     - slack 72 of 72, clocks 38 of 38 (``--only``, not a sign-off); own insertion check passes
       on the trimmed database (clk_core 2.874 to 3.345 ns, skew 0.471 ns) (``signoff-12.rst``)
   * - route-10
     - 362ac28 (RTL), 880562d (tree stage), 732017b (ECO to GDS)
     - both ECO passes, trim, GDS; sign-off slack and clocks only
     - +0.088 (sign-off, func, capture, mbist)
     - 0.000
     - +0.263 / +0.086
     - 172
     - 0 router
     - 59%
     - the first layout of the mended sweep-end RTL; slack 72 of 72, clocks 38 of 38 (``--only``,
       not a sign-off); routed before the ECO -0.210 ns; its whole sign-off is signoff-13
       (``route-10.rst``)
   * - signoff-13
     - route 10 at 383dba3
     - ``make signoff`` on route 10's final database
     - +0.088 (sign-off, func, capture, mbist)
     - 0.000
     - +0.263 / +0.086
     - 172
     - 0 DRC
     - 59.3%
     - SIGNOFF FAIL, 27 groups passed; electrical fails on spi_sck's and spi_cs_n's pad slew
       (1.35 and 1.293 ns against 1.2 ns); all own checks pass (``signoff-13.rst``)
   * - signoff-14
     - route 10's ECO, trim to GDS at 3e8207b (run 1) and 8f76bbd (run 2)
     - trim with the pad split, final stage, GDS, ``make signoff``
     - +0.088 (sign-off, func, capture, mbist)
     - 0.000
     - +0.263 / +0.086
     - 172
     - 0 DRC
     - 59.3%
     - run 1: electrical 37 of 37, hold -0.027 ns at spi_cs_n's synchroniser, stopped; run 2:
       SIGNOFF OPEN, 28 groups passed, only the routing tool row open; all own checks pass
       (``signoff-14.rst``)
   * - route-11
     - 362ac28 (RTL), 0afdaf1 (flow)
     - detailed routing, from an empty ``build/``
     - -0.044 (flow, global route stage)
     -
     - / -0.003 (flow, global route stage)
     - 184
     - 0 router
     -
     - 3,020 diodes at block input pins and the gates that blocks drive; detailed routing
       7,919 s, no antenna violation (``route-11.rst``)
   * - signoff-15
     - route 11's ECO, trim to GDS at 2d3685e
     - both ECO passes, trim, GDS, ``make signoff`` (ended by a machine restart)
     - +0.323 (sign-off, func, capture, mbist)
     -
     - +0.288 / +0.070
     - 184
     - 0 DRC
     -
     - 474 more diodes in the trim, four output pads without one; 26 groups passed before the
       restart (LVS, verdict and strict antenna check not reported) (``signoff-15.rst``)
   * - route-12
     - 362ac28 (RTL), 2311ac8 (flow of 2d3685e)
     - detailed routing, from an empty ``build/``
     - -0.044 (flow, global route stage)
     -
     - / -0.003 (flow, global route stage)
     - 184
     - 0 router
     -
     - route 11 built again after the restart; every figure that both record is equal; the
       strict check of its routed database finds twelve gates over 200, at most 210.3
       (``route-12.rst``)
   * - signoff-16
     - route 12's ECO, trim to GDS at 6fbc141
     - both ECO passes, trim, GDS, ``make signoff`` (ended with the session)
     - +0.324 (sign-off, func, capture, mbist)
     -
     - +0.277 / +0.077
     - 184
     - not read
     -
     - 2 antenna buffers and 477 diodes in the trim; 26 groups passed, LVS among them; drc,
       verdict, strict antenna check and own checks not read (``signoff-16.rst``)

``cell_counts.csv`` holds the per-unit counts of synth-1, ``place.png`` the placed chip of ci-4,
``route.png`` the routed chip of route-1, ``route-2.png`` that of route-2, ``route-4.png`` and
``route-4-congestion.png`` the routed chip and congestion map of route-4, ``route-5.png`` and
``route-5-congestion.png`` those of route-5, ``route-7f.png`` and ``route-7f-congestion.png``
those of route-7f, and ``release-1.0.png`` and ``release-1.0-congestion.png`` those of release
1.0, the flow's final report pictures; ``route-8.png`` is route 8's routed database before its
ECO, and ``signoff-9.png`` and ``signoff-9-congestion.png`` are signoff-9's final database, and
``signoff-10.png`` and ``signoff-10-congestion.png`` signoff-10's, the release 1.1 candidate. ``signoff.csv`` holds the figures that ``signoff run
--record`` wrote in the release run (run sR, release 1.0), generated by the sign-off command.
``eco-2.rst`` records the ECO's Metal5 closure over the macros and its second pass, with the
probe runs that judged them; ``clock-3.rst`` the core clock's balance on extracted wires, with
its probe route-7g; ``release-1.0.rst`` the release run; ``route-8.rst`` release 1.1's first
build; ``signoff-9.rst`` its ECO, trim and sign-off; ``drc-full-1.rst`` the kit's whole DRC deck, extra rules included, on release 1.0's GDS
(drc passed, 0 violations, 16,087 s); ``drc-full-2.rst`` the same deck on signoff-9's layout
(0 violations, 8,041 s); ``route-9.rst`` release 1.1's build with clock tree attempt 3 to the
routed database and ``signoff-10.rst``, ``signoff-11.rst`` and ``signoff-12.rst`` its ECO, trim and sign-off runs; ``clock-4.rst`` the core clock tree's attempts 2 and 3 at
the tree and global route stages, with their changes in ``clock-4-attempt2.diff`` and
``clock-4-attempt3.diff``; ``route-10.rst`` the first build of the mended sweep-end RTL, with
its routed database's picture ``route-10.png``; ``fifo-drift-1.rst`` the FIFO's drift margin at
20 ppm on a copy of the bench; ``signoff-13.rst`` route 10's whole sign-off and
``signoff-14.rst`` its trimmed layout's, with the final database's picture ``signoff-14.png``
and the figures that ``signoff run --record`` wrote in run 2, ``signoff-14.csv`` (generated by
the sign-off command). ``route-11.rst`` is the build with diodes beside the hardened blocks, with its routed
database's picture ``route-11.png``, and ``signoff-15.rst`` its ECO, trim and the sign-off that
the machine's restart ended, with the figures that ``--record`` had written, ``signoff-15.csv``
(generated by the sign-off command). ``route-12.rst`` is route 11 built again after the restart, with the strict check of its
routed database, and ``signoff-16.rst`` its ECO, trim and the sign-off that the end of the
session ended, with the final database's picture ``signoff-16.png`` and the figures that
``--record`` wrote, ``signoff-16.csv`` (generated by the sign-off command).
