=============================
Nokoue-PNC integration notes
=============================

These notes are for you if you put Nokoue-PNC on a board between the interrogator's dual ADC and
the host FPGA. The pins, registers, frame format and pin timing are specified in *Nokoue-PNC
interface*, and the figures below refer to it.


Clocks
======

Feed ``clk_core`` with 100 MHz from the board reference. The ADC's data clock ``adc_clk`` must
come from the same reference, at any phase. The chip's FIFO absorbs phase and slow drift only, so
an ADC clock on its own oscillator will overflow or underflow the FIFO within a long sweep.

``jtag_tck`` (at most 25 MHz) and ``spi_sck`` (at most 10 MHz) are asynchronous to both and may
stop when unused. ``out_clk`` is ``clk_core`` forwarded from the chip's own clock tree, and it
runs whenever ``clk_core`` runs, in reset too.


Reset sequence
==============

1. Hold ``rst_n`` low while the supplies come up, with ``test_mode``, ``scan_en`` and
   ``sweep_start`` low.
2. Start ``clk_core`` and ``adc_clk``. Keep ``rst_n`` low for at least its minimum length
   (*Nokoue-PNC specification*, Resets) after both run, then raise it. Each domain leaves reset
   two cycles of its own clock later.
3. Reset the TAP, either with ``jtag_trst_n`` low for at least its minimum length or with five
   TCK cycles at TMS = 1. If you leave ``jtag_trst_n`` unconnected, tie it high and use TMS.
   Hold TMS high while ``jtag_trst_n`` rises, because the release is not synchronised to TCK.
4. Write the registers over SPI. The port accepts a transfer from the first core cycle after the
   reset ends.
5. Raise ``sweep_start`` to begin the first sweep.

If ``sweep_start`` is high when the reset ends, the chip sees a rising edge and starts a sweep at
once. A later ``rst_n`` stops the sweep and cuts off the frame in flight, and the chip then waits
for the next rising edge of ``sweep_start``. ``jtag_trst_n`` touches only the TAP.


Starting a sweep
================

Write the per-sweep registers (N0, FRAC, RAMP_RATE, FREQ_k) so that the last write completes at
least 1 us before ``sweep_start`` rises. A write inside that window may apply to this sweep or the
next. Deskew taps (TAP_k_j) take effect at once, so write them between sweeps.

Sample t = 0 of the sweep is the ADC word present at the pins at the sixth rising edge of
``adc_clk`` after the first edge that samples ``sweep_start`` high. Change ``sweep_start`` well
away from the rising edges of ``adc_clk``. An edge close to ``adc_clk`` may be sampled one cycle
late, and t = 0 then moves by one sample.

The first outputs of each lane after a sweep start are invalid while the lane fills (lane k has
30 + 8 x (N0 + k) such outputs). A new rising edge of ``sweep_start`` ends the sweep at any time.
To step the first window, write N0 and start the next sweep.


SPI
===

The port runs in SPI mode 0 with 40-bit transfers, one per ``spi_cs_n`` low period. Drive MOSI
from the falling edges of SCK and sample MISO at the rising edges. MISO is valid within the
chip's delay after each falling edge, so at 10 MHz you have 5 ns of setup at your pin less the
board delay. Use a slower SCK if your device needs more.

Two examples:

* Write N0 = 4: send 0x0100000004 (R/W 0, address 0x01, data 4).
* Read STATUS: send 0x84 followed by 32 bits of any value, and read the 32 data bits on MISO at
  rising edges 9 to 40.


JTAG
====

Drive TMS and TDI after the rising edge of TCK, and sample TDO at the falling edge of TCK. The
chip changes TDO after each falling edge, so the falling edge at which you sample still shows the
previous bit. The bit order is that of a standard host. Only the edges move by half a period.
This is an integration requirement, because the chip's TDO pad is too slow for a host that
samples at the rising edge.


Boundary scan
=============

Load ``doc/nokoue_pnc.bsd`` into your boundary-scan tool. This IEEE 1149.1 BSDL file gives the
pin map of all 80 pads, the 4-bit instruction register with its opcodes, IDCODE 0x14E50001 and
the 49 cells of the boundary register in shift order. The cells are those of *Nokoue-PNC
interface*, Boundary-scan register. Its pin map (``PAD_RING``) numbers the pads of the die
counterclockwise seen from above, so replace the numbers by your package's pins.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pads
     - Side
     - Counted from
   * - 1 to 20
     - west
     - north to south
   * - 21 to 40
     - south
     - west to east
   * - 41 to 60
     - east
     - south to north
   * - 61 to 80
     - north
     - east to west

Plan the board test around these properties of the chip:

* Every output pad is always driven, so its cell is a two-state output (``output2``) with no
  control cell. A net that the chip shares with another driver cannot be tested by releasing the
  chip's side.
* ``clk_core`` and ``adc_clk`` have no cell and are declared ``linkage``. Test their nets by
  other means.
* The cell of ``out_clk`` captures 0, not the forwarded clock. EXTEST still drives the pin from
  the cell.
* MBIST_CTRL and MBIST_STATUS are listed under ``REGISTER_ACCESS``. Use them only as the memory
  BIST procedure below says.

``make bsdl`` writes the file with ``scripts/make_bsdl.py``. The script reads the cell order
where the RTL sets it (the capture and update of ``jtag_tap``, the capture assignments in
``pnc_core``, and the pads and EXTEST multiplexers in ``nokoue_pnc``) and the pad order from
``flow/pads.tcl``. It stops with an error when a cell's capture and update reach different pins.
``make check-bsdl`` fails when the committed file differs from what the script writes.

The script also writes ``tb/nokoue_pnc_bsdl.hex`` from the BSDL text alone. The testbench's
``tap`` run reads this table, takes the opcodes and IDCODE from it, and drives SAMPLE/PRELOAD
and EXTEST through the cells in the BSDL's order. Each pin gets a 6-bit code of its own, sent
true and inverted in 12 patterns, so that any two pins differ in some pattern. A BSDL with a cell
on the wrong pin, a wrong length, opcode or IDCODE therefore fails the run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Commit
     - Result
   * - bsdl-2 (sign-off's design and bench groups)
     - 9502fac
     - all twelve runs pass. In the ``tap`` run SAMPLE matches 444 input and 132 output
       captures, and EXTEST 144 pin drives and 444 input captures. The ``out_clk`` cell is not
       compared in SAMPLE.
   * - sR (sign-off's bench group)
     - a9f6bdd
     - all twelve runs pass, with the same ``tap`` figures as bsdl-2
   * - bsdl-bad-2 (``make check-bsdl-bad``)
     - 9502fac
     - with cells 22 and 23 swapped (``tests/cases/bsdl/swapped_cells.bsd``) the ``tap`` run
       fails at the first pattern: ``BENCH FAIL: BSDL SAMPLE pattern 0: cell 22 captures 0,
       its pin 6 of the port list is 1``

The file has not been read by a BSDL syntax checker, and the cells were exercised on the RTL
only.


Output bus
==========

Sample ``out_data``, ``out_frame`` and ``out_valid`` at each rising edge of ``out_clk`` at your
pins. Route ``out_clk`` and the ten data lines with matched lengths, so that the window of the
interface's pin timing reaches your device intact. The load on each line must not exceed 5 pF.

The interface promises a byte stable from 5.0 ns before the rising edge of ``out_clk`` that
samples it until that edge (*Nokoue-PNC interface*, Timing at the pins), and the constraints
time the chip against exactly that. The layouts give a wider window.
``make output-window`` measures it on the final database with the corner's hand-off SPEF, one
corner a session. For each bus output it gives the time from the rising edge of ``out_clk`` at
its pin to the change at the output's own pin, with 5 pF on every output and the 5% OCV of
sign-off. The figures leave out the constraints' clock uncertainty, and they keep the
pessimism of the clock path that ``out_clk`` and the output registers share, so they err on the
safe side. The latest change sets the setup time that your device can have and the earliest
change its hold time.

.. list-table:: Output bus window at the pins (own checks of runs sR and signoff-14)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0, slow / fast corner
     - Signoff 14, slow / fast corner
     - Your device
   * - bus changes after the rising edge of ``out_clk``
     - 1.167 to 3.361 ns / 0.267 to 1.294 ns
     - 0.963 to 3.229 ns / 0.188 to 1.273 ns
     -
   * - byte stable before the next edge, 10 ns later
     - 6.639 ns / 8.706 ns
     - 6.771 ns / 8.727 ns
     - setup at most 6.639 ns (release 1.0), 6.771 ns (signoff 14)
   * - byte stable after the edge that samples it
     - 1.167 ns / 0.267 ns
     - 0.963 ns / 0.188 ns
     - hold at most 0.267 ns (release 1.0), 0.188 ns (signoff 14)

A device with at most 6.639 ns of setup and 0.188 ns of hold fits both layouts.

Your device's setup and hold times at its pins, plus the skew between ``out_clk`` and the data
lines on your board, must fit within the last column. Take the period jitter of the ``clk_core``
source off the setup figure as well. The window was measured with 5 pF only, and the typical
corner was not measured. If your device needs more setup than the interface's 5.0 ns, or any
hold time, check its margins again on each new layout.

A frame starts at the byte with ``out_frame`` = 1 and has 1,024 bytes while ``out_valid`` stays
1. If ``out_valid`` falls before the frame is complete, the chip aborted it (core reset or BIST
start), and you should discard it. H2 tells you where a new sweep begins inside a frame.

A lane sample with I = Q = 0x8000 (bytes 0x80, 0x00, 0x80, 0x00) carries no data. The chip sends
it while a lane fills after a sweep start and for the rest of a sweep after a FIFO error.
STATUS and header byte H3 tell which error occurred.


Scan test
=========

In function and BIST, hold ``test_mode`` and ``scan_en`` low. Tie them low on the board if no
tester drives them.

For scan test the chip has eight chains of muxed scan flops. Chain i scans in from
``adc_main_data[i]`` and out to ``out_data[i]``, so the ADC must not drive the main data bus
during scan test. Every scanned flop shifts on ``clk_core``. The ADC domain's flops reach it
through the test clock mux, which ``test_mode`` switches. The TCK domain and the SRAMs are not on
the chains. One chain also holds the chip's only lockup latch, where it moves from the ADC clock
tree to the core clock tree. The latch adds no shift cycle.

On release 1.0 the chains hold 10,952 flops, 1,369 in each chain (chain trace of run sR, commit
a9f6bdd). On signoff 14 they hold 10,951, with 1,369 in chains 0 to 6 and 1,368 in chain 7
(chain trace of run signoff-14). On both, chain 1 shifts flops 1 to 540 on the ADC tree and the
rest on the core tree, and the lockup latch follows flop 540. The hand-off's chain description lists every flop in
shift order (Scan chain description below).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Pin
     - Shift
     - Launch and capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``
     - 25 MHz (40 ns)
     - two rising edges 10 ns apart (100 MHz)
   * - ``rst_n``
     - 1
     - 1
   * - ``jtag_trst_n``
     - 0
     - 0
   * - ``jtag_tck``, ``adc_clk``
     - stopped
     - stopped
   * - ``adc_main_data[7:0]``
     - scan inputs of chains 0 to 7
     - held
   * - ``out_data[7:0]``
     - scan outputs of chains 0 to 7
     - not strobed
   * - other inputs
     - pattern values
     - held

Keep ``rst_n`` high for the whole test. In ``test_mode`` every reset synchroniser passes
``rst_n`` straight through, so a low level clears the chains at once. Keep ``jtag_trst_n`` low
and TCK stopped, so that the TAP stays in Test-Logic-Reset and cannot take the output pads
through EXTEST. The shift and capture constraints assume both. ``out_clk`` forwards ``clk_core``
during the test.

The constraints time the test inputs (``adc_main_data``, ``adc_main_ovr``, ``adc_aux_data``,
``adc_aux_ovr``, ``sweep_start`` and the SPI inputs) against the rising edge of ``clk_core`` at
its pin, and the scan outputs against the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the pins
     - Shift (40 ns)
     - Launch and capture (10 ns)
   * - inputs change after the rising edge
     - 0 to 10 ns
     - 0 to 3 ns
   * - scan outputs valid
     - from 30 ns to the next rising edge
     - not strobed

On release 1.0 every test input meets hold in shift and capture at every corner when it changes
at the rising edge itself (run sR). The least margin is +0.077 ns at the fast corner, from
``adc_main_data[4]`` into the first flop of chain 4. The ADC capture registers, which missed hold
by 2.336 ns on route 4, hold by +0.196 ns at the fast corner. You can therefore change the test
inputs anywhere in the windows of the table. On signoff 14 the least hold margin in shift and
capture is +0.086 ns at the fast corner (run signoff-14). Release 1.0 is not signed off. Its verdict is
SIGNOFF OPEN, and the one open item is the routing group's tool row, which counts the signal
ports' bond pads as nets above Metal5.

From release 1.1 the shift mode times ``scan_en`` as a tester input like the others: it may
change from the rising edge of ``clk_core`` to 10 ns after it, and its tree to every scan flop
and clock gate is timed from the pin at every corner. Release 1.0 held it constant in each mode,
so on that layout change it between 5 and 10 ns after a rising edge. The clock reaches every
flop within 3.459 ns of the edge at the slow corner (release 1.0, kit Liberty), so no flop can
see the new value at the edge before the change.

Sequence
--------

Each pattern is loaded while the previous response is unloaded.

1. Shift with ``scan_en`` = 1 for as many rising edges of ``clk_core`` at 40 ns as the longest
   chain has flops (1,369 on release 1.0). Drive the next bit of each chain after every edge and
   strobe ``out_data`` in the last 10 ns before the next edge. The bit that you drive before the
   last edge lands in position 1 of its chain, and the first strobe of a shift reads the chain's
   last position. Every chain of release 1.0 has the same length. On a layout whose chains
   differ by one flop, such as signoff 14, the first bit that you drive into a shorter chain is a filler bit, and
   the last strobe shows it.
2. Within 10 ns after the last shift edge, set the other inputs to the pattern's values, and
   between 5 and 10 ns after it set ``scan_en`` to 0. Hold them from then until the capture
   edge.
3. Give the launch edge 40 ns after the last shift edge and the capture edge 10 ns after the
   launch edge, each with a 5 ns high phase.
4. Between 5 and 10 ns after the capture edge, set ``scan_en`` to 1. The first shift edge of the
   next pattern follows 40 ns after the capture edge. The strobe before it reads what each
   chain's last flop captured.

The sequence gives ``scan_en`` at least 30 ns, three core periods, before the next edge. On
release 1.0 a pattern takes about 54.8 us, most of it the 1,369 shift cycles.

Scan chain description
----------------------

``make handoff-scan`` traces the chains in the final database with ``scripts/scan_chains.tcl``
and writes ``scan/nokoue_pnc_scan_chains.txt`` into the hand-off folder. The trace fails, and the
target with it, when a chain is broken, forks or loops, when a flop is on no chain, when the
lengths differ by more than one flop, when a chain changes clock tree without a lockup latch, or
when a segment does not shift on ``clk_core`` in ``test_mode``. The target also fails when the
file is missing or empty.

The file has one record on each line, with fields separated by spaces. Lines that begin with
``#`` are comments. Names are those of the hand-off netlist, without the Verilog escape. The
file starts with the records of the whole chip, and each chain follows as a ``chain`` record,
its pins, its segments, its flops and latches in shift order, and an ``end`` record.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Record
     - Fields
     - Contents
   * - ``design``
     - NAME
     - the top cell
   * - ``database``
     - PATH
     - the database that was traced
   * - ``test_mode``, ``scan_enable``
     - PORT PAD_PIN
     - the mode pins and the pad pins where they enter the core
   * - ``shift_clock``
     - PORT
     - the clock pin that every segment shifts on
   * - ``chains``
     - COUNT ``flops`` COUNT ``lockups`` COUNT
     - the number of chains, scan flops and lockup latches
   * - ``chain``
     - CHAIN ``length`` FLOPS ``segments`` COUNT ``lockups`` COUNT
     - the start of a chain
   * - ``scan_in``
     - CHAIN PORT PAD_PIN
     - the scan input pin and its pad's core-side pin
   * - ``scan_out``
     - CHAIN PORT PAD_PIN CORE_PIN
     - the scan output pin, its pad's core-side pin, and the cell input that the last flop drives
       in the output mux
   * - ``segment``
     - CHAIN SEGMENT ``first`` POSITION ``last`` POSITION ``flops`` COUNT ``port`` PORT ``pad``
       PAD ``mux`` MUX ``root_net`` NET ``leaf_nets`` COUNT
     - the flops of one clock tree, with the clock pin and pad, the test clock mux (``-`` if
       none), the net that the tree starts from and the number of leaf nets
   * - ``flop``
     - CHAIN POSITION SEGMENT INSTANCE LEAF_NET LEAF_DRIVER
     - a scan flop, with the leaf net at its clock pin and the buffer or clock gate driving it
   * - ``lockup``
     - CHAIN POSITION SEGMENT INSTANCE LEAF_NET LEAF_DRIVER
     - a lockup latch after the flop at POSITION, opened by the low phase of SEGMENT's clock
   * - ``end``
     - CHAIN
     - the end of a chain

Positions count from 1 at the scan input. Only buffers lie between a flop's output and the next
scan input, so no chain inverts. ``make scan-chains`` writes the description that the scan shift
simulation reads (``SCAN_CHAINS``) from the same trace.


Memory BIST procedure
=====================

Before you start, run ``clk_core`` at 100 MHz, hold ``rst_n`` high and ``test_mode`` and
``scan_en`` low. The run stops any sweep. The procedure comes as the SVF file
``doc/nokoue_pnc_mbist.svf`` (written by ``make mbist-svf``), with TCK at 25 MHz. Play it with TDO
sampled as described under JTAG. Its steps are listed below, and every step starts and ends in
Run-Test/Idle. Values are in SVF order, so the LSB is shifted first.

.. list-table::
   :header-rows: 1
   :widths: 6 28 36 30

   * - Step
     - Action
     - SVF
     - Expected on TDO
   * - 1
     - reset the TAP, with TMS high while ``jtag_trst_n`` rises
     - ``TRST ON``, ``STATE RESET``, ``TRST OFF``, ``STATE RESET``, ``STATE IDLE``
     -
   * - 2
     - select MBIST_CTRL (IR 1000)
     - ``SIR 4 TDI (8) TDO (5) MASK (F)``
     - 0x5, the Capture-IR value
   * - 3
     - start on all nine macros
     - ``SDR 10 TDI (3FF)``
     - not compared
   * - 4
     - wait in Run-Test/Idle for the run
     - ``RUNTEST 5178 TCK``
     -
   * - 5
     - select MBIST_STATUS (IR 1001)
     - ``SIR 4 TDI (9) TDO (5) MASK (F)``
     - 0x5
   * - 6
     - read the status
     - ``SDR 13 TDI (0000) TDO (0600) MASK (1FFF)``
     - 0x0600 on a pass

Run length
----------

The engine runs March C- with ten operations per address over 1,024 addresses and two
backgrounds, which is 20,480 accesses, plus one select and five tail cycles. The run lengths were
measured in the memory BIST simulation of release 1.0's hand-off netlist (own checks of run sR,
commit a9f6bdd), with TCK at 25 MHz and ``clk_core`` at 100 MHz. Run mbist-svf-1 on route-4's
final netlist gave the same counts.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Interval
     - Clock
     - Cycles
     - Time
   * - engine busy to done
     - ``clk_core``
     - 20,486
     - 204.86 us
   * - start request (Update-DR of step 3) to engine done
     - ``clk_core``
     - 20,489
     - 204.89 us
   * - Update-DR of step 3 to the first Capture-DR that reads done and pass
     - TCK
     - 5,126
     - 205.04 us
   * - wait of step 4
     - TCK
     - 5,178
     - 207.12 us

The Capture-DR of step 6 comes 14 TCK cycles after the wait, so the shortest wait that passes is
5,112 cycles. The wait of step 4 adds 1% to the measured run, so a ``clk_core`` up to 1% slow still
passes. A slower TCK only lengthens the wait. If the wait is too short, the status reads done
without pass and without a fail flag (0x0400), because pass is sampled one TCK cycle after done.

Status word
-----------

The 13 status bits arrive in the order fail[0] to fail[8], pass, done, busy, core_in_reset. A
pass reads 0x0600 (done and pass set, no fail flag). A failing macro i sets fail[i] and clears
pass, so the compare of step 6 fails. A read bit stuck at 0 in macro 5, for example, reads 0x0420.
If core_in_reset (bit 12) is 1, the start was ignored because the core was in reset. Raise
``rst_n`` and play the file again.

.. list-table::
   :header-rows: 1
   :widths: 10 24 48 18

   * - Bit
     - Macro
     - Instance
     - Memory
   * - 0
     - history bank 0
     - ``u_core/u_phase_history/bank[0].u_memory/u_macro``
     - 1024x64 single-port
   * - 1
     - history bank 1
     - ``u_core/u_phase_history/bank[1].u_memory/u_macro``
     - 1024x64 single-port
   * - 2
     - history bank 2
     - ``u_core/u_phase_history/bank[2].u_memory/u_macro``
     - 1024x64 single-port
   * - 3
     - history bank 3
     - ``u_core/u_phase_history/bank[3].u_memory/u_macro``
     - 1024x64 single-port
   * - 4
     - lane 0 window memory
     - ``u_core/gen_lane[0].u_window_lane/u_memory/u_macro``
     - 256x32 two-port
   * - 5
     - lane 1 window memory
     - ``u_core/gen_lane[1].u_window_lane/u_memory/u_macro``
     - 256x32 two-port
   * - 6
     - lane 2 window memory
     - ``u_core/gen_lane[2].u_window_lane/u_memory/u_macro``
     - 256x32 two-port
   * - 7
     - main channel delay
     - ``u_core/u_main_align/u_delay_memory/u_macro``
     - 256x32 two-port
   * - 8
     - output buffer
     - ``u_core/u_frame_buffer/u_memory/u_macro``
     - 512x32 single-port
   * - 9
     - pass
     -
     -
   * - 10
     - done
     -
     -
   * - 11
     - busy
     -
     -
   * - 12
     - core_in_reset
     -
     -

After the run the chip stays idle. Start a sweep to return to function.

Verification
------------

``make sim-mbist`` plays the file through the TAP pins of a gate-level netlist (``NETLIST=``) and
compares TDO under the mask. On release 1.0's hand-off netlist it passed from three random start
states and from all ones, with the run lengths above (own checks of run sR). With a read bit of
macro 5 stuck at 0 the same file failed at the status compare, reading 0x0420, and the bench
reported fail flag 5 alone. ``make check-mbist-svf-bad`` plays three files that a good chip must
fail: a wrong status word (0x0700), a wait of 5,111 cycles, and a wait in seconds, which the
bench does not play. All three failed in run mbist-svf-1 on route 4.


Supply under test
=================

The specification's static IR drop limit (*Nokoue-PNC specification*, Power grid) applies in the
test modes too. Each rail may drop 2% at 1.25 times the power, which is 1.6% at the power itself.
A drooping supply slows the logic, so an at-speed capture on it can fail a good chip or let a
delay fault pass (*Using Variable VDD for Delay Fault Detection and Tolerance Improvement in CMOS
Digital Systems*, section 5.2.2).

The table gives each test mode beside the functional workload on the database of release 1.0
(``6_final.odb``). The sign-off power and ir checks read every mode with its own constraints, at
the typical corner (1.20 V, 25 C) with extracted parasitics. The activity comes from a netlist
simulation of the mode without cell delays, so glitches are left out. The functional row is the
release's whole sign-off run sR (commit a9f6bdd). The test modes are run test-power-3, ``make
test-power`` on route-7g's final database, which is the same file as the release's
(``runs/test-power.rst``). Runs test-power-1 on route 4 and test-power-2 on route-7f gave power
within 8% and 0.2% of these.

.. list-table::
   :header-rows: 1
   :widths: 15 33 9 12 12 12 7

   * - Mode
     - Activity counted over
     - Power (mW)
     - VDD drop
     - VSS drop
     - At 1.25 times the power, VDD / VSS
     - Run
   * - function
     - the bench's full-range sweep with all lanes
     - 147.2
     - 0.711% (8.53 mV)
     - 0.529% (6.35 mV)
     - 0.889% / 0.662%
     - sR
   * - scan shift
     - 2,049 shift cycles at 25 MHz of random bits, after the chains are full
     - 67.4
     - 0.300% (3.60 mV)
     - 0.219% (2.62 mV)
     - 0.375% / 0.273%
     - test-power-3
   * - at-speed capture, random load
     - the launch and capture cycles at 100 MHz, 50.5% of the scan flops change
     - 181.8
     - 0.789% (9.47 mV)
     - 0.579% (6.95 mV)
     - 0.986% / 0.724%
     - test-power-3
   * - at-speed capture, zero load
     - the same cycles after a load of zeros, 2.7% of the scan flops change
     - 112.1
     - 0.523% (6.28 mV)
     - 0.396% (4.75 mV)
     - 0.654% / 0.495%
     - test-power-3
   * - memory BIST
     - 192.4 us of the run on all nine macros, started through the TAP
     - 153.2
     - 0.664% (7.97 mV)
     - 0.493% (5.92 mV)
     - 0.830% / 0.617%
     - test-power-3

Every mode stays within the limit. Shift and memory BIST drop less than function. Memory BIST
takes 4% more power than function, because the macros draw 40.0 mW, against 20.4 mW in the
functional workload, but its worst drop is lower.

At-speed capture after a random load drops more than function. Its drop rises with the share of
scan flops whose captured value differs from the loaded one. On the line through the two capture
rows it rises by 0.56% on VDD and 0.38% on VSS from no flop changing to every flop changing.
Along that line a pattern that changes every scan flop would drop 1.06% on VDD and 0.77% on VSS,
which is 1.33% and 0.96% at 1.25 times the power. The 2% limit therefore sets no bound on
capture activity. To keep capture at or below the functional drop, change at most about 36% of
the scan flops in a pattern, for example with a zero or repeat fill of the bits that the pattern
does not need. These capture limits are estimates from two points.

Shift power scales with the shift rate, so its drop is about 0.30% times the rate over 25 MHz
(estimate). The drop would reach the limit near 133 MHz and the functional drop near 59 MHz, so
the shift rate is bound by the constraints' 25 MHz and not by the supply.

These are static drops at the mean current of each window. The capture rows take the launch and
capture cycles alone, as if they repeated without the shift between them, while a whole pattern
on the tester averages close to the shift row.

The droop at the launch edge itself is estimated by ``make droop``. A netlist run of the capture
bench without cell delays gives the nets that toggle at the launch edge. Each net's charge (its
extracted capacitance, pin loads and the cells' internal energy) is spread over the window in
which its edge arrives, and the densest nanosecond is divided by the capacitance that holds the
supply in that time: the decap, the cells that do not switch and the quiet nets held high. The
package, the grid's resistance and the well capacitance are left out, so the figures bound the
droop from above. On release 1.0, which has no decap, a random load draws 758 pC in its densest
nanosecond from rising edges against 0.88 nF, a droop bound of 863 mV, and a zero load 453 pC
and 339 mV at every edge (runs of ``make droop`` on release 1.0's final database, at the typical
corner). On release 1.1's candidate layout (run signoff-10, not released), with 1.79 nF of decap,
the same estimate reads 680 pC in the densest nanosecond of rising edges, 709 mV without the decap
and 247 mV with it. On signoff 14, with 1.78 nF of decap, it reads 811 pC, 823 mV without the
decap and 293 mV with it (run signoff-14).

The specification's droop budget for capture is 8.4 mV at release 1.1's setup goal and 1.8 mV at
release 1.0's margin (*Nokoue-PNC specification*, Supply droop at capture). The bound misses it
by far, so it gives you no at-speed margin. Until a dynamic analysis with the package and the
grid shows the droop within the budget, run the capture cycle with room for the bound: at 282 mV
(route 8's decap by the same formula; 247 mV on signoff-10) and 1.28% of delay per 10 mV the
worst capture path's 12.6 ns grows by about 4.5 ns, so a launch to capture interval of 15 ns
keeps its setup, and zero or repeat fill lowers the charge. Signoff 14's 293 mV grows the path
by about 4.7 ns, 0.2 ns more than the 15 ns interval was set for, so allow 16 ns on that layout.

To repeat the runs on another database, give its results folder::

    make test-power TEST_POWER_RESULTS=path/to/results TEST_POWER_OUT=path/to/output

Each mode's sign-off report is then in ``TEST_POWER_OUT/MODE/report.json``. ``make
check-test-power-bad`` runs the shift workload on the RTL, which has no chains, and must see it
fail.


Hand-off views
==============

``make handoff`` writes the views of the finished chip into ``build/handoff/``. All of them come
from the flow's final database (``6_final.odb``), which is built first if it is out of date.
Each view also has a target of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Target
     - Files in ``build/handoff/``
     - Contents
   * - ``handoff-gds``
     - ``gds/nokoue_pnc.gds``
     - the layout with seal ring and fill, as streamed by the flow
   * - ``handoff-lef``
     - ``lef/nokoue_pnc.lef``
     - an abstract with every pin, and every layer that the layout uses blocked over the die
   * - ``handoff-netlist``
     - ``netlist/nokoue_pnc.v``
     - the final netlist with the pads, without fill, corner and other physical-only cells
   * - ``handoff-spef``
     - ``spef/nokoue_pnc_CORNER.spef``
     - the parasitics of every routed net, one file for each corner
   * - ``handoff-liberty``
     - ``lib/nokoue_pnc_CORNER.lib``
     - a timing model of the chip in the functional mode, one file for each corner
   * - ``handoff-sdc``
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``, ``sdc/mbist.sdc``,
       ``sdc/nokoue_pnc.tcl``, ``sdc/nokoue_pnc_flow.sdc``
     - the constraints of each mode with the file they all read, and the SDC that the flow
       wrote for its own timing
   * - ``handoff-scan``
     - ``scan/nokoue_pnc_scan_chains.txt``
     - the scan chain description (Scan test, Scan chain description)

The mode SDC files read ``nokoue_pnc.tcl`` from their own folder, so keep the files together.

The corners are those of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Cells and pads
     - SRAMs
     - Wire capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

The parasitics are extracted with the platform's OpenRCX rules, which are nominal only. For the
slow and fast corners the capacitance is scaled by the spread of the PDK's maximum and minimum
rule sets. Their resistance is within 2% of the nominal set's and is not scaled. The typical
SPEF is the same as the flow's own ``6_final.spef``.

Each timing model is written in an OpenROAD session that has only its own corner's Liberty
loaded, because with several corners loaded every model gets the slow corner's clock-to-output
delays. The model is timed with ``constraints/func.sdc``, the clocks propagated through the
built tree, the corner's SPEF and no source latency. The board driver that the SDC places on
every input is left off the clock inputs (``clk_core``, ``adc_clk`` and ``jtag_tck``), because
the model would otherwise add its delay into every arc of that clock. The data inputs keep it.

Every view is checked as it is written, and its target fails if the check fails. The LEF must
hold the chip's macro with one pin for each port, the netlist its module, the SPEF one net for
each routed net, and the Liberty the chip's cell at the corner's voltage with at least one arc.

To write views from another database, give its path as ``VIEW_ODB`` and a folder as
``HANDOFF``. Its SDC and GDS are then taken from beside it, and no flow stage is run. An
unrouted database has nothing to extract, so the timing models need wires estimated from
placement, and such models are estimates::

    make handoff-liberty HANDOFF=build/handoff_cts VIEW_PARASITICS=placement \
        VIEW_ODB=build/flow/results/ihp-sg13g2/nokoue_pnc/base/4_cts.odb


Metal-only changes
==================

From release 1.1 the layout carries spare cells and separate tie cells for the IDCODE version, so
that a logic fix or a new version can be made in the metal layers alone. Only Metal2 to Metal5
wires and the vias change, and no cell moves. Release 1.0 has no spare cells.

Spare cells
-----------

The spare cells stand in clusters named ``spare_<k>`` (k = 0, 1, 2, ...), spread over the middle
band, the lane strips and the channels between the history banks. Each cluster holds the cells
below, named ``spare_<k>_<kind>_<n>`` with n counting from 0 (``spare_7_nand2_3``, for example).

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 52

   * - Kind
     - Cell
     - Count
     - Connections as built
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 4
     - inputs on ``tielo_0``
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 4
     - inputs on ``tielo_1``
   * - ``inv``
     - ``sg13g2_inv_1``
     - 4
     - input on ``tielo_2``
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
     - input on ``tielo_2``
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
     - inputs and select on ``tielo_3``
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 2
     - D on ``tielo_3``, CLK on ``tielo_2``, RESET_B on ``tielo_4``
   * - ``tielo``
     - ``sg13g2_tielo``
     - 5
     - each drives a net of its own name, at most eight inputs
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     - output open, for an input that a change needs high

Every output is left open. The spare flops are held in reset with their clock low, so their
outputs are known in every simulation. The gates, the tie cells and the tie nets have
``dont_touch``, so timing repair never removes or buffers them. The flops have none, because the
tree builder stops on a ``dont_touch`` flop, and no step of the flow removes a cell. The hand-off writes the spare list as
``build/handoff/spares/nokoue_pnc_spares.txt``, one cell a line with fields separated by
spaces:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Contents
   * - name
     - instance name, ``spare_<k>_<kind>_<n>``
   * - type
     - cell, for example ``sg13g2_nor2_1``
   * - x, y
     - location in um

IDCODE version
--------------

The version field of IDCODE 0x14E50001 is bits 31 to 28, which read 1. For each bit b from 28 to
31 a pair of tie cells, ``idcode_version_tiehi_<b>`` and ``idcode_version_tielo_<b>``, stands
beside the TAP. Find a tie net from its cell's output pin, since the final stage renames a net
that shares its cell's name (``idcode_version_tielo_29_net``). The mux ``idcode_version_mux_<b>`` gives bit b its capture value from the cell
of the pair that gives the current value. To change the version, move the mux input of each
changing bit from one cell of its pair to the other. That is one wire and one via for each bit.
Version 2, for example, moves bit 28 to its tielo and bit 29 to its tiehi.

The RTL and the BSDL file still give version 1 after such a change, because ``make bsdl`` reads
the IDCODE from the RTL. Change the version in the RTL too, as a patch of the ECO, so that the
equivalence check, the bench and the BSDL file agree with the layout.

Procedure
---------

1. Choose the cells. Take from the spare list the cluster nearest to the nets that you change.
   For a new version, take the pairs above.
2. Read ``6_final.odb`` in OpenROAD, set the signal layers to Metal2 to Metal5, and close Metal5
   over each macro to the global router, less 10 um at its edges, as the flow's ECO stage does.
   Over a macro Metal5 is the only signal layer, so two new routes that cross there short with
   no way round.
3. Run ``global_route -start_incremental``. It must come before the netlist edits, because the
   router marks only the nets that change after it.
4. Reconnect the pins with odb. OpenDB refuses to edit a ``dont_touch`` cell or net, so clear
   the flag on the spare, its tie net and the target net first (``setDoNotTouch 0``), and set
   it again on what stays tied. Disconnect each chosen input from its tie net and connect it to
   its target net. To put a spare in a path, create a net with ``odb::dbNet_create`` for the
   spare's output and move the loads to it. A net must keep a single driver.
5. Run ``odb::dbWire_destroy`` on the wire of every net that you touched, the tie nets
   included, and on the wire of every net with a non-default rule (the double-width clock
   nets). Read back from the database, those wires come out of detailed routing in pieces or
   stall it: the final trim stage's first trial kept them and stopped at 1,541 spacing markers.
6. Run ``global_route -end_incremental``, then ``detailed_route``, then ``check_antennas``.
7. Write the database straight after routing, and extract it in a session of its own. An
   extraction in the routing session drops the router's patches, which left 28,286 Min_Area and
   spacing markers in route 3's ECO.
8. Extract the parasitics at every corner, write the GDS again with its seal ring and fill
   (``scripts/finish_gds.sh``), and run the sign-off command on the result.

The version change of the example, bit 29, reads::

    read_db 6_final.odb
    set block [ord::get_db_block]
    set_routing_layers -signal Metal2-Metal5
    global_route -start_incremental

    # Move bit 29 from its tielo to its tiehi
    set low [[[$block findInst idcode_version_tielo_29] findITerm L_LO] getNet]
    set high [[[$block findInst idcode_version_tiehi_29] findITerm L_HI] getNet]
    set mux [$block findInst idcode_version_mux_29]
    foreach object [list $low $high $mux] {
        $object setDoNotTouch 0
    }
    set pin [$mux findITerm A1]
    $pin disconnect
    $pin connect $high
    foreach object [list $low $high $mux] {
        $object setDoNotTouch 1
    }

    # Route the changed nets again
    foreach net [list $low $high] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc eco_route_drc.rpt
    check_antennas
    write_db 6_final_eco.odb

The region adjustment over the macros is left out of the example.

Hazards
-------

* A spare flop gets its clock only through a metal change. Connect its CLK to the nearest leaf
  clock net of the domain that it joins. That leaf's insertion delay grows by the new wire and
  the pin's load, so time the leaf's flops again and check the insertion and skew. Move its
  RESET_B from ``tielo_4`` to the domain's reset or to the cluster's tiehi, or it stays in
  reset.
* A spare flop is on no scan chain, so scan test does not cover it.
* An input that the change does not use stays on the tie net. A nand2 used with one input needs
  its other input moved to the cluster's tiehi.
* Every target net gets a longer wire and another pin. Time its paths again.
* Do not run ``repair_antennas``. It inserts diodes, which are cells. Fix a net that fails the
  antenna check with a wire change, such as a jump to a higher layer near the gate.
