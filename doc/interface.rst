====================
Nokoue-PNC interface
====================

Nokoue-PNC has 56 signal pins. The ADC bus brings in the two interferometer beats with their own
data clock, the output bus sends lane-major frames on an 8-bit source-synchronous bus, the SPI
port sets the registers, and the JTAG port gives boundary scan and memory BIST. Every pin is a
plain input or output through an IHP pad (inputs ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``). This document gives what you see at the pins and registers. The
behaviour behind them is in *Nokoue-PNC specification*.


Ports
=====

ADC
---

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``adc_clk``
     - in
     - west
     - ADC data clock, 100 MHz, asynchronous to ``clk_core`` but from the same board reference
   * - ``adc_main_data[13:0]``
     - in
     - west
     - main beat, two's complement. Bits 7 to 0 are also scan inputs 7 to 0
   * - ``adc_main_ovr``
     - in
     - west
     - main channel overrange
   * - ``adc_aux_data[13:0]``
     - in
     - south
     - auxiliary beat, two's complement
   * - ``adc_aux_ovr``
     - in
     - south
     - auxiliary channel overrange

Output bus
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``out_clk``
     - out
     - east
     - forwarded ``clk_core``
   * - ``out_data[7:0]``
     - out
     - east
     - frame bytes, 0 between frames. Scan outputs 7 to 0 when ``test_mode`` is 1
   * - ``out_frame``
     - out
     - east
     - 1 with the first header byte of a frame only
   * - ``out_valid``
     - out
     - east
     - 1 for every byte of a frame

SPI
---

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``spi_sck``
     - in
     - north
     - serial clock, idle low, oversampled on ``clk_core``
   * - ``spi_cs_n``
     - in
     - north
     - chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - data in, sampled on rising ``spi_sck``
   * - ``spi_miso``
     - out
     - north
     - data out, changes after falling ``spi_sck``, always driven

JTAG
----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``jtag_tck``
     - in
     - north
     - test clock, at most 25 MHz, asynchronous
   * - ``jtag_tms``
     - in
     - north
     - test mode select, sampled on rising TCK
   * - ``jtag_tdi``
     - in
     - north
     - test data in, sampled on rising TCK
   * - ``jtag_tdo``
     - out
     - north
     - test data out, changes after falling TCK, always driven, 0 outside Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - in
     - north
     - TAP reset, active low, asynchronous

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk_core``
     - in
     - north
     - core clock, 100 MHz, also the scan clock. The slot next to the north-east corner
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous assertion
   * - ``sweep_start``
     - in
     - north
     - a rising edge starts a sweep, asynchronous

Test
----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Side
     - Function
   * - ``test_mode``
     - in
     - north
     - 1 selects scan. Puts every scanned flop on ``clk_core``, bypasses the reset synchronisers
       and routes scan outputs to ``out_data[7:0]``
   * - ``scan_en``
     - in
     - north
     - 1 shifts the chains. Also the test enable of every clock gate

Pad ring
--------

Each side has 20 slots. The flow scripts fix the order within a side, with ``clk_core`` in the
north slot next to the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Side
     - Signals
     - Supplies
   * - West
     - ``adc_clk``, ``adc_main_data[13:0]``, ``adc_main_ovr`` (16)
     - VDD 1, VSS 1, IOVDD 1, IOVSS 1
   * - South
     - ``adc_aux_data[13:0]``, ``adc_aux_ovr`` (15)
     - VDD 1, VSS 1, IOVDD 2, IOVSS 1
   * - East
     - ``out_clk``, ``out_data[7:0]``, ``out_frame``, ``out_valid`` (11)
     - VDD 2, VSS 2, IOVDD 2, IOVSS 3
   * - North
     - ``clk_core``, ``rst_n``, ``sweep_start``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``,
       ``test_mode``, ``scan_en`` (14)
     - VDD 2, VSS 2, IOVDD 1, IOVSS 1

Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``, six of each.


Timing at the pins
==================

All figures hold at the pins, at both corners, with a board load of 5 pF on every output.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Pins
     - Reference
     - Requirement
   * - ADC data and overrange
     - rising ``adc_clk``
     - The ADC changes them no earlier than 0.8 ns and no later than 4.0 ns after the edge. The
       chip captures them at the next rising edge.
   * - ``out_data``, ``out_frame``, ``out_valid``
     - rising ``out_clk``
     - They change after a rising edge and are stable from 5.0 ns before the next rising edge
       until that edge, at which the host samples them.
   * - ``jtag_tms``, ``jtag_tdi``
     - rising TCK
     - The host changes them after a rising edge and within 45% of the TCK period (18 ns at
       25 MHz). The chip samples them at the next rising edge.
   * - ``jtag_tdo``
     - falling TCK
     - The chip changes TDO after a falling edge. The host samples it at the next falling edge and
       may take 45% of the period for the board and its setup.
   * - ``spi_sck``
     -
     - At most 10 MHz, high and low for at least 50 ns each.
   * - ``spi_cs_n``
     - ``spi_sck``
     - At least 50 ns from its falling edge to the first rising SCK edge and from the last
       falling SCK edge to its rising edge. High for at least 50 ns between transfers.
   * - ``spi_mosi``
     - rising ``spi_sck``
     - Stable from 20 ns before to 20 ns after the edge.
   * - ``spi_miso``
     - falling ``spi_sck``
     - Valid within 45 ns of the edge. The host samples it at the next rising edge. It is 0
       within 45 ns of ``spi_cs_n`` rising.
   * - ``sweep_start``
     - asynchronous
     - High and low for at least 20 ns each (two ``adc_clk`` periods).
   * - ``rst_n``, ``jtag_trst_n``
     - asynchronous
     - Low for at least the minimum of *Nokoue-PNC specification*, Resets.
   * - scan inputs and outputs, ``scan_en``
     - rising ``clk_core``
     - In shift (40 ns period), 25% of the period outside the chip. In capture, every port timed
       against ``clk_core`` has 30% of the 10 ns period outside the chip.
   * - ``test_mode``
     - static
     - Constant in each mode, 0 in function and BIST.


SPI port
========

The port works in SPI mode 0 and is oversampled on ``clk_core`` (``spi_sck``, ``spi_cs_n`` and
``spi_mosi`` pass through ``sync_2ff``). A transfer is 40 bits, MSB first, while ``spi_cs_n`` is
low:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 39
     - R/W, 1 = read
   * - 38 to 32
     - address
   * - 31 to 0
     - data

A write is performed when the 40th bit is sampled. If ``spi_cs_n`` rises earlier the transfer is
dropped. Bits after the 40th are ignored until ``spi_cs_n`` rises, so each access needs its own
select.

A read captures the register in one core cycle, 30 to 50 ns after the 8th rising SCK edge (the
address LSB), and shifts it out on ``spi_miso`` from the following falling SCK edge, MSB first,
one bit per falling edge. The host reads bit 31 at the 9th rising edge and bit 0 at the 40th. The
data bits that the host sends during a read are ignored. ``spi_miso`` is 0 while ``spi_cs_n`` is
high and outside the 32 data bits. During a write it stays 0.

Unmapped addresses read 0, and writes to them and to read-only registers are ignored. Register
bits that the map does not list read 0 and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4E504303
     - 0x4E504300 + LANES
   * - 0x01
     - N0
     - RW, per sweep
     - 1
     - [6:0] first window's range. Reads back as written, 0 acts as 1, above 64 acts as 64
   * - 0x02
     - FRAC
     - RW, per sweep
     - 0
     - [15:0] fractional range f = FRAC/65536, unsigned
   * - 0x03
     - RAMP_RATE
     - RW, per sweep
     - 0
     - [31:0] sweep ramp, signed Q16.16 phase LSB per sample
   * - 0x04
     - STATUS
     - RO
     - 0
     - see below
   * - 0x05
     - COUNTS
     - RO
     - 0
     - [15:0] sweeps started since reset, [31:16] frames started since reset
   * - 0x10, 0x20, 0x30
     - FREQ_0 to FREQ_2
     - RW, per sweep
     - 0
     - [31:0] NCO frequency word of lane k at 0x10 + 16k
   * - 0x18 to 0x1F, 0x28 to 0x2F, 0x38 to 0x3F
     - TAP_k_j
     - RW, immediate
     - 0x40000000 for j = 0, else 0
     - [31:16] hI, [15:0] hQ, signed Q2.14, deskew tap j of lane k at 0x18 + 16k + j

Per-sweep registers take effect at sample t = 0 of the next sweep. A TAP_k_j write takes effect
from the next output of lane k whose computation starts after the write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - STATUS bit
     - Name
     - Meaning
   * - 0
     - overflow
     - the FIFO overflowed in the current sweep
   * - 1
     - underflow
     - the FIFO underflowed in the current sweep
   * - 2
     - main_ovr
     - a word of the current sweep had ``adc_main_ovr`` set
   * - 3
     - aux_ovr
     - a word of the current sweep had ``adc_aux_ovr`` set
   * - 4
     - running
     - the sweep is in RUN
   * - 5
     - bist_busy
     - memory BIST is running
   * - 6
     - sweep_bad
     - samples of the current sweep are marked invalid after a FIFO error

Bits 0 to 3 and bit 6 are sticky. The next sweep start clears them when bit 4 rises. Bits 0 and
1 read 1 only while bit 4 is 1.


JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit IR. Test-Logic-Reset selects IDCODE, and Capture-IR
loads 0b0101. Codes not listed select BYPASS.

As an integration requirement, the host samples TDO at the falling edge of TCK. The output pad
alone takes 3.4 ns at the slow corner, so a host that samples at the rising edge cannot meet the
JTAG budget.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - IR
     - Instruction
     - DR length
     - Data register
   * - 0000
     - EXTEST
     - 49
     - BSR. Output pads are driven from the update stage
   * - 0001
     - IDCODE
     - 32
     - 0x14E50001 (version 1, part 0x4E50, manufacturer field 0, bit 0 = 1)
   * - 0010
     - SAMPLE/PRELOAD
     - 49
     - BSR. Capture samples the pins, Update-DR loads the update stage, pads stay functional
   * - 1000
     - MBIST_CTRL
     - 10
     - start and macro mask
   * - 1001
     - MBIST_STATUS
     - 13
     - BIST status, read only
   * - 1111
     - BYPASS
     - 1
     - captures 0

MBIST_CTRL and MBIST_STATUS
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Register
     - Bits
     - Meaning
   * - MBIST_CTRL
     - 9
     - start
   * -
     - 8 to 0
     - mask, bit i selects macro i (0 to 3 history banks, 4 to 6 lanes 0 to 2, 7 main delay,
       8 output buffer)
   * - MBIST_STATUS
     - 12
     - core_in_reset (the core side of the handshake is in reset)
   * -
     - 11
     - busy
   * -
     - 10
     - done
   * -
     - 9
     - pass (done and no fail flag set in the mask)
   * -
     - 8 to 0
     - fail flag of macro i, sticky for the run

Capture-DR of MBIST_CTRL loads the mask of the last Update-DR with bit 9 = 1, even one that was
ignored, or 0 after ``rst_n``, with bit 9 = 0. Update-DR with bit 9 = 1 stores
the mask and starts a run, and with bit 9 = 0 it does nothing. MBIST_STATUS loads at Capture-DR
and ignores Update-DR. Pass and fail are sampled into the TCK domain once the synchronised done
is 1, so they are valid in every capture after the first one in which done reads 1. After a core
reset the status reads not done, pass 0 and every fail flag 0. With LANES lanes, the mask has
LANES + 6 bits with start above it, and the status has LANES + 10 bits in the same order.

Boundary-scan register
----------------------

The BSR sits between the pads and the core and is 49 bits long. Bit 0 is nearest TDO and is
shifted out first. Output cells capture the core's functional value and have capture, shift and
update stages. Input cells capture the pad's value and have capture and shift stages only.
``clk_core``, ``adc_clk`` and the JTAG pins have no cell.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Bits
     - Pins
     - Cell
   * - 0
     - ``out_clk``
     - output
   * - 1 to 8
     - ``out_data[0]`` to ``out_data[7]``
     - output
   * - 9, 10
     - ``out_frame``, ``out_valid``
     - output
   * - 11
     - ``spi_miso``
     - output
   * - 12 to 18
     - ``rst_n``, ``sweep_start``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``test_mode``,
       ``scan_en``
     - input
   * - 19 to 32
     - ``adc_main_data[0]`` to ``adc_main_data[13]``
     - input
   * - 33
     - ``adc_main_ovr``
     - input
   * - 34 to 47
     - ``adc_aux_data[0]`` to ``adc_aux_data[13]``
     - input
   * - 48
     - ``adc_aux_ovr``
     - input

At each output pad the EXTEST mux comes after the scan output mux, so EXTEST wins in
``test_mode`` too.


Output frame
============

The framer sends one byte per ``clk_core`` cycle while ``out_valid`` is 1. A frame holds S
samples of each lane, with S = floor(256 / LANES) = 85, and is 4 + 4 x LANES x S = 1,024 bytes
long. Between frames ``out_valid``, ``out_frame`` and ``out_data`` are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - H0
     - frame number, counted from 0 after reset, low 8 bits. Every frame that the framer begins
       counts, also one that a BIST start aborts before its first byte.
   * - H1
     - sweep number of the frame's last sample, low 8 bits of the count of sweeps started since
       reset (1 for the first)
   * - H2
     - index j of the first sample of that sweep if it lies in this frame, else 0xFF
   * - H3
     - status {4'b0, aux_ovr, main_ovr, underflow, overflow} of the sweep of H1, as seen when the
       header is formed. For a sweep that has ended, its flags as they stood at its last sample
       in the frame.

The payload follows the header, lane 0 first. For each lane, samples j = 0 to S - 1 follow in
order, each as four bytes I[15:8], I[7:0], Q[15:8], Q[7:0]. A sample that is not valid (filling,
after a FIFO error, or cut off by a sweep start in a lane other than lane 0) is sent as
I = Q = 0x8000. A valid sample never contains 0x8000.

Frames fill across a sweep start. Samples before index H2 belong to the old sweep and the rest to
the new one. A BIST start or a core reset aborts the frame in transmission. ``out_valid`` falls
and the frame is not resumed.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - SPI write to a per-sweep register and a sweep start
     - A write that completes at least 1 us before ``sweep_start`` rises applies to that sweep.
       Within 1 us the order is free, and the value applies to that sweep or the next.
   * - SPI write to TAP_k_j while lane k computes an output
     - The output in computation may use the old taps, the new or a mix. Every later output uses
       the new taps.
   * - SPI read of a register that changes
     - All 32 bits come from that one cycle (SPI port).
   * - TAP and SPI
     - They share no register, so their order is free. STATUS bit 5 and MBIST_STATUS busy report
       the same engine.
   * - MBIST start during a sweep
     - BIST forces the core to IDLE. The sweep stops, the frame in transmission is aborted and the
       output buffer is emptied. No frames follow until the first sweep start after BIST.
   * - BIST and functional access on one macro
     - They never meet. BIST forces the core idle, and the wrappers block functional access in
       the cycle before and after each BIST_EN change.
   * - framer read and lane writes on the output buffer
     - They use fixed TDM slots and never meet (*Nokoue-PNC specification*, Output buffer).
   * - history write and read
     - Write at phase 0 and read at phase 2 of each four-cycle group, never in one cycle.
   * - lane memory write and read
     - Separate ports, addresses three apart, never on one word in one cycle.
   * - sweep start during BIST
     - Ignored.
   * - sweep start during REFILL or RUN
     - The sweep restarts from the flush.
   * - MBIST start while BIST is busy
     - Ignored.
   * - MBIST start during core reset
     - Ignored, and MBIST_STATUS bit 12 reads 1.
   * - core reset during BIST
     - The run is aborted and the status reads not done, pass 0, fail 0.
   * - TAP reset during BIST
     - The run continues. Select MBIST_STATUS again to read it.
   * - EXTEST and function
     - The output pads follow the BSR, and the core keeps running on the input pads.
   * - SPI transfer during core reset
     - Ignored, with ``spi_miso`` at 0. A transfer still open when core reset ends is ignored up
       to the next rising edge of ``spi_cs_n``. A transfer whose ``spi_cs_n`` falls in the last
       ``clk_core`` cycle before core reset ends may be performed or ignored.
   * - ADC words during ADC reset or flush
     - Not written.
   * - access in the first cycle after a reset ends
     - Accepted as normal on every port.
