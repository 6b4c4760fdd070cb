=================
Integration notes
=================

Kladno-ACQ sits between the RF front end, which supplies 2-bit I and Q samples
with their clock, and the navigation processor, which runs it over SPI. These
notes cover what a board and its software need to bring the chip up and use
it. The pinout is in the specification and every register in the interface
description.


Pads and supplies
=================

The core runs from VDD at 1.2 V (1.08 to 1.32 V) and the pad ring from IOVDD
at 3.3 V (3.0 to 3.6 V). These are the ranges the chip is timed over. Signal
levels at every pad are those of IOVDD. All 20 supply pads must be connected:
six VDD and six VSS for the core, spread over the four sides, and one IOVDD and
one IOVSS per side for the pad ring. The static IR drop of the core grid is
sized with the pads as its only sources, so a missing core supply pad is not
covered.

spi_miso is a tri-state 16 mA output that drives only while spi_cs_n is low,
so the chip can share an SPI bus. irq and scan_out are 4 mA outputs. In the
application test_mode, scan_en and scan_in[7:0] are tied low, and scan_out
may be left open or used to time the chip.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
   * - clk_core
     - board synthesizer, on its own pad
     - 115.2 MHz
   * - clk_sample
     - RF front end, forwarded with the samples, which change 2 to 24 ns
       after its rising edge
     - 19.2 MHz
   * - spi_sck
     - navigation processor, running only during frames
     - 10 MHz or slower

The three clocks need no fixed phase. The ratio of clk_core to clk_sample must
stay within 0.1% of 6, which is easiest to hold by deriving both from one
reference. In shift every clock pad carries 25 MHz.


Reset sequence
==============

1. Hold rst_n low while the supplies come up and until clk_core and
   clk_sample run, then for at least 105 ns more.
2. Release rst_n with spi_cs_n high, and keep spi_cs_n high for at least
   100 ns. A frame started earlier may be answered not ready, and then has no
   effect.
3. Read ID. The status byte 0x80 and the value 0x4B51_0C01 show that the chip
   is ready.
4. Load the table before any search. Reset does not clear it, and at power-up
   its contents are random.

ring_ready is set once the first block of 1 ms is complete after release.
The search can be enabled before that and starts when the block completes.

A soft reset (CONTROL bit 1) restarts the search engine without touching the
registers or the sample ring. It clears FOUND and the clock state, so the
clock registers must be written again, and with them every prediction, since
a stored prediction has the old correction removed. A CONTROL write sets every
field, so the soft reset is written together with the intended search_enable,
dwell and lane_limit.


SPI examples
============

Bytes are listed as sent on MOSI, in hexadecimal. Each line is one frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - frame
     - effect
   * - ``03 01 00 00 00 00 00``
     - read STATUS. MISO returns ``80 00 00`` and then the four data bytes.
   * - ``02 03 00 01 4F 68``
     - THRESHOLD = 85,864
   * - ``02 02 00 00 0A 01``
     - CONTROL: dwell 10, all lanes, search enabled
   * - ``02 04 00 00 00 20``
     - clear FOUND bit 5

Loading channel 5 with PRN 12, a code phase of 312.5 chips (5,000 units), a
Doppler of -1,600 Hz (-51 units, 0xFFCD), a prediction block of 0x0123, and
standard deviations of 2 chips and 500 Hz without correlation
(a = 1,024, b = 0, c = 256):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - frame
     - effect
   * - ``02 AA 00 00 04 00``
     - word 21 (covariance), low half staged: a = 1,024
   * - ``02 AB 00 01 00 00``
     - word 21 written: c = 256 in bits [59:40]
   * - ``02 A8 FF CD 13 88``
     - word 20 (prediction), low half staged: Doppler and code
   * - ``02 A9 80 0B 01 23``
     - word 20 written: enable, PRN - 1 = 11, block 0x0123

The record of channel 5 is read at 0xAC (code and Doppler), 0xAD (energy) and
0xAE (block and found flag), for example ``03 AD 00 00 00 00 00``.


Starting a search
=================

1. Write the clock state: CLK_NOISE, CLK_P11, CLK_P12, CLK_P22, CLK_BIAS,
   CLK_DRIFT and CLK_BLOCK. CLK_BLOCK must not be newer than the newest
   complete block in STATUS. The clock state goes in first because a
   prediction write removes the correction in force.
2. Write every channel's covariance and prediction, with enable 0 for the
   channels not in use. A prediction's block may lie in the past or future by
   up to 32,767 blocks.
3. Write THRESHOLD and IRQ_MASK.
4. Write CONTROL with search_enable = 1, the dwell N and lane_limit.

The block count starts at 0 with the first block after reset or BIST. The
processor can align its own time to it by polling STATUS until the newest
block changes.

For white noise with a mean square sample value sigma^2, a noise cell summed
over N steps has a mean energy of 750 sigma^2 N, which can also be measured
through ENERGY_DATA on cells away from any signal. The threshold for a
false-alarm probability per cell is 375 sigma^2 times the chi-square quantile
with 2N degrees of freedom.

.. list-table:: Chi-square quantiles for a false-alarm probability of 10^-6
   :header-rows: 1

   * - N
     - quantile
   * - 1
     - 27.63
   * - 2
     - 33.38
   * - 10
     - 65.42
   * - 20
     - 97.65

With sigma^2 = 3.5 and N = 10 this gives 375 x 3.5 x 65.42 = 85,864, the value
in the SPI examples.

When irq rises, read FOUND and then each new channel's record. The record
stays as it is while the FOUND bit is set. Clearing the bit sends the channel
back to the walk. To read a consistent clock state, read FOUND and STATUS
before and after the clock registers. If FOUND did not change and update_busy
was 0 both times, no update fell between the reads.

A prediction or covariance write while the search runs ends the dwell in
progress and restarts the walk from shell 0 for every channel. Reload
channels no more often than once per dwell and confirm time (2N ms), and
group the writes for several channels into one burst within 1 ms. A walk that
spans several dwells is only completed if reloads are that much further
apart. Clock registers, dwell and lane_limit are written only with the search
stopped (running = 0).


Memory BIST
===========

1. Write CONTROL with search_enable = 0 and wait until STATUS shows
   running = 0.
2. Write CONTROL with bist_start = 1 and search_enable = 0.
3. Poll STATUS until bist_done = 1 (about 45 us), then read bist_pass and
   BIST_RESULT.

While BIST runs, table reads return 0, table writes are dropped and arriving
samples are discarded. Afterwards the ring is empty, the block count starts
again from 0 and every table word is 0. CLK_BLOCK and every prediction refer
to the old block count, so the clock state and the table are loaded again
before the next search.


Power modes
===========

The power targets of the specification are set for three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - setting
   * - full load
     - search running, lane_limit = 0
   * - partial load
     - search running, lane_limit = 3
   * - idle
     - search stopped, sample buffer filling, SPI polling

With lane_limit = 3 the walk uses lanes 0 to 2, one quadrant of the lane bank,
and the other quadrants stay gated. Confirm groups always use lanes 0 to 8,
so partial load rises while a channel confirms. The chip has no sleep mode.
Its clocks keep running while idle and only the gated units stop.


Hand-off
========

The hand-off views are built by make from the routed database of
``kladno_chip``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the chip with pad ring, seal ring and fill
   * - LEF
     - abstract of the chip
   * - Liberty
     - timing model of the chip at the sign-off corners
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints for the func, shift and bist modes
   * - pinout
     - the pinout in the specification
   * - power reports
     - idle, partial and full load
