FIFO drift 1: sweep length before a FIFO error at 20 ppm
========================================================

The run measured how long a sweep lasts before the sample FIFO overflows or underflows when
``adc_clk`` is 20 ppm off ``clk_core``, on the RTL of commit 362ac28 (the files of ``rtl/`` at
commit f2006a1 are the same). It gives the figures of *Nokoue-PNC specification*, FIFO start and
errors.

How it ran
----------

A copy of the top-level testbench kept outside the repository, built with the Verilator command
of ``scripts/sim_bench.sh``, gained a run ``drift`` on the case ``short`` with N0 = 1. Sample
t = 0 starts a dither of ``adc_clk``: one half period in every ten is 1 ps shorter (fast) or
longer (slow), which is 1 ps in every 50 ns, exactly 20 ppm. Each run measured the mean period
over the sweep from the edge times (9.9998000 ns and 10.0002000 ns). The phase is the offset of
the rising ``adc_clk`` edge after the rising ``clk_core`` edge at the start. Probes of the FIFO's
``overflow_sticky`` and ``underflow`` gave the sample at which the error appears. All 28 runs
ended with BENCH PASS.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 22 22

   * - Phase (ns)
     - ADC clock
     - Flag
     - Samples to the error
     - Drift (words)
   * - 0.001
     - fast
     - overflow
     - 250,006
     - 5.00
   * - 2.5
     - fast
     - overflow
     - 262,501
     - 5.25
   * - 5.5
     - fast
     - overflow
     - 277,501
     - 5.55
   * - 9.5
     - fast
     - overflow
     - 297,501
     - 5.95
   * - 0.5
     - slow
     - underflow
     - 347,499
     - 6.95
   * - 2.5
     - slow
     - underflow
     - 337,499
     - 6.75
   * - 5.5
     - slow
     - underflow
     - 322,499
     - 6.45
   * - 9.5
     - slow
     - underflow
     - 302,499
     - 6.05

The other phases (0.0 to 9.999 ns, 17 in each direction) lie on the lines N = 250,000 +
5,000 P (fast) and N = 350,000 - 5,000 P (slow) to within two samples. The FIFO holds 8 words
at the first RUN cycle, or 9 where the start falls within 1 ps of a core edge. ``sweep_bad``
rises four samples after the FIFO's flag in every run.

The specification now gives 5 to 6 words of drift toward full and 6 to 7 toward empty, and
250,000 to 300,000 samples (fast) and 300,000 to 350,000 samples (slow) at 20 ppm. Not run:
other clock offsets, and the netlist.
