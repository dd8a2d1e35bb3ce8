========================
Nokoue-PNC specification
========================

Nokoue-PNC removes laser phase noise from the traces of a long-range OFDR fiber interrogator.
You place it between the interrogator's dual 14-bit ADC and its host FPGA. The chip measures the
laser's phase noise on the auxiliary interferometer and takes it out of the main interferometer's
beat in three range windows at once. It is one flat chip in IHP SG13G2 (top ``nokoue_pnc`` with
the pad ring, core ``pnc_core``) with 80 pads and nine SRAM macros, clocked at 100 MHz.

What you see at the pins and registers is specified in *Nokoue-PNC interface*. This document
gives what lies behind them, and the reference model and the RTL both implement it.


Data flow
=========

A sample pair enters every cycle and no unit ever stalls. Both ADC channels are captured on the
ADC data clock and cross into the core clock through one asynchronous FIFO.

The auxiliary beat lies between 0.2 and 0.735 MHz, because the main beat of the farthest window
(68 reference delays) must stay below 50 MHz. At 0.2% to 0.7% of the sample rate a full-rate FIR
cannot balance I and Q, so the Hilbert filter is multirate. It decimates by 16, forms I and Q with
a 31-tap Hilbert FIR at 6.25 MS/s, and interpolates both back to 100 MS/s through identical paths.
I and Q must agree in gain within 0.5% over the band. A pipelined CORDIC turns I and Q into a
16-bit phase every cycle. The phase is unwrapped into a 32-bit accumulator and the programmed
sweep ramp is subtracted. What remains is the increment d, a 16-bit phase-noise increment per
sample that equals the laser's phase change over one reference delay of 256 samples.

Every increment is written into the phase history and broadcast to every lane. The history
returns the increments delayed by exactly N0 x 256 samples, where N0 (1 to 64) is the first
window's range in reference delays. Lane 0 takes that stream as its chain input. Each lane delays
its chain input by exactly 256 samples in its own two-port memory and hands it to the next lane,
so lane k works on the window at range N = N0 + k.

Each lane keeps its window's concatenated estimate E, the sum of the increments over the window's
range. It adds a residual phase for the window's fractional range and the phase of its own
down-conversion NCO, and rotates the main sample back by the sum. The residual is the fraction
times the lane's chain input, because the missing part of the range lies inside that increment.
The rotated samples pass a fourth-order CIC decimator by 32 and an eight-tap complex deskew
filter that also corrects the CIC's droop. Each lane emits one complex 16-bit sample every 32
cycles.

The main channel is delayed by the latency of the auxiliary path before it is broadcast, so each
lane rotates sample t by the phase that belongs to sample t. The output buffer turns the
time-interleaved lane samples into lane-major frames, and the framer sends them on an 8-bit
source-synchronous bus.

A rising edge of ``sweep_start`` begins a sweep. The FIFO is flushed, the per-sweep registers
take their new values and the whole datapath starts from a cleared state. Every memory word
written before the sweep reads as zero, so each sweep is a deterministic function of its own ADC
words.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Unit
     - Function
     - Clock
     - Cells (plan estimate)
   * - ``adc_capture``
     - pad registers, sweep start synchroniser, FIFO flush, FIFO write word
     - clk_adc
     - 600
   * - ``sample_fifo``
     - 16 x 30-bit asynchronous FIFO in flip-flops, Gray pointers, read start and error flags
     - both
     - 900
   * - ``sweep_ctrl``
     - sweep states, datapath clear, per-sweep latch, sweep count
     - clk_core
     - not estimated
   * - ``hilbert_iq``
     - multirate Hilbert filter, auxiliary sample to 16-bit I and Q
     - clk_core
     - 2,500
   * - ``cordic_phase``
     - 16-stage vectoring CORDIC, 16-bit phase
     - clk_core
     - 3,000
   * - ``phase_unwrap``
     - wrap select, 32-bit accumulator, ramp removal
     - clk_core
     - 700
   * - ``main_align``
     - main-channel delay in the fifth two-port memory, broadcast
     - clk_core
     - 900
   * - ``phase_history``
     - bank control for four 1024x64 macros, tap at N0
     - clk_core
     - 1,000
   * - ``window_lane`` x 3
     - estimate, residual, NCO, rotation, CIC decimator, deskew
     - clk_core
     - 5,000 each
   * - ``frame_buffer``, ``out_framer``
     - 512x32 corner turn, framing, output bus
     - clk_core
     - 900
   * - ``spi_regs``
     - oversampled SPI slave and register file
     - clk_core
     - 800
   * - ``jtag_tap``
     - IEEE 1149.1 TAP, IDCODE, boundary-scan register, TCK side of the MBIST handshake
     - clk_tck
     - 800
   * - ``mbist``
     - March C- engine on every macro's BIST port
     - clk_core
     - 1,300
   * - Total, three lanes
     -
     -
     - 28,400

The cells column holds the plan's estimates. The first synthesis of the whole chip counted
84,792 logic cells without buffers and ties: about 18,270 for each lane and 29,970 shared
(``runs/cell_counts.csv``, made by ``scripts/count_cells.py``). The lanes and the Hilbert filter
came out three to four times their estimates, mainly in 36 to 40-bit CIC and deskew datapaths,
the CORDIC pipelines and the synchronous clear of every datapath register. SRAMs, clock gates, clock muxes and synchronisers sit behind
wrappers (``sram_1p_1024x64``, ``sram_1p_512x32``, ``sram_2p_256x32``, ``clock_gate``,
``clock_mux``, ``sync_2ff``, ``reset_sync``).

``LANES`` is a parameter (3 to 5) and is set to 3. The main-channel delay holds about 300
samples of 14 bits and takes a fifth two-port 256x32, so three lanes keep the chip at nine
macros. The first count confirms the value: three lanes give 84,800 cells, four 103,100 and five
121,300, so three lanes come nearest to the first estimate of 33,000. The count lies within the
sign-off ceiling of 66,000 cells times 1.5 for a synthesized netlist.

The planned size is corrected to that count, since neither padding nor cutting the design is
allowed. The plan is now about 18,300 logic cells for each lane and about 30,000 shared, which
is about 84,800 at three lanes.


Numerics
========

The reference model and the RTL agree on every bit. In the equations below, t is the sample
index in the sweep (t = 0 is the first FIFO word read), a[t] is the auxiliary sample and m[t] the
main sample (14-bit signed). ``x >>> k`` is an arithmetic shift right (floor), ``wrapN(x)``
reduces x to N-bit two's complement, ``sext`` extends the sign, and ``sat16s(x)`` clamps to
[-32767, 32767]. Every state is zero at t = 0, and every value at a negative index is 0. The RTL
adds a fixed latency to each unit, which the equations leave out.

Hilbert filter
--------------

The CIC decimator has order 3, R = 16 and 26-bit wrapping integrators and combs::

    i1[t] = i1[t-1] + a[t]
    i2[t] = i2[t-1] + i1[t]
    i3[t] = i3[t-1] + i2[t]

    at t = 16n + 15 (n = 0, 1, ...):
    v[n]  = i3[t]
    c1[n] = v[n]  - v[n-1]
    c2[n] = c1[n] - c1[n-1]
    c3[n] = c2[n] - c2[n-1]
    y[n]  = c3[n] >>> 10                  (16-bit signed)

Q comes from a 31-tap antisymmetric Hilbert FIR (h[k] = -h[30-k], h[15] = 0) and I from a
matched 31-tap symmetric FIR (g[k] = g[30-k]) with the same group delay of 15 decimated samples.
A pure delay for I cannot track the ripple of a 31-tap Hilbert filter this close to zero
frequency (the balance stays near 0.86%), so both filters are designed together and I follows
the magnitude of Q over the band. Both run at the decimated rate in signed Q1.15. The reference
model defines the coefficients, and the RTL includes them from ``rtl/hilbert_coefficients.svh``,
which is generated from the model::

    Q[n] = clamp( (sum over k = 0..30 of h[k] * y[n-k]) >>> 15, -32768, 32767 )
    I[n] = clamp( (sum over k = 0..30 of g[k] * y[n-k]) >>> 15, -32768, 32767 )

Two multipliers form the 15 products ``h[k] * (y[n-k] - y[n-30+k])`` (k = 0 to 14) and the 16
products ``g[k] * (y[n-k] + y[n-30+k])`` (k = 0 to 14) and ``g[15] * y[n-15]`` in the 16 cycles
between decimated samples. The model's checks give an I and Q gain balance of 0.07% at both band
edges (``python3 model/checks.py``), against the 0.5% the plan requires.

I and Q each pass an identical CIC interpolator of order 3, R = 16, with 28-bit wrapping combs
and integrators. X stands for I or Q::

    g1[n] = X[n]  - X[n-1]
    g2[n] = g1[n] - g1[n-1]
    g3[n] = g2[n] - g2[n-1]

    s[t]  = g3[n]  if t = 16n + 15, else 0
    j1[t] = j1[t-1] + s[t]
    j2[t] = j2[t-1] + j1[t]
    j3[t] = j3[t-1] + j2[t]
    IQ[t] = wrap16(j3[t] >>> 8)           (removes the gain of 256)

This gives I_full[t] and Q_full[t] at every t. The decimated sample n enters the interpolator at
the same index t = 16n + 15. The group delay from a[] to I_full and Q_full is G = 285 samples,
and I_full[t] and Q_full[t] depend on a[t-570] to a[t] at most.

CORDIC phase
------------

The vectoring CORDIC has 16 stages, with x and y 20-bit signed and z 16-bit wrapping::

    x0 = sext(I_full) << 2
    y0 = sext(Q_full) << 2
    if x0 < 0:  x = -x0, y = -y0, z = 0x8000
    else:       x =  x0, y =  y0, z = 0

    for i = 0..15:
      if y >= 0:  x' = x + (y >>> i), y' = y - (x >>> i), z' = z + ATAN[i]
      else:       x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i]

    p[t] = z after i = 15

``ATAN[i] = round(atan(2^-i) * 65536 / (2 pi))``, which gives 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The model computes and checks the table.

Unwrap and ramp removal
-----------------------

The phase is unwrapped into 32 bits, with U[-1] = 0 and p[-1] = 0::

    U[t] = wrap32(U[t-1] + sext(wrap16(p[t] - p[t-1])))

RATE is the RAMP_RATE register (signed Q16.16 phase LSB per sample), latched per sweep. The ramp
accumulator R has 48 bits (32 integer and 16 fraction). T_SETTLE is 640::

    t <  T_SETTLE:  d[t] = 0
    t =  T_SETTLE:  R = U[t] << 16,  d[t] = 0
    t >  T_SETTLE:  R = wrap48(R + sext48(RATE)),  d[t] = wrap16(U[t] - (R >>> 16))

The offset is loaded at T_SETTLE and not at t = 0 because the Hilbert path reaches 570 samples
back. From T_SETTLE on, every phase in use rests on samples of the sweep alone. The ramp's
rounding error is at most 2^-17 LSB per sample, so its drift stays below one LSB for sweeps up to
131,072 samples (1.31 ms).

Main-channel alignment
----------------------

::

    main_al[t] = m[t - G]        (0 for t < G)

The samples are held in the fifth two-port 256x32, two 14-bit samples per word. The packing
inside the word is not visible at any port. The delay in cycles is G plus the latency of
``hilbert_iq``, ``cordic_phase`` and ``phase_unwrap``, which each unit exports as ``LATENCY``.
``pnc_core`` computes ``main_align``'s delay from them, and it must stay below 512, the memory's
depth in samples.

Phase history
-------------

::

    chain0[t] = d[t - 256 N0]    (0 for t < 256 N0)

N0 is the latched N0 register (1 to 64). The history is circular over 16,384 increments, four to a
word.

Window lanes
------------

Lane k (k = 0 to LANES - 1) works at N = N0 + k. Its inputs at index t are d[t], its chain input
chain_in[t] (lane 0 from the history, lane k from lane k - 1) and main_al[t].

The lane memory word at address t mod 256 is {chain_in[t], E[t]}. The old word, from t - 256,
reads as zero for t < 256::

    chain_out[t] = chain_in[t - 256]                 (chain input of lane k + 1)
    E[t]         = wrap16(E[t-256] + d[t] - chain_in[t])

The chain input is unwrapped into 24 bits before the fraction multiply, with u[-1] = 0 and
chain_in[-1] = 0. FRAC is a 16-bit unsigned register (fraction FRAC/65536), and the product is
signed 40-bit::

    u[t]   = wrap24(u[t-1] + sext(wrap16(chain_in[t] - chain_in[t-1])))
    res[t] = wrap16((u[t] * FRAC) >>> 16)

The NCO and the rotation angle, with FREQ_k latched per sweep::

    nu[t]    = wrap32(t * FREQ_k)
    nco16[t] = nu[t][31:16]
    theta[t] = wrap16(E[t] + res[t] + nco16[t])
    phi[t]   = wrap16(-theta[t])                     (unsigned 0..65535)

The rotation is a 14-stage CORDIC in rotation mode on the real main sample, with x and y 18-bit
signed wrapping and z 16-bit signed::

    x0 = sext(main_al[t]) << 2
    q  = phi[15:14]
    q = 0: (x, y) = (x0, 0)      q = 1: (x, y) = (0, x0)
    q = 2: (x, y) = (-x0, 0)     q = 3: (x, y) = (0, -x0)
    z  = phi[13:0]

    for i = 0..13:
      if z >= 0:  x' = x - (y >>> i), y' = y + (x >>> i), z' = z - ATAN[i]
      else:       x' = x + (y >>> i), y' = y - (x >>> i), z' = z + ATAN[i]

    rI[t] = x, rQ[t] = y after i = 13

The CIC decimator has order 4, R = 32, and 38-bit wrapping integrators and combs on rI and rQ. At
t = 32m + 31 the four combs run and ``w[m] = comb4 >>> 20`` (18-bit signed), for I and Q alike.

The deskew filter has eight complex taps (hI_j, hQ_j) in signed Q2.14, with full-precision 40-bit
accumulators and w[m-j] = 0 for m - j < 0::

    accI  = sum over j = 0..7 of (hI_j * wI[m-j] - hQ_j * wQ[m-j])
    accQ  = sum over j = 0..7 of (hI_j * wQ[m-j] + hQ_j * wI[m-j])
    yI[m] = sat16s(accI >>> 15)
    yQ[m] = sat16s(accQ >>> 15)

One multiplier forms the 32 products of an output in the 32 cycles between outputs. The lane's
output y_k[m] = (yI[m], yQ[m]) leaves at t = 32m + 31. The taps are not latched per sweep, and a
write takes effect from the next output whose computation starts after the write. The plan
estimates the CIC's rejection of the neighbouring windows that fold into the band at about
70 dB. The model checks report the figure.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 8 22 36 14 20

   * - Index
     - Instance
     - Macro
     - Read time, slow corner
     - Use
   * - 0 to 3
     - history bank 0 to 3
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.3 ns
     - four increments a word
   * - 4 to 6
     - lane 0 to 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.3 ns
     - chain input and estimate
   * - 7
     - main delay
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.3 ns
     - two main samples a word
   * - 8
     - output buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 6.4 ns
     - two halves of 256 words

The index is the macro's bit in the MBIST mask and fail flags. In general, lane k has index 4 + k,
the main delay 4 + LANES and the output buffer 5 + LANES. The read times come from the kit's
Liberty for the macros, an abstract timing model, so they and every margin built on them are
estimates.

Every read port feeds a register placed at its pins, with no logic between. MBIST compares in the
cycle after that register. A_DLY is tied to 1, and each BIST clock pin is tied to the macro's
clock net, because the Liberty times the outputs from the functional clock only. The macros
forbid any access in the cycle before and the cycle after a BIST enable changes, so the wrappers
hold the functional enables low over those cycles. An assertion in each wrapper checks it in
simulation.

History schedule
----------------

The history works in groups of four cycles. At phase 0 of group g it writes the word that holds
the four increments of group g - 1. At phase 2 it reads the word for group g - 64 x N0, and its
four increments leave one per cycle after a fixed latency. At N0 = 64 this is the word that phase
0 of the next group overwrites, so the read must come first. A single port never sees two
requests. Output increments for t < 256 x N0 are forced to zero.

Lane memories
-------------

Port A writes {chain_in[t], E[t]} at address t mod 256. Port B reads address (t + 3) mod 256,
three addresses ahead, which covers the macro's registered read and the register at its pins.
The two ports never address the same word in one cycle. The old word reads as zero for t < 256.

Main delay
----------

The main delay writes one word every two cycles on port A and reads one word every two cycles on
port B, so it holds 512 samples. Its output reads as zero for t < G.

Output buffer
-------------

Each lane gives S = floor(256 / LANES) samples to a frame (85 for three lanes). A word holds one
sample {I[15:0], Q[15:0]}. Half h occupies addresses h x 256 to h x 256 + 255, and sample j of
lane k sits at h x 256 + k x S + j. Lane 0 opens the next index j with each of its outputs, and
every other lane writes its output of the same m into the index that lane 0 opened last. When
every lane has written sample S - 1, the half is complete. The framer then sends it, and filling
moves to the other half.

The single port is shared in fixed slots of the core cycle counter. The framer reads when
(cycle mod 4) = 0. Lane k writes its pending sample when (cycle mod 32) = 4k + 1 and fills a hole
(below) when (cycle mod 32) = 4k + 2. The slots never meet for up to five lanes, and each lane's
slots come before its next output.

A sweep start does not reset the buffer, so frames fill across it and the header marks where the
new sweep begins (*Nokoue-PNC interface*, Output frame). A sweep start clears the lanes in the
same cycle, which can stop a lane's last output after lane 0 has already opened its index. When
lane 0 opens the next index before lane k has written the current one, lane k's sample there is
written as the invalid code (a hole). The new sweep begins at the index that lane 0 opens with
its first output of the sweep. A sample that is not valid is written as the invalid code
I = Q = 0x8000 (word 0x80008000). A BIST start or a core reset aborts the frame in transmission
and empties the buffer, and filling starts again at j = 0 of half 0.


Sweeps
======

Sweep start
-----------

``sweep_start`` is synchronised in the ADC domain, and its rising edge starts the sweep on
``adc_clk`` edges as follows. Edge e0 is the first rising edge of ``adc_clk`` at which
``sweep_start`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - e0
     - first synchroniser stage becomes 1
   * - e1
     - second stage becomes 1
   * - e2
     - ``sweep_toggle`` changes (it crosses to the core through ``sync_2ff``)
   * - e3
     - flush becomes 1
   * - e4
     - flush returns to 0 after one cycle
   * - e6
     - the write side leaves reset, and the pad registers capture sample t = 0
   * - e7
     - sample t = 0 is written into the FIFO

Sample t = 0 is therefore the ADC word present at the pins at the rising edge e6. Flush resets
the write side through its reset synchroniser (``adc_rst_n`` and not flush), and the pointers are
never jumped. The read side is never reset by the flush. ``sweep_ctrl`` clears its pointer,
``ready`` and ``underflow`` synchronously in the cycle in which it sees the toggle, so a new sweep
never sees the old sweep's ``ready``. The flush trails the toggle by one ADC cycle, so the read
side's synchroniser cannot show the write pointer's reset before ``sweep_ctrl`` sees the toggle,
and ``ready`` ignores the fill level for one cycle after the clear, while the synchroniser's
second stage may still hold a word taken during the reset.

``sweep_ctrl`` has three states:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Behaviour
   * - IDLE
     - After core reset and after BIST. A change of the synchronised ``sweep_toggle`` moves to
       REFILL.
   * - REFILL
     - Waits for the FIFO's ``ready``, then moves to RUN. A new toggle restarts REFILL.
   * - RUN
     - The first cycle reads word t = 0, asserts ``sample_start`` with it, latches the per-sweep
       registers (``sweep_latch``) and increments ``sweep_count``. A new toggle moves to REFILL.

``clear`` is 1 in every state but RUN and clears every filter, accumulator, pipeline register and
counter of the datapath synchronously. While MBIST is busy the state is forced to IDLE.
``sweep_ctrl`` keeps following the toggle during BIST, so a toggle that arrives then does not
start a sweep after BIST ends.

Per-sweep registers and the N0 step
-----------------------------------

N0, FRAC, RAMP_RATE and FREQ_k take effect at sample t = 0 of the next sweep. You step the first
window between sweeps by writing N0 and then raising ``sweep_start``. Lane k then covers range
N0 + k. The history's old content reads as zero, so the lanes fill from the new N0 and the first
valid output of each lane moves by eight outputs per step of N0 (see Validity). With three lanes,
steps of three (N0 = 1, 4, ..., 64) cover ranges 1 to 66 in 22 sweeps.

FIFO start and errors
---------------------

The FIFO has 16 words of 30 bits and two flop synchronisers each way on its 5-bit Gray pointers.
The write side writes every ADC cycle while it is out of reset. When the FIFO is full the word is
dropped and the sticky ``overflow`` flag is set. It crosses to the core through ``sync_2ff``.
After its reset the read side waits until the synchronised fill level reaches 6 (half full less
the two-cycle synchroniser lag) and reports ``ready``. From the first RUN cycle it reads one word
every core cycle. When it finds the FIFO empty it does not advance, delivers the previous word
again and sets the sticky ``underflow`` flag. The flush clears ``overflow`` and the read side's
clear clears ``underflow``. The write side keeps writing while no sweep reads, so the FIFO
overflows whenever the core is idle. ``sweep_ctrl`` takes both flags only in RUN and holds them
until the next sweep enters RUN. STATUS therefore shows both flags only while ``running`` is 1,
and H3 those of the sweep of H1.

``sweep_bad`` is 1 while ``sweep_ctrl`` holds either flag, from the cycle after RUN sees the
synchronised overflow or underflow until the next sweep enters RUN. Every lane sample written
while it is set is invalid, so the rest of the sweep's frames carry the invalid code, the output
that a lane gives in the first cycle after RUN included. The next sweep start recentres the FIFO.

The ADC clock shares the core clock's board reference, so the FIFO absorbs only phase and drift.
The synchronisers' lag leaves 5 to 6 words of drift toward full and 6 to 7 toward empty, by the
phase of the ADC clock at the sweep start. With the ADC clock 20 ppm fast a sweep therefore lasts
250,000 to 300,000 samples before it overflows, and with it 20 ppm slow 300,000 to 350,000
samples before it underflows.

Validity
--------

Output m of lane k is valid when all of the following hold:

* m >= M_FIRST(k) = 30 + 8 x (N0 + k)
* ``sweep_bad`` was 0 when the sample was written
* the sample belongs to the current sweep

The rule follows from the full dependency of an output. Increments are zero before
T_SETTLE. The residual at t needs d[t - 256 N]. The CIC spans 125 samples (it reaches 124 back),
and the deskew filter reaches 7 x 32 = 224 samples further. Output m, formed at t = 32m + 31, is
therefore clean when::

    32m + 31 - 348 >= T_SETTLE + 256 N
    m >= 29.9 + 8 N,  so m >= 30 + 8 N

Invalid samples are sent as the invalid code. Valid samples are saturated to +-32767, so the code
never appears in a valid sample.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - SDC clock
     - Port
     - Period
     - Reaches
   * - clk_core
     - ``clk_core``
     - 10 ns, 40 ns in shift
     - all core logic, SRAMs, MBIST, SPI oversampling, output bus
   * - clk_adc
     - ``adc_clk``
     - 10 ns, asynchronous
     - ``adc_capture``, FIFO write side
   * - clk_tck
     - ``jtag_tck``
     - 40 ns, asynchronous
     - ``jtag_tap``, boundary-scan register, TCK side of the MBIST handshake
   * - clk_out
     - ``out_clk``
     - generated from clk_core, divide by 1
     - forwarded clock of the output bus

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 46 20

   * - Mode
     - test_mode
     - scan_en
     - Clocking
     - Timed at
   * - func
     - 0
     - 0
     - functional
     - 10 ns, TCK 40 ns
   * - shift
     - 1
     - 1
     - every scanned flop on clk_core through the test clock mux
     - 40 ns
   * - capture
     - 1
     - 0
     - as shift, launch-off-capture at speed
     - 10 ns
   * - mbist
     - 0
     - 0
     - functional, BIST ports selected
     - 10 ns

In func and mbist the ADC sinks are clocked from ``adc_clk`` through their own short tree, and
their insertion must let the ADC capture meet the pin window at both corners. In shift and
capture the ``clock_mux`` at the root of that tree (select = ``test_mode``) gives them clk_core
from a point on the trunk, and their insertion from the ``clk_core`` pad must lie within the core
leaves' skew target. Measured by ``scripts/clock_insertion.tcl`` at the slow corner on the final
database of release 1.0 (the own checks of its sign-off run sR): in shift and capture the ADC
sinks lie 3.030 to 3.129 ns from the ``clk_core`` pad (0.100 ns apart), inside the core leaves'
2.881 to 3.432 ns; in func and mbist they lie 1.853 to 1.953 ns from the ``adc_clk`` pad.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Reset
     - Clears
     - Minimum low time
     - Release
   * - ``rst_n``
     - core (``core_rst_n``), ADC domain (``adc_rst_n``), TCK side of the MBIST handshake
       (``tck_core_rst_n``)
     - 100 ns
     - asynchronous assertion, release through ``reset_sync`` two edges of each domain's own
       clock after ``rst_n`` rises
   * - ``jtag_trst_n``
     - TAP controller, IR (to IDCODE), TAP data registers (BSR update stage to 0, EXTEST off)
     - 40 ns
     - asynchronous
   * - flush
     - the FIFO's write side
     - one ADC cycle, internal
     - as ``rst_n``, two ``adc_clk`` edges after flush falls

Every flop behind ``rst_n`` clears asynchronously when it falls. The 100 ns cover ten cycles of
clk_core and clk_adc and two and a half of TCK, so the TCK side of the handshake is held over two
of its own edges. Both ends of every toggle crossing are reset by the same pin, so no crossing
sees a false toggle after release. The clocks must run for the release. In ``test_mode`` every
``reset_sync`` is bypassed, and the tester drives the resets directly from ``rst_n``.

``rst_n`` alone stops the sweep and clears the FIFO, the frame buffer and framer (a frame in
flight is cut off and ``out_valid`` falls), every SPI register and the MBIST engine (a run is
aborted and reads not done, pass 0, fail 0). It leaves the TAP, its IR and the BSR as they are,
so an EXTEST in force stays in force. After the release the chip stays idle until the next rising
edge of ``sweep_start``. If ``sweep_start`` is already high when the ADC domain leaves reset, that
is seen as a rising edge and a sweep starts. e0 is then the third rising edge of ``adc_clk`` after
``rst_n`` rises. The three domains leave reset at different times,
and a request that reaches a domain still in reset is ignored as follows.

``jtag_trst_n`` alone resets the TAP only. A BIST run in progress continues, and the core keeps
running. With ``jtag_trst_n`` undriven at power-up the TAP also reaches Test-Logic-Reset after
five TCK cycles with TMS high.

No port accepts a transfer while the logic behind it is in reset. SPI transfers are ignored and
``spi_miso`` is 0 during core reset. MBIST_CTRL updates are ignored while ``tck_core_rst_n`` is
low, and MBIST_STATUS reports it. ADC words are not written while ``adc_rst_n`` is low, and the
output bus is idle.


Memory BIST
===========

The engine runs March C- on every macro selected in the mask, all in parallel with one address
counter from 0 to 1023. A macro sees only the addresses below its size. The elements are::

    up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

Here 0 is the background and 1 its complement. The run uses two backgrounds, all zeros first,
then 0x5555...55 at even addresses and 0xAAAA...AA at odd ones. Two-port macros are written on
port A and read on port B. Each macro has a sticky fail flag, and pass means done with no fail
flag set in the mask. A run takes 2 x 10 x 1,024 = 20,480 access cycles plus the enable sequence
and the handshake. The tester's procedure is in *Nokoue-PNC integration notes*.

The enable sequence is fixed. ``bist_select`` rises, each macro's BIST_EN follows one cycle
later, and the first BIST access comes two cycles after ``bist_select`` rose. After the last
access two idle cycles pass before ``bist_select`` falls. Functional access is blocked in the
cycle before and the cycle after each BIST_EN change.

A start comes from the TAP (MBIST_CTRL Update-DR with the start bit set). The TCK side stores the
mask and changes ``bist_request_toggle``. The core synchronises the toggle, captures the mask when
it sees the change and starts the engine. Busy, done, pass and the fail flags are core registers.
Done and busy cross to TCK through ``sync_2ff``, and pass and fail are sampled in TCK once the
synchronised done is 1. A start while busy is ignored. While BIST is busy the core is IDLE, no
frames are sent and sweep starts are ignored. A run leaves March patterns in the lane memories,
so the datapath stays idle after BIST until the next sweep start.


Scan
====

Every flop of the core and ADC domains is a muxed scan flop on one of eight chains whose lengths
differ by at most one flop. Each chain is stitched in placement order. A lockup latch is inserted
wherever a chain moves between the core tree and the ADC tree. The TCK domain, which holds the
TAP and the BSR, is never scanned.

``flow/scan_stitch.tcl`` stitches the chains right after global placement. It splits the flops
into eight bands from south to north, each ordered as a serpentine of columns from west to east,
so that chain i runs from ``adc_main_data[i]`` on the west side to ``out_data[i]`` on the east
side. The 540 flops on the ADC tree form one segment at the head of one chain (chain 1 in release
1.0, run sR), followed by the chain's only lockup latch (``sg13g2_dllrq_1``). No chain and no
segment ends on a synchroniser's first stage. Release 1.0 has 10,952 scan flops in eight chains of
1,369 (run sR). ``scripts/scan_chains.tcl`` traces the chains in a database and writes their
description. The spare flops of Spare cells are plain flops and on no chain.

Scan inputs 0 to 7 share ``adc_main_data[7:0]`` after the input pads, and scan outputs 0 to 7
drive ``out_data[7:0]`` through a mux in the top level when ``test_mode`` is 1. ``pnc_core`` has
``scan_in[7:0]`` (unused in the RTL) and ``scan_out[7:0]`` (0 in the RTL), and the flow stitches
the chains. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable (SCE)
on ``scan_en``. They gate the decimated-rate registers of the Hilbert filter and of the lanes'
combs and deskew filters.

Shift runs at 25 MHz on ``clk_core``, and capture is launch-off-capture at 10 ns, so the capture
cycle screens delay faults at the full clock.


Floorplan and clocking
======================

Pad ring and die
----------------

Each side has 20 pad slots for 56 signal and 24 supply pads in all (*Nokoue-PNC interface*, Pad
ring). The IHP pads are 80 um wide and 180 um deep, and the corners 180 um square. Each pad has a
70 um bond pad outside it, and the seal ring with its spacing takes another 70 um, so the pad
row's outer edge sits 140 um inside the die edge. The core clock pad is the north slot next to
the north-east corner, kept from the previous interrogator so its board is reused. Input pads are
``sg13g2_IOPadIn`` and output pads ``sg13g2_IOPadOut16mA``.

The die is set by the core and not by the pads. Twenty pads need 1,600 um of a side, against
about 2,160 um between the corners of a 2.8 mm die. The die side is::

    die = core + 2 x (70 + 70 + 180 + g)     um

with g the room for the core ring and its clearance. With g about 40 um and the planned core of
about 2.07 mm, the die is about 2.8 mm. The die carries the seal ring and fill.

Core side
---------

The core is square and its side follows from 54% utilization. Utilization counts standard-cell
area (fill, decap and tap cells excluded) plus macro area over core area::

    A_macro = 4 x 263,946.1 + 4 x 96,266.6 + 79,719.9 = 1,520,571 um2
    side    = sqrt((A_macro + A_logic) / 0.54)

The macro areas come from the LEF sizes 784.48 x 336.46 um (1024x64), 702.83 x 136.97 um
(2P 256x32) and 416.64 x 191.34 um (512x32). A_logic is the standard-cell area of the synthesized
netlist, and the floorplan script takes it from synthesis. With the planned 0.8 mm2 the side is
about 2.07 mm.

The first synthesis came out at 2.6 times the planned cell count. Its standard-cell area, with
flops counted at their scan twin, gave a side of 2,328.48 um (rounded up to the 30.24 um grid of
rows and sites) and a die of 3,114.72 um. The clock tree, the output lag, timing repair and the
antenna diodes then added 12% to the cell area. At the end of the first full pass (run route-1)
the areas are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Share of the core
   * - standard cells, fill and tap cells excluded
     - 1,628,159
     - 30.0%
   * - macros
     - 1,520,571
     - 28.0%
   * - utilization on the 2,328.48 um core
     - 3,148,730
     - 58.1%

The outline was frozen at RTL freeze: a square die of 3,114.72 um around the 2,328.48 um core
that 54% utilization gave at the frozen RTL, which is at most 9,702,000 um2 of die. The floorplan
script holds that outline on every run instead of deriving a new one. It reports the core side
that 54% of the synthesized area would need and the utilization that the frozen core gives, and
it stops when the synthesized area would need a larger core than 2,328.48 um. The distance from
the die edge to the core is 393.12 um (70 um seal ring, 70 um bond pad, 180 um pad and 60 um for
the core ring, rounded up to the grid).

Bands
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Contents
   * - North band, 785 um deep
     - The four history banks stand in pairs with their pins facing each other across two
       200 um channels that hold the bank registers. Banks 1 and 2 stand back to back, so that
       no logic lies behind a bank. A column at the north-east corner stays free for the clock
       entry and the north pads. A hard placement blockage keeps logic out of it, except a
       40 um strip along the east edge where the clock trunk runs, because logic there reached
       bank 3's pins only across the bank. Each tie cell of a macro pin is placed beside that pin.
   * - South band, 705 um deep
     - The four two-port macros stand with their pins facing east into their own logic strips.
       The main delay is at the west end next to the FIFO, and lanes 0 to 2 follow toward the
       east. The lane chain crosses above each macro's top end, and the auxiliary pads enter
       through the strips.
   * - Middle band
     - ADC capture and FIFO at the west, then the Hilbert filter, CORDIC, unwrap, main alignment
       and history control toward the centre. SPI, TAP and MBIST sit under the north-east column.
       The output buffer and framer are at the east edge beside the output pads.

The middle band takes up any change of the side (583 um at a 2.073 mm side). Signals route on
Metal1 to Metal5, and over the macros only on Metal5. The floorplan, pin, macro placement and
grid scripts find cells and macros by query.

Power grid
----------

The grid is a core ring with straps on TopMetal1 (vertical) and TopMetal2 (horizontal), and
Metal1 rails. A standing macro's Metal4 supply stripes (VDD!, VDDARRAY! and VSS!) run
horizontally, parallel to Metal5, so the TopMetal1 straps join them with a via stack at each
crossing, and Metal5 serves only as landing pads. About half the Metal5 tracks over a standing
macro are budgeted as lost, and signals cross the macros only through the channels or around
their ends. The six core VDD and six core VSS pads feed the ring from every side.

The static IR drop may be 2% per rail at 1.25 times the power of the workload (a full-range sweep
with all lanes active). At the workload's own power this is 1.6%. The grid shares it out as
follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path
     - Share at the workload's power
   * - pads, core ring and TopMetal1/TopMetal2 straps, down to the via stacks
     - 1.0%
   * - via stacks, Metal1 rails and the macros' landing pads
     - 0.6%

The strap pitch is chosen so that the rails keep their share between two straps.

Decoupling and fill
-------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed before detailed routing, so
that the router routes round them. Placed after routing they would break rule M1.b beside the
wires. They take the free sites with the highest static drop of the core supply at the slow
corner first, which puts them beside the clock buffers, the lane logic and the bank channels,
until they fill half of the free row area. Route 8 placed 46,163 ``sg13g2_decap_8`` and 9,514
``sg13g2_decap_4`` in 0.655 mm2 (``runs/route-8.rst``). Measured in ngspice at the typical corner
they hold 35.5 and 17.9 fF each, 1.81 nF in all; the insertion itself ranks them at about
15 fF per um2 of the cells' 1 um long devices. The other half stays free for the post-route ECO and the fill cells.
The ECO takes out decap only under and beside the cells that it adds or resizes.

Antenna protection
------------------

A gate's antenna ratio is the metal joined to it over its gate area, summed over the layers up to
the one being etched, and the kit allows at most 200 (rule Ant.b). A driver or a diode protects a
gate only from the layer that joins it. The router's antenna check reads the standard cells and
the wires, but not the metal and gates inside a hardened block: an SRAM input's own wire takes up
to 41% of the limit before the route adds any, and a block's output pin joins its driver only at
the pin's layer. So every input pin of an SRAM macro or a pad cell, and every core-cell input
that such a block drives, has an ``sg13g2_antennanp`` diode on its net within 40 um
(``flow/block_diodes.tcl``):

* after the placement repair and before detailed placement, a diode goes at each such pin, one
  12 um step out of the macro for a macro pin, and detailed placement puts it on the nearest
  free sites; clock-tree pins wait, since the tree builder owns those nets
* the final trim adds a diode, on the free sites nearest the pin, for each such pin that the
  clock tree, the repairs and the post-route ECO left without one, clock pins included, and
  routes its net again. Where no free or decap site lies within 100 um and ten rows of the pin,
  as beside pads whose stretch of core edge macros or output logic fill, a diode that the net
  already has within 250 um stands, or else the diode goes on the nearest site within 250 um
  and 60 rows; either is reported (``eco_trim: FAR``). A pin with no site even there is
  reported as a miss (``eco_trim: MISS``) and gets no diode
* the final trim reads the router's antenna check of the second ECO pass's database in full
  (``check_antennas -verbose``) and adds, to each SRAM input's figure on a layer that no diode
  or driver joins, the macro's own wire from its LEF (partial metal area over gate area). An
  input over 180 gets a ``sg13g2_buf_4`` on the free sites nearest it, so that its net is the
  buffer's short output and the long wire ends at the buffer's input, which the router's check
  sees in full; one whose setup slack is under 0.40 ns is left and reported as a miss
  (``eco_trim: antenna MISS``). After its routing the trim reads the check again and reports
  each SRAM input still over 180 (``eco_trim: antenna after routing``), a forecast that the
  strict check alone confirms
* the router's own antenna repair still runs in detailed routing, in each ECO pass and in the
  trim. In the trim it first repairs to 5% below the limit, for up to three rounds that each add
  a diode, since the strict check reads core gates up to about 1 above the router's check, and
  then for up to three rounds to the limit

The strict antenna check (``make antenna``, a part of ``make signoff``) reads the final GDS with
the kit's antenna deck, changed so that a layer's metal counts toward a gate unless a diode
joins the gate at that layer or below, and so that a diode does not lift the gate to the
with-diode limit. Every gate, inside the macros and pads too, is held to 200. The check fails on
any gate above it.

Spare cells
-----------

Spare cells make a metal-only respin possible. They are added after global placement in 46
clusters: 28 over the middle band, three in each of the four lane strips and three in each of
the two channels between the history banks. Each cluster holds four ``sg13g2_nand2_1``, four
``sg13g2_nor2_1``, four ``sg13g2_inv_1``, two ``sg13g2_buf_2``, two ``sg13g2_mux2_1``, two
``sg13g2_dfrbpq_1``, five ``sg13g2_tielo`` and one ``sg13g2_tiehi``, 1,104 cells and
12,686 um2 in all, about 0.9% of the 1.37 mm2 of cells after global placement. Every input is
tied low, at most eight to a tie cell, the kit's fanout limit. A spare flop is held in reset with
its clock tied low. It gets its clock by a metal change to the nearest leaf clock net, because a
flop on the clock tree would be balanced and kept by the tree builder, which stops on a kept
flop. Gates, tie cells and tie nets are kept from removal and repair.

The version field of IDCODE (bits 31 to 28) takes its capture value from a tie cell of its own
for each bit, through a mux that selects the tie in Capture-DR with IDCODE selected. Each bit
has a tiehi and a tielo beside the TAP, so a metal change moves one mux input to change a bit.
The select decodes instruction bits 0 to 3. Bit 0 resets to 1, and synthesis keeps it inverted
in a reset-only flop, so the spare stage reads such a bit through an inverter of its own
(``idcode_version_decode_inv_0``, ``flow/spares.tcl``); without it the decode chose the ties for
instruction 0000 and left IDCODE reading the folded constant. The final trim stage
(``flow/eco_trim.tcl``) still corrects a database made before this correction.
*Nokoue-PNC integration notes*, Metal-only changes, gives the procedure.

Clock tree
----------

A buffered trunk with a non-default rule carries clk_core from the pad at the north-east corner
to the core centre, and the tree is built from there. Every side, macros included, must be
reached with at most 3.5 ns of insertion from the pad and at most 0.6 ns of skew, because the
output bus's forwarded clock comes off the same tree. The ADC clock has its own short tree at the
west, with the test clock mux at its root. TCK drives a small tree of its own.

The tree stage delays each tap and clock gate to the latest tap on wires estimated from
placement. A clock gate whose registers span more than 150 um or number more than 32 has them
halved along the longer side until every group is compact, and each group but the one nearest
the gate gets a copy of the gate at its centre. The clock gates' own roots take the clock at the
trunk's last repeater, one stage ahead of the centre, so that the gated branches, which carry the
gate's delay, start earlier than the register taps. The estimate misjudges the branches whose
wires go round a memory, so after routing the post-route ECO reads each tap's and gate's latest
sink on the extracted wires at the slow corner. Its target is the latest that every tap and
gate can reach by taking out its own balance delay, capped at 3.40 ns: it takes balance
buffers out where a point stands over the target, and adds them where a point stands more than
0.20 ns earlier (``flow/eco_clock.tcl``). The ADC clock mux's test input is such a point, so that
the ADC registers' test-mode arrivals move with the taps, and so is the output leaf's feed, which
moves the output registers and the forwarded clock together. A memory's tap keeps a lead of
0.40 ns below the target for its read paths: it gains the nearest whole number of buffers up to
that lead, so that the memories' clock pins stay within the 0.6 ns skew limit of the registers. Release 1.0 reaches its core sinks 2.881 to
3.432 ns after the pad's edge, a skew of 0.551 ns.

The insertion is budgeted by stage at the slow corner on extracted wires. The release goal is at
most 3.4 ns and 0.5 ns of skew straight from the tree stage, so that the ECO's balance only trims.
A branch reaches the latest sink without any balance delay, and the others are matched to it.

.. list-table:: Clock insertion budget, slow corner, extracted wires
   :header-rows: 1
   :widths: 34 18 48

   * - Stage
     - Budget (ns)
     - Release 1.0's latest sink (ns)
   * - pad, from the pin to the pad's core pin
     - 0.45
     - 0.435
   * - trunk, to the core centre
     - 0.70
     - 0.695
   * - distribution, from the centre to the taps and gates
     - 1.60
     - 1.557
   * - leaf, from a tap or gate to the sink
     - 0.25
     - 0.129
   * - balance delay on the latest branch
     - 0
     - 0.643
   * - total
     - 3.00, and 3.40 for any sink
     - 3.459

The 0.40 ns between the latest branch and the 3.4 ns goal is left for the branches that the tree
stage misjudges. Release 1.0's latest sink is late only through its balance delay: its branch
was padded to a tap that the estimate read too late. The release 1.0 figures come from the own
insertion check with the kit's Liberty on its final database.

``out_clk`` is taken from a leaf near the east pads, the same leaf that clocks the output
registers. Each output pad drives 5 pF, and its rise and fall delays differ by up to 0.3 ns, so
the data path carries a deliberate delay of about 0.7 ns at the fast corner after the output
registers. That keeps the output hold positive with 5% OCV and leaves about 2.9 ns of setup
margin (a plan estimate until the placed timing). A script places the delay cells, because timing
repair is unreliable where a clock is the data.

Timing budgets
--------------

All budgets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the
fast corner. The core period is 10.0 ns with 0.3 ns of setup and 50 ps of hold uncertainty. The
pin budgets are given in *Nokoue-PNC interface*, Timing at the pins.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - history read to register
     - 10.0 - 1.05 x 7.3 - 0.3 = 2.0 ns remain for the wire, the register's setup and the local
       skew (estimate, from the SRAM Liberty)
   * - unwrap loop
     - one 32-bit add and a wrap select in one cycle, which no pipelining can remove
   * - lane segment
     - exactly 256 cycles, held by the lane memory and its read-ahead
   * - ADC inputs
     - captured on the short ADC tree. For hold, its insertion stays below the data pad's delay
       plus the window's early edge. Setup has the rest of the period after the late edge, less
       the data pad's delay
   * - output bus
     - launched from the ``out_clk`` leaf, with the data lag of Clock tree for hold
   * - JTAG
     - 45% of the TCK period outside the chip on each side. TMS and TDI run from rising edge to
       rising edge, and TDO from falling edge to falling edge, so the chip keeps 55% of the
       period (22 ns) on each path
   * - SPI MISO
     - two synchroniser cycles, the shift register and the pad within the 45 ns of the pin budget
   * - static IR drop
     - 1.6% per rail at the workload's power, shared as in Power grid

Repair margins
--------------

Every stage of the flow repairs setup to +0.1 ns, the release goal at sign-off, and hold to
+0.1 ns, of which the routed wires took back 0.023 ns at the fast corner on release 1.0. The
stages judge timing on estimates that follow the extraction. The flow reads the kit's own
Liberty, as sign-off does, and its wire values are fitted to release 1.0's routed database at the
slow corner (``flow/wire_rc.tcl``):

.. list-table:: Wire values of the estimates
   :header-rows: 1
   :widths: 34 33 33

   * - Estimate
     - Platform
     - Flow
   * - global route, Metal2 to Metal5
     - 0.63 to 2.5 ohm/um, 2 ohm a via, 0.086 to 0.183 fF/um
     - 0.44 ohm/um, 20 ohm a via, 0.163 to 0.179 fF/um
   * - placement, signal Steiner wires
     - 2.07 ohm/um, 0.173 fF/um
     - 1.2 ohm/um, 0.192 fF/um
   * - placement, clock wires
     - 2.49 ohm/um, 0.145 fF/um
     - unchanged

On release 1.0's routed database the fitted global route estimate reads -0.642 ns of setup
against the extraction's -1.211 ns, where the platform's values read -0.208 ns. The rest is
detours: 503 nets (0.5%) are routed more than 1.5 times their Steiner length and carry 2.4 times
their estimated capacitance, 40 of them on the 300 worst paths, mostly between x 1,560 and
2,340 um round bank 3 and the lane 1 and lane 2 memories. Only extraction sees them, so the
post-route ECO repairs them.

The metal fill is drawn in the GDS alone, so no extraction of the database sees it. Extracted
with the fill's shapes grounded, release 1.0 gained 11.7% of net capacitance and its worst setup
path lost 0.32 ns (up to 0.85 ns over its 200 worst endpoints, and a bound, since the fill
floats). The post-route ECO therefore repairs setup on the slow corner's extraction scaled by
1.12 for the kit's maximum rule set and again by 1.12 for the fill. Hold is repaired at the fast
corner without the fill, which only slows its paths. ``make fill-timing`` measures the fill's
effect on a final database.

After the resizer's repairs the ECO mends each hold endpoint still under +0.1 ns with a delay
cell straight ahead of its pin: ``sg13g2_dlygate4sd3_1`` where the pin has over 1.0 ns of setup
slack, ``sg13g2_dlygate4sd2_1`` where it has 0.6 to 1.0 ns. Each memory input over 0.40 ns of
slew in the ECO's view, against the macros' 0.595 ns, gets a ``sg13g2_buf_4`` at the pin, so
that the wire into the macro stays short however its driver's net is routed again. The final
trim stage reads the second ECO pass's own extraction and puts a cell of its own, on the free
sites nearest the pin, ahead of each hold endpoint under +0.06 ns and each memory input over
0.50 ns, where the ECO's 0.1 ns and 0.40 ns leave the release goals of +0.05 ns and the
macros' limit. The ECO buffers no pad's driver, since it stands in the ring. Where an input
pad's core-side output (p2c) has over 1.2 ns of slew in the trim's view, the trim gives the
loads more than 200 um from the pad's nearest load a ``sg13g2_buf_4`` beside that load. The
lighter net makes the near loads earlier, so every hold endpoint behind such a pad within
0.25 ns of the 0.06 ns floor also gets a delay cell. The ECO and trim sessions treat as false the ADC inputs' path from clk_adc into
clk_core, which the implementation view has only because it leaves ``test_mode`` free.

Supply droop at capture
-----------------------

At-speed capture launches and captures at the full 10 ns period, and after a random load it draws
more current than any other mode (*Nokoue-PNC integration notes*, Supply under test). A droop slows
every cell on the capture path, so the setup margin at the slow corner bounds the droop that a
capture can take.

The kit gives the slow corner's cells at 1.08 V and at 1.35 V, both at 125 C. The table compares
their Liberty delays at the middle of each table, an input slew of 0.3294 ns and the fourth load
(64.8 fF, or 259.2 fF for ``sg13g2_buf_4``). The change is taken per 10 mV relative to the delay at
1.08 V, assuming that delay falls linearly between the two voltages. Delay falls faster near the
lower voltage, so the true slope at 1.08 V is steeper than this chord, and the budgets below are
upper bounds.

.. list-table:: Delay against supply, slow corner, 125 C
   :header-rows: 1
   :widths: 30 23 23 24

   * - Cell and arc
     - 1.08 V, rise / fall (ns)
     - 1.35 V, rise / fall (ns)
     - Change per 10 mV, rise / fall
   * - ``sg13g2_inv_1``, A to Y
     - 0.489 / 0.460
     - 0.361 / 0.340
     - 0.97% / 0.97%
   * - ``sg13g2_nand2_1``, A to Y
     - 0.492 / 0.650
     - 0.363 / 0.454
     - 0.97% / 1.12%
   * - ``sg13g2_buf_1``, A to X
     - 0.476 / 0.439
     - 0.316 / 0.297
     - 1.24% / 1.20%
   * - ``sg13g2_buf_4``, A to X
     - 0.559 / 0.486
     - 0.382 / 0.331
     - 1.17% / 1.18%
   * - ``sg13g2_dfrbpq_1``, CLK to Q
     - 0.656 / 0.615
     - 0.434 / 0.407
     - 1.26% / 1.26%
   * - ``sg13g2_sdfrbpq_1``, CLK to Q
     - 0.703 / 0.677
     - 0.461 / 0.447
     - 1.28% / 1.26%

``sg13g2_buf_1`` and the scan flop ``sg13g2_sdfrbpq_1`` are in the table because they make up most
of the worst capture path. The budget uses the largest change, 1.28% per 10 mV.

Sign-off's setup report of release 1.0 (run sR, capture mode, slow corner) gives the worst path from
lane 1's ``clear`` register to its deskew ``output_count[4]``, with +0.022 ns of slack. The launch
clock reaches the register 3.271 ns after the edge at the pad, and the data arrives at 12.565 ns, so
the register's clock-to-Q and the logic take 9.293 ns. If the launch and capture clock paths slow
alike, only that data path counts, and it loses 1.28% x 9.293 = 0.119 ns per 10 mV. If the droop
slows the launch clock path too but has passed by the capture edge, the whole 12.565 ns counts, and
it loses 0.161 ns per 10 mV.

.. list-table:: Droop that takes the whole setup margin of capture
   :header-rows: 1
   :widths: 40 30 30

   * - Setup margin
     - Data path alone (9.293 ns)
     - Launch clock and data path (12.565 ns)
   * - +0.022 ns, release 1.0 (sR)
     - 1.8 mV
     - 1.4 mV
   * - +0.10 ns, release 1.1's goal
     - 8.4 mV
     - 6.2 mV

The budgets rest on release 1.0's worst capture path, and the second row assumes that release 1.1's
worst path has about the same delay. They count the droop below the 1.08 V that the slow corner
assumes at the cells, with VDD's drop and VSS's rise added, since a cell sees their difference. Run
test-power-3 puts the static drop of a capture after a random load at 9.47 mV on VDD and 6.95 mV on
VSS at the worst points of the grid (typical corner), 16.4 mV together. That is more than either
budget, so at the slow corner the worst path keeps its capture margin only if it lies away from the
worst points or the supply at the pads stands above 1.08 V by the drop. The dynamic droop at the
launch edge is not analysed.
