========================
Kladno-ACQ specification
========================

Kladno-ACQ reacquires GPS C/A signals close to a predicted code phase and
Doppler. A navigation processor loads, over SPI, a prediction and a 2x2
delay-Doppler covariance for each of 16 channels, and the covariance of the
shared receiver clock. The chip keeps the last 2 ms of 2-bit complex samples
and replays the newest complete millisecond to a bank of correlator lanes, 16
samples per core cycle. Each lane correlates one delay-Doppler cell per pass of
1,200 cycles. The scheduler hands cells to the lanes in order of increasing
Mahalanobis distance from each prediction and never beyond 3 sigma. Energies
are summed per cell over a dwell of 1 to 20 ms. A cell above the threshold is
searched again in a confirm dwell, and the confirmed peak is reported over SPI
with an interrupt. Each confirmed peak also drives a Kalman update of the clock
bias and drift, which recentres and shrinks the ellipses of the other channels.

The chip, ``kladno_chip``, is a ring of 50 pads around one flat core,
``kladno_core``, in IHP SG13G2, clocked at 115.2 MHz. Ports, registers, table
words and the SPI protocol are specified in the interface description.


Data flow
=========

::

   sample_i, sample_q
        |  clk_sample
   sample_capture: 16 samples -> 64-bit word, toggle into clk_core
        |  one word per 96 cycles
   sample_buffer: 2,400-word ring in five 512x64 SRAMs
        |  replay, one word per cycle (pin register, 5:1 mux, root register)
   lane_bank: root -> four quadrant registers -> lane input registers
        |                                       ^
        |  I, Q per cell                        |  next cell, loaded one pass ahead
   energy_unit: three 512x32 SRAMs        scheduler: 64x64 table SRAM, shell walk
        |  candidate and peak records ------>  table
        |  confirmed peak
   clock_update: correction and P  ------>  scheduler (walk centres and ellipses)

   spi_slave <-> reg_file <-> table, energies, clock state, BIST, control

A pass replays the newest complete block of the ring to every lane at once.
During that pass the scheduler loads each lane with the cell it will correlate
in the next pass. At the end of a pass every lane moves its I and Q sums to
holding registers and starts its next cell in the same cycle. The energy unit
then takes one lane per cycle, adds the cell's energy to its running sum in
SRAM and tests it against the threshold.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 22 12 50

   * - unit
     - module
     - clock
     - function
   * - sample capture
     - ``sample_capture``
     - clk_sample
     - registers I and Q beside the west pads, packs 16 samples into a word,
       holds it for 16 sample clocks while a toggle crosses into clk_core
   * - sample buffer
     - ``sample_buffer``
     - clk_core
     - 2,400-word ring, one write per 96 cycles, replay of one word per cycle
   * - lane bank
     - ``lane_bank``
     - clk_core
     - replay fanout, per-lane clock gates, cell loading, result collection
   * - correlator lane
     - ``lane``, ``carrier_nco``, ``code_nco``, ``gold_code``, ``mix_tree``
     - clk_core
     - carrier NCO and wipe-off, C/A code generator with code NCO, 16-sample
       mix and adder tree, 20-bit I and Q accumulators
   * - energy accumulator
     - ``energy_unit``
     - clk_core
     - cell energies in three 512x32 SRAMs, threshold test, candidates and
       confirm dwells
   * - ellipse scheduler
     - ``scheduler``
     - clk_core
     - channel table in one 64x64 SRAM and its arbiter, shell walk, code
       generator jump-ahead, lane assignment
   * - clock update
     - ``clock_update``
     - clk_core
     - two-state fixed-point Kalman update
   * - SPI and registers
     - ``spi_slave``, ``reg_file``
     - clk_spi, clk_core
     - SPI frames, registers, interrupt
   * - memory BIST
     - ``mbist``, ``mbist_collar``
     - clk_core
     - March C- on all nine SRAMs at once

SRAMs, clock gates, synchronizers and pads sit behind wrappers
(``sram_512x64``, ``sram_512x32``, ``sram_64x64``, ``clock_gate``,
``sync_2ff``, ``reset_sync``). The lane count is the parameter ``LANES``
(12 to 16). It is 12 in this chip: the first full synthesis gave about 2,400
cells per lane and 27,000 in the other units, and 12 is the value within the
range that comes nearest the planned 31,000 cells. The figures in this
document assume 12 lanes.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - pad
     - period
     - setup uncertainty
     - drives
   * - clk_core
     - clk_core
     - 8.6806 ns (115.2 MHz)
     - 0.2604 ns
     - everything not listed below
   * - clk_sample
     - clk_sample
     - 52.0833 ns (19.2 MHz)
     - 1.5625 ns
     - sample capture and word assembly
   * - clk_spi
     - spi_sck
     - 100 ns (10 MHz) or longer
     - 3.0 ns
     - SPI frame logic and hold registers

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty is 50 ps. Timing is signed off at
slow_1p08V_125C (maximum RC) and fast_1p32V_m40C (minimum RC) with 5% OCV.

The ratio of clk_core to clk_sample is nominally 6. The specification covers
ratios within 0.1% of 6 in either direction. Nothing in the design needs the
ratio to be exact, because a pass lasts 1,200 clk_core cycles whatever the
sample rate and a block ends wherever the sample clock puts it (see Repeated
and skipped blocks).

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - func
     - all three as above
     - test_mode = 0, scan_en = 0
   * - shift
     - each clock at 40 ns (25 MHz) on its own pad
     - test_mode = 1, scan_en = 1, rst_n = 1
   * - bist
     - all three as above
     - test_mode = 0, scan_en = 0, BIST port selected in all nine SRAMs

clk_sample is defined in bist, because the front end forwards it regardless
and the capture registers keep running. Outside shift, scan_in is held by case
analysis.

In test_mode every asynchronous reset comes straight from the rst_n pad, through
a mux after each reset synchronizer and on both SPI resets. The search reset is
gated off and every clock gate is open (test enable = test_mode), so shifting
never resets or stops a chain.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - reset
     - source
     - reaches
     - minimum length
   * - chip reset
     - rst_n low
     - every register: clk_core and clk_sample through their own
       ``reset_sync``, the SPI hold registers with the core reset, the SPI
       frame logic through ``spi_ready``
     - 105 ns with clk_core and clk_sample running (two clk_sample periods,
       so every domain sees at least one whole clock cycle in reset)
   * - search reset
     - CONTROL.soft_reset
     - scheduler, lane bank and lanes, energy unit, clock update
       (``rst_search_n``)
     - 4 clk_core cycles, generated by the register file
   * - SPI frame reset
     - spi_cs_n high, or ``spi_ready`` low
     - bit counter, command, address and shift registers
     - 100 ns of spi_cs_n high between frames

Chip reset
----------

rst_n asserts asynchronously, and every register with a reset clears as it
falls. The register file returns to its reset values, the ring is emptied
(ring_ready = 0, block count restarts at 0), the search stops, FOUND and the
clock state are cleared and BIST is idle. SRAM contents are not cleared. In
particular the channel table keeps whatever it held, which at power-up is
random, so every channel's prediction word must be written (with enable 0
where unused), or BIST run, before the first search.

The clk_core domain leaves reset on the second or third clk_core rise after
rst_n rises, and the clk_sample domain on the second or third clk_sample rise.
The SPI frame logic leaves reset only when ``spi_ready`` is set. ``spi_ready``
is a clk_core register that is cleared by the core reset and set once the core
is out of reset and has seen spi_cs_n high through a two-flop synchronizer. A
frame in progress when rst_n rises is therefore ignored to its end. The SPI
hold registers (write request toggle, held address and data, read request
toggle) are reset only by the core reset, never by spi_cs_n.

Search reset
------------

Writing 1 to CONTROL.soft_reset holds ``rst_search_n`` low for exactly 4
clk_core cycles. Every register of the search engine clears on assertion, and
the four cycles let the engine's clock-gate latches close before release. The
search state, candidates, confirming channels, FOUND (and so irq), FLAGS and
the whole clock state (CLK_BIAS to CLK_NOISE) return to 0.

The register file, SPI, sample capture, sample buffer and BIST are not reset,
and no SRAM is cleared. A replay in progress may run to its last word (strobe 1
can toggle once for it) but writes no energies. If search_enable is still set,
a new dwell starts from shell 0 once the scheduler has its first cells. Table
or ENERGY_DATA requests that arrive during the reset wait in the register file
and are served when it ends.

One domain alone
----------------

The clk_sample domain leaves reset only after its synchronizer has seen two
clk_sample rises, so a missing sample clock keeps it in reset while the core
runs. The ring then stays empty, ring_ready stays 0 and a search cannot start.
SPI, registers and BIST work as usual. When the sample domain leaves reset
after the core, its first word reaches the core 16 sample clocks later, so no
word is lost or doubled at release.

The clk_core domain has no reset of its own apart from the chip reset. Its
search engine alone is reset by the search reset above.

The SPI frame logic alone is reset by spi_cs_n. A write committed on the 48th
SCK rise is held in the hold registers and reaches the core exactly once, even
if spi_cs_n rises on the following SCK fall.


Pinout
======

clk_core sits in the middle of the west side. The order of the other pads
along each side is left to the pad placement. Instances are named
``u_pad_<port>``, with the bit index as a suffix (``u_pad_sample_i0``).

.. list-table:: Signal pads
   :header-rows: 1

   * - port
     - direction
     - pad cell
     - side
   * - clk_core
     - in
     - sg13g2_IOPadIn
     - west
   * - clk_sample
     - in
     - sg13g2_IOPadIn
     - west
   * - sample_i[1:0], sample_q[1:0]
     - in
     - sg13g2_IOPadIn
     - west
   * - spi_sck, spi_cs_n, spi_mosi, rst_n
     - in
     - sg13g2_IOPadIn
     - east
   * - spi_miso
     - out, tri-state
     - sg13g2_IOPadTriOut16mA
     - east
   * - irq
     - out
     - sg13g2_IOPadOut4mA
     - east
   * - scan_in[7:0], scan_en
     - in
     - sg13g2_IOPadIn
     - north
   * - scan_out[7:0]
     - out
     - sg13g2_IOPadOut4mA
     - south
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - south

.. list-table:: Supply pads
   :header-rows: 1

   * - side
     - pads
     - instances
   * - west
     - VDD, VDD, VSS, IOVDD, IOVSS
     - u_pad_vdd_w0, u_pad_vdd_w1, u_pad_vss_w0, u_pad_iovdd_w, u_pad_iovss_w
   * - east
     - VDD, VSS, VSS, IOVDD, IOVSS
     - u_pad_vdd_e0, u_pad_vss_e0, u_pad_vss_e1, u_pad_iovdd_e, u_pad_iovss_e
   * - north
     - VDD, VDD, VSS, IOVDD, IOVSS
     - u_pad_vdd_n0, u_pad_vdd_n1, u_pad_vss_n0, u_pad_iovdd_n, u_pad_iovss_n
   * - south
     - VDD, VSS, VSS, IOVDD, IOVSS
     - u_pad_vdd_s0, u_pad_vss_s0, u_pad_vss_s1, u_pad_iovdd_s, u_pad_iovss_s

Core supplies use sg13g2_IOPadVdd and sg13g2_IOPadVss, pad supplies
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. The supply pads carry ``(* keep *)``
in ``kladno_chip``, which holds only the pads and ``u_core``. In all there are
30 signal pads and 20 supply pads.

The output pads' delay tables are indexed by the capacitance on the pad pin
and end at 10 pF. sg13g2_IOPadTriOut16mA has 0.25 pF of its own on that pin,
so the largest board load on spi_miso that its characterization covers is
9.75 pF, and the constraints time spi_miso at 9.7 pF. sg13g2_IOPadOut4mA has
none, so irq and scan_out are timed at 10 pF.


Correlation
===========

Sample ring
-----------

A word holds 16 consecutive samples. Sample k (k = 0 oldest) has I in bits
[4k+1:4k] and Q in bits [4k+3:4k+2]. The word index w counts words since the
ring was last emptied (chip reset or the end of BIST). Block m is words 1,200m
to 1,200m + 1,199, so one block is exactly 1 ms of samples (19,200 samples). A
block is complete when its 1,200th word is written. The block index is 16 bits
and wraps.

Word w is stored at ring position r = w mod 2,400, in bank r mod 5 and row
r div 5 (rows 0 to 479). The ring holds two blocks, so a pass can replay block
m while block m + 1 is written. Rotating the banks word by word lets the
replay read a different bank every cycle, and a write waits at most one cycle
for a bank that the replay is not reading. The replay runs 96 times faster
than the writer, so the writer never overtakes a pass in progress.

Lane arithmetic
---------------

Each lane is one correlator finger in the sense of a Rake receiver ("UWB Using
Programmable Logic", Faculdade de Engenharia da Universidade do Porto, sections
2.2.3 and 3.2.2), correlating the replayed samples against one code and
frequency hypothesis. The code is the GPS C/A Gold code, built from two 10-bit
maximal-length registers (same source, section 2.2.2 on Gold codes). The rules
below are bit-exact, and the reference model follows them.

For each cell the lane receives the G1 and G2 states (10 bits each), the two
G2 output taps (1 to 10), the code fraction (13 bits, 0 to 6,399) and the
carrier step (24 bits, two's complement). Bit k-1 of a register holds stage k.

* G1 steps with new stage 1 = s3 xor s10, G2 with new stage 1 = s2 xor s3 xor
  s6 xor s8 xor s9 xor s10, and every other stage takes the one before it.
* The chip is G1.s10 xor G2.s[tap_a] xor G2.s[tap_b]. Logic 0 is +1 and
  logic 1 is -1.
* The code rate is 341/6400 chip per sample, exactly 1.023 MHz at 19.2 Msps.
  Within a word with fraction f, sample j (0 to 15) uses the chip of the next
  register state if f + 341j >= 6400, else the chip of the current state.
  After the word f increases by 5,456, and if it then reaches 6,400 it drops
  by 6,400 and both registers step once. A word spans 0.8525 chip, so a lane
  never needs more than one step per word.
* The carrier accumulator is 24 bits and starts at 0 for every cell. A word
  uses the phase p = acc[23:21], and after the word acc increases by the step
  (mod 2^24). Below 150 kHz the phase moves at most one of its eight steps per
  word.
* Each sample value is multiplied by the chip sign, and the products are
  summed over the word: SI from I, SQ from Q (each -48 to 48).
* The wipe-off uses cosq[p] = {2, 1, -1, -2, -2, -1, 1, 2} and
  sinq[p] = {1, 2, 2, 1, -1, -2, -2, -1}:
  I_w = cosq*SI + sinq*SQ and Q_w = cosq*SQ - sinq*SI.
* res_i and res_q are the sums of I_w and Q_w over the 1,200 words of the
  pass, 20 bits signed. Their magnitude is at most 1,200 x 144 = 172,800, so
  they never overflow.

A cell with code phase C (1/16 chip, 0 to 16,367) starts at chip index
n = C >> 4 with fraction (C & 15) x 400. Its G1 and G2 states are the all-ones
state stepped n times. The PRN selects only the G2 taps, so both states depend
on n alone, and the scheduler computes them by jump-ahead with ten constant
matrices A^(2^i) over GF(2) for each register. The code phase of a cell is
therefore the chip position of the local code at the first sample of the
replayed block, chip 0 being the chip produced by the all-ones states. At the
nominal rate one block is 1,200 x 5,456 / 6,400 = 1,023 chips, exactly one
code period.

The carrier step for a Doppler of d units (31.25 Hz) is (d x 27,962) >>> 6,
an arithmetic shift, taken mod 2^24. This is 436.9 steps per unit, the phase
advance of one word (16 samples at 19.2 Msps) in a 24-bit accumulator.

.. list-table:: C/A code taps and first ten chips (octal, 1 = logic 1), from IS-GPS-200, Table 3-Ia
   :header-rows: 1

   * - PRN
     - taps
     - chips
     - PRN
     - taps
     - chips
   * - 1
     - 2, 6
     - 1440
     - 17
     - 1, 4
     - 1156
   * - 2
     - 3, 7
     - 1620
     - 18
     - 2, 5
     - 1467
   * - 3
     - 4, 8
     - 1710
     - 19
     - 3, 6
     - 1633
   * - 4
     - 5, 9
     - 1744
     - 20
     - 4, 7
     - 1715
   * - 5
     - 1, 9
     - 1133
     - 21
     - 5, 8
     - 1746
   * - 6
     - 2, 10
     - 1455
     - 22
     - 6, 9
     - 1763
   * - 7
     - 1, 8
     - 1131
     - 23
     - 1, 3
     - 1063
   * - 8
     - 2, 9
     - 1454
     - 24
     - 4, 6
     - 1706
   * - 9
     - 3, 10
     - 1626
     - 25
     - 5, 7
     - 1743
   * - 10
     - 2, 3
     - 1504
     - 26
     - 6, 8
     - 1761
   * - 11
     - 3, 4
     - 1642
     - 27
     - 7, 9
     - 1770
   * - 12
     - 5, 6
     - 1750
     - 28
     - 8, 10
     - 1774
   * - 13
     - 6, 7
     - 1764
     - 29
     - 1, 6
     - 1127
   * - 14
     - 7, 8
     - 1772
     - 30
     - 2, 7
     - 1453
   * - 15
     - 8, 9
     - 1775
     - 31
     - 3, 8
     - 1625
   * - 16
     - 9, 10
     - 1776
     - 32
     - 4, 9
     - 1712

Energy
------

The energy unit rounds the pass sums to Ir = res_i >>> 4 and Qr = res_q >>> 4
and forms e_step = Ir^2 + Qr^2. The stored energy becomes
e_new = min((first ? 0 : e_old) + e_step, 2^32 - 1), and the cell is above
the threshold when e_new >= THRESHOLD. Cell index c = slot x LANES + lane
(slot 0 to 95) is stored in energy bank c mod 3, row c div 3. Consecutive
lanes therefore fall in consecutive banks.

For white noise with a mean square sample value sigma^2 (between 1 and 9 for
the 2-bit levels), each of Ir and Qr has a variance of 1,200 x 80 x sigma^2 /
256 = 375 sigma^2. A noise cell summed over N steps is then 375 sigma^2 times a
chi-square variable with 2N degrees of freedom, which sets the threshold for a
wanted false-alarm rate per cell.

The I and Q sums of one word have a combined magnitude of at most
sqrt(5 x (48^2 + 48^2)) = 151.8, so e_step stays below 1.30 x 10^8 and a
20-step sum below 2.6 x 10^9. Saturation at 2^32 - 1 is kept as a guard but
cannot be reached with N <= 20.


Search
======

Passes, steps and dwells
------------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - words per block
     - 19,200 samples per ms / 16 samples per word
     - 1,200
   * - cycles per pass
     - one word per clk_core cycle
     - 1,200 (10.42 us)
   * - passes per ms
     - 115,200 cycles per ms / 1,200
     - 96
   * - cycles between buffer writes
     - 16 sample clocks x 6
     - 96
   * - cells per dwell step
     - 96 slots x 12 lanes
     - 1,152 (the 3 x 512 energy words hold up to 16 lanes)
   * - dwell step
     - 96 passes
     - 115,200 cycles, 1 ms
   * - dwell
     - N steps, N = CONTROL.dwell
     - 1 to 20 ms

A pass replays the newest block that is complete at its start and records that
block's index. Passes run back to back while the search runs. Ninety-six
passes, slots 0 to 95, form one dwell step, and N steps form a dwell. The
first step of a dwell writes each cell's energy, and later steps add to it.

Each pass needs its cells loaded during the pass before it. If a slot's cells
are not ready when its pass is due, the pass start waits, and the gap shows as
a longer interval between toggles of strobe 0. The workload must run without a
gap.

Slot mapping
------------

The number of lanes in use is Lu = CONTROL.lane_limit when that is 1 to
LANES, else LANES. The slots are filled in walk order, and every step of a
dwell repeats the mapping. A slot holds the next walk cells in lanes 0 to
Lu - 1, except that in slots 0 to 15 the confirm group of channel s, when that
channel is confirming, takes lanes 0 to 8 of slot s. The walk cells of that
slot then take lanes 9 to Lu - 1, and none when Lu <= 9. No walk cell is
skipped. With channel 0 confirming at Lu = 12, for example, slot 0 holds walk
cells 0 to 2 in lanes 9 to 11 and slot 1 holds walk cells 3 to 14. Confirm
groups ignore lane_limit. When the walk has fewer cells, the remaining lanes
and slots stay idle with their clocks gated.

Search limits and the shell walk
--------------------------------

All arithmetic uses the table units: code in 1/16 chip, Doppler in 31.25 Hz,
covariance in their products. The dwell start, at which the scheduler takes
FOUND, the confirming channels, the table words and the clock state for the
dwell, falls at the start of the pass of slot 95 of the previous dwell's last
step (strobe 7), a pass or more before the dwell's first pass. For the first
dwell after search_enable is set it falls when running rises. A FOUND clear or
a table write after that point takes effect from the dwell after. "The next
dwell start" and "from the next dwell" elsewhere refer to this point.

At the start of a dwell the scheduler takes the
reference block R, the newest complete block, and computes for each channel
the centre of its search::

   code_c = pred_code + round(corr_bias / 256) + prop(R - pred_block, pred_dopp)   (mod 16,368)
   dopp_c = pred_dopp + round(corr_drift / 256)
   prop(dm, d) = (dm x d x 21,789) >>> 26

Here dm is the signed 16-bit block difference and d a Doppler in units.
The constant 21,789 / 2^26 is the code drift in code units per block per
Doppler unit (a Doppler of f Hz moves the code by f / 1,540 chip per
second). round(x / 256) is
floor((x + 128) / 256).

The channel's ellipse uses its covariance plus the clock covariance:
a = a_ch + P11, b = b_ch + P12, c = c_ch + P22 and D = ac - b^2. A channel
with D <= 0 is skipped and flagged in FLAGS.

The cells of a channel lie in rows of equal Doppler. The rows are h Doppler
units apart, and h is chosen per channel at every dwell start as the largest
step for which the chord centre moves by at most 4 code units from one row to
the next:

.. list-table::
   :header-rows: 1

   * - condition
     - Doppler step h
     - row limit J = 240 / h
   * - 4 abs(b) <= c
     - 16 (500 Hz)
     - 15
   * - else 2 abs(b) <= c
     - 8
     - 30
   * - else abs(b) <= c
     - 4
     - 60
   * - else abs(b) <= 2c
     - 2
     - 120
   * - otherwise
     - 1 (31.25 Hz)
     - 240

Row j (abs(j) <= J) lies at df = hj from the centre. Its cells are half a chip
apart and start from the row's anchor, the code offset nearest the chord
centre b df / c of the ellipse at that Doppler, with halves rounded up. For
cell (i, j), with abs(i) <= 31::

   o_j = floor((2 b h j + c) / (2c))
   dt  = o_j + 8i
   df  = hj
   q   = c dt^2 - 2 b dt df + a df^2        (d^2 = q / D)

With b = 0 every anchor is 0 and h = 16, which is the plain half-chip by
500 Hz grid. Shell k (k = 0 to 8) holds the cells with kD <= q < (k + 1)D,
and shell 8 also those with q = 9D. A cell with q > 9D is never searched. The
walk visits shells in ascending order, channels 0 to 15 within a shell
(enabled, not found, not confirming and D > 0, as seen at the dwell start),
and within a channel j from -J to +J and, for each j, i from -31 to +31.

These are the search limits the scheduler is sized for: ``abs(j) <= J``, which
is +/-7.5 kHz whatever the step, and ``abs(i) <= 31``, which is +/-15.5 chips
around each row's anchor. A channel has 63 (2J + 1) positions, 1,953 at
h = 16 and 30,303 at h = 1. Cells beyond them are never searched. The limits
hold the whole 3-sigma ellipse when 3 sqrt(c) <= 240 and
3 sqrt(D / c) <= 247, the chord's half length plus the half unit by which an
anchor can miss the chord centre. Because the rows follow the chord, the code
extent 3 sqrt(a) of a tilted ellipse may exceed 15.5 chips. Every searched
cell still has abs(dt) <= 3 sqrt(a), which is below 4,344. A 3-sigma ellipse
holds about 9 pi sqrt(D) / (8h) cells, 0.22 sqrt(D) at h = 16 and 3.5 sqrt(D)
at h = 1.

Coverage of the ellipse
~~~~~~~~~~~~~~~~~~~~~~~

With s = abs(b) h / c, the shift of the chord centre from one row to the
next, every point of a channel's 3-sigma ellipse lies less than 8 + s code
units and less than h + 4 Doppler units from the centre of a searched cell.
The bound holds for every channel with D >= c (a code standard deviation of
at least 1/16 chip at a fixed Doppler), 3 sqrt(a) <= 248 and
3 sqrt(c) <= 240. The table rule keeps s at or below 4 for h > 1, so the code
error stays below 12 units (0.75 chip) unless h = 1. Note that near the edge
of the ellipse no grid can keep within half a step: with a = 400, b = 0 and
c = 1,600 (h = 16) the point (29, 105) lies inside the ellipse, row 112 holds
cells only up to 16 code units from the centre, and the nearest searched
cell, (32, 96), is 9 Doppler units away, more than h / 2.

The bound follows in the coordinates u = dt - b df / c and df, where the
ellipse is c u^2 + D df^2 / c <= 9D. Its chord at Doppler df is
abs(u) <= w(df) = sqrt(D / c) sqrt(9 - df^2 / c), which shortens away from
df = 0, and the cells of row j lie on that chord at u = e_j + 8i with
abs(e_j) <= 1/2.

* For a point p = (u_p, df_p), take the row next to p on the side of the
  centre, so abs(df_p - df_j) < h. Its chord is at least as long as p's and
  contains u_p.
* If that row holds a cell, a cell of the row lies within 8 of u_p, because
  the lattice point beyond the outermost cell lies outside the chord and so
  beyond u_p. Going back from u to dt adds (b / c)(df_p - df_j), less than s
  in size. The errors are then below 8 + s and h.
* A row holds its anchor cell when its chord is at least one unit long
  (w >= 1/2). Only the ends of the ellipse lack that, within
  z < c^1.5 / (23 D) units of the extreme Doppler, and z < 3.5 when D >= c
  and 3 sqrt(c) <= 240. A point there has abs(u_p) < 1/2 and is less than
  h + z Doppler units from the nearest row on the side of the centre that
  holds a cell, whose anchor cell has abs(u) <= 1/2. Its code error is below
  1 + s + (abs(b) / c) z, and (abs(b) / c) z < sqrt(a) / 23 < 3.6, so it
  stays below 8 + s.

``scripts/search_coverage.py`` checks the bound on the 1,576 covariances of
its sweep that lie in the domain (code standard deviations of 1 to 82.6
units, Doppler standard deviations of 1 to 80 units, correlations of 0 to
0.999999 of either sign, and named cases). Each ellipse is sampled at 24,160
points, 20,160 on seven concentric ellipses from the boundary inwards and
4,000 drawn at random. No point lies outside the bound, and the largest
error is 0.976 of it, at a = 6,823, b = 0 and c = 1. A tighter code bound of
8 + s/2 does not hold (1.008 of it at a = 890, b = -59, c = 4). Run with
``--walk present`` on the fixed half-chip by 500 Hz grid, the same sweep
finds points outside the bound for 921 of the 1,576 covariances, the thin
tilted case below among them.

The thin tilted ellipse a = 2,701, b = 415 and c = 64 (10.55 chip^2,
811 chip Hz and 62,500 Hz^2, D = 639) gets h = 1 and s = 6.5. Its 99 cells
lie in rows -23 to +23. A satellite at +3.25 chips and +250 Hz (dt = 52,
df = 8, d^2 = 1.0) sits on the anchor cell of row 8, where
o_8 = floor(6,704 / 128) = 52. The fixed grid searched only the centre, its
two code neighbours at d^2 = 6.4 and the cells at +/-(6.5 chips, 500 Hz) at
d^2 = 4.0.

Walk throughput
~~~~~~~~~~~~~~~

Each pass needs at most 16 new walk cells in the 1,200 cycles of the pass
before, and the cell builder takes about 45 cycles for each of them. The walk
holds one cell ahead of the builder, so any stretch of more than about 480
cycles at 16 lanes (660 at 12) in which the walk issues no cell delays a pass.
The walk evaluates about one grid position every two cycles.

A shell visit starts with the channel setup: two table reads and the serial
products for D, the centre, (k + 1) c, -kD and, when 4c <= D < 128c, the
anchor-only test 56c - (k + 1) D. A product drops the leading multiplier bits
that only repeat the sign, four at a time, and the block product runs during
the covariance read. A visit takes every row with j^2 h^2 <= (k + 1) c.

Rows are reached as follows:

* A row starts from the previous row's anchor plus the last anchor step. The
  code moves there in moves of 64, 32, 16, 8, 4, 2 or 1 code units, one per
  cycle, without reading the flags. The anchor search then corrects the
  guess, so the anchor does not depend on it. A search move takes three
  cycles, and a final move of one unit ends the search at once.
* The row's first inside column and the end of its inner cells (q < kD) are
  taken from the row before. The walk moves in column steps to one column
  left of the first and to the last inner column, and then searches one
  column at a time.
* In a shell that holds anchors only (D < 4c, or 56c > (k + 1) D), the anchor
  of row j has D (hj)^2 / c <= q < D (hj)^2 / c + c / 4. When an anchor below
  the centre has q + c / 4 < kD, no row from there to its mirror row holds a
  cell of shell k, and the walk goes on from the mirror row. The point
  reflection keeps q and negates GX and GY. The test uses the power of two at
  or above c / 4.

After a visit of shell k that the walk has followed from its first row, the
walk counts the shells that are shown to be empty and passes over the
channel in them. The lowest q - kD among the first cells outside the shell on
either side of each row (the anchor when the whole row is outside) is kept.
In a shell of anchors only, 56c - (k + 1) D also counts. Shell k + 1 + t is
empty when that lowest value exceeds (t + 2) D and (h (J + 1))^2 > (k + 2 + t) c
for the last row J that the visit walked, or J is the row limit. The count
runs one shell per cycle, only for D < 2^22.

A channel with D >= 2^22 keeps a row band instead. After such a visit of
shell k, a row can hold a cell of shell k + 1 only if one of those first cells
has q - kD <= 2D, or if it lies beyond the last row J and
(h (J + 1))^2 <= (k + 2) c. The band is the range of abs(j) over these rows,
saturated at 15, and a band top of 15 sets no bound. The visit of shell k + 1
walks only the rows of the band. It stops above the band, and when the band
starts at m > 0 it goes on from row -m to row m by the point reflection. A
shell with no such row is passed over. The rows that a visit held to a band
leaves out count as rows of the next band. The comparison with 2D drops the
16 lowest bits of both sides, which can only widen the band.

The empty shells and the bands depend only on the channel's covariance and
the clock covariance. A dwell that goes on from where the last one ended keeps
them, and the visit in progress, except for the channels whose word 1 was
written in the last dwell. They are cleared when the walk starts again from
shell 0, when the clock covariance differs from that of the last dwell, when
the search stops and when a write loses the slot mapping. Within a dwell the
walk uses the dwell-start words of a written channel, so a table write clears
nothing. Each later step of a dwell starts from the empty shells, bands and
visit state that the dwell started with, so it passes over the same shells
and rows as the first step. The walk order and the cells are those of the shell
walk above.

``scripts/pass_intervals.py`` runs the scheduler alone with N = 1, every lane
in use, no clock correction and no detection, at 12 and 16 lanes. Its narrow
sets are ten seeded sets of 6 to 15 channels with code standard deviations of
1 to 6 units and Doppler standard deviations of 1 to 20 units (8 ms), its wide
sets five seeded sets of 7 to 9 channels with 1 to 60 and 1 to 40 units
(4 ms), and its thin tilted channels run alone for 6 ms. It gives these
longest intervals between pass starts, in cycles:

.. list-table::
   :header-rows: 1

   * - case
     - 12 lanes
     - 16 lanes
   * - narrow sets, worst of ten
     - 1,559
     - 1,888
   * - a = 2,701, b = 415, c = 64 (above)
     - 1,200
     - 1,356
   * - a = 2,701, b = -415, c = 64
     - 1,200
     - 1,473
   * - a = 2,694, b = 415, c = 64 (D = 191, 47 cells)
     - 1,200
     - 1,200
   * - wide sets, worst of five
     - 1,522
     - 1,796

Passes therefore still start late on some sets, mostly at 16 lanes. On a
narrow set with 15 channels the channel setup of the visits that hold cells
takes about half of the cycles in which the builder waits. On wide and
tilted channels the late passes follow shells whose inner rows hold no cell
of the shell, at 25 to 30 cycles per row. The workload runs without a late
pass. Lane counts of 13 to 15 are not characterized.

A walk continues across dwells, each dwell taking the next 96 x Lu cells,
less 9 (or Lu when Lu <= 9) for each slot that holds a confirm group. A
dwell that reaches the end of the walk leaves its remaining slots idle, and
the next dwell starts the walk again from shell 0.

The cell loaded into a lane for a step has::

   code = code_c + dt + prop(B_load - R, dopp_c + df)     (mod 16,368)
   dopp = dopp_c + df

where B_load is the newest complete block when the cell is loaded (during pass
s - 1 or earlier). If a block completes between the load and the pass start,
the pass replays a block one newer than the cell assumed. The code error is
then the code drift of one block, ``abs(f) / 1,540`` chip per second for 1 ms
(0.003 chip at 5 kHz).

Repeated and skipped blocks
---------------------------

At the nominal clock ratio a block completes at the same point of every step,
so each slot replays a new block every step. With a frequency offset of x
(relative), that point moves by 115,200x cycles per step. It crosses a slot
boundary every 1 / (96x) steps (about 10 steps at 0.1%), and the slot at the
boundary then replays one block twice or skips one.

* A search slot counts every pass. A repeated block is accumulated again and a
  skipped block is harmless. Either way the dwell is N passes per cell.
* A confirm pass counts only when its block is newer than the channel's last
  counted block (initially the candidate's block). Newer means
  (block - last) mod 2^16 lies in 1 to 32,767.

Candidates and confirmation
---------------------------

In the final step of a search dwell every walk cell with e_new >= THRESHOLD
is a detection. Per channel the strongest detection becomes the candidate,
and of equal energies the first in slot and lane order wins. The candidate is
written to the channel's table words 2 and 3 with its code, Doppler, energy
and the block its pass replayed. The channel's first detection in the step is
written whatever word 2 holds, and each later one is compared with the
recorded energy, so an energy stored before the dwell never blocks a
candidate. A dwell that ends early (see Ending a dwell
early) records no candidates.

At the next dwell start every channel with a candidate becomes confirming and
leaves the walk. Its confirm group is the candidate and its eight neighbours
at +/-8 code units and +/-h Doppler units, where h is the channel's Doppler
step at the current dwell start, in lanes 0 to 8 of slot ch, lane
3(j' + 1) + (i' + 1) for the neighbour at code offset 8i' and Doppler offset
hj' (i' and j' each -1, 0 or +1). The neighbours follow the step so that a
thin tilted ellipse, whose chord moves by s code units per row, keeps its
Doppler neighbours near the chord. They are not shifted by the row anchors. A neighbour with q > 9D against the channel's current
centre is left out. Its lane correlates nothing, so a confirm group never
searches outside the 3-sigma ellipse, and the lane's energy word is cleared
as described below. This holds for the candidate too. A group left
with no cell ends the confirmation in its first pass, as failed, and the
channel returns to the walk at the next dwell. Candidates are kept in absolute code phase and
Doppler, and the group runs every step in slot ch whatever the walk does.

The energy windows of slots 94 and 95 of the final step run after the pass
of slot 95 has started, and so after the next dwell start. Their detections
still belong to the dwell that ended and compete with the channel's
candidate from the earlier slots, also when that candidate has already made
the channel confirming. A candidate from slot 94 or 95 makes its channel
confirming as soon as it is written, before the energy window of the new
dwell's slot 0. The new dwell's slot 0 is loaded during the pass of slot 95,
and its walk and slot mapping were fixed at its start, so the group of such
a candidate starts at the following dwell start. Until then the channel
keeps its cells in the walk of the dwell in progress, their detections are
not recorded, and a group that the walk issues for the channel is not
counted. For table writes the channel counts as it stood at the dwell start,
although FLAGS shows it confirming. The candidate's block stays that of its
own pass.

In every counted confirm step the energy word of each left-out group lane is
written with 0, in that lane's own cycles of the energy window. A present
group lane writes its energy if the step is the group's first counted step
or if its cell has moved since the channel's last counted step, and
otherwise adds. A lane that joins therefore adds to 0, and every group lane
sums only the steps of the cell it holds now. The processor writes words 2
and 3 only for a found or disabled channel, so the candidate stays fixed
while its group counts and the lanes of the candidate's row keep their
cells. The lanes of the rows at +/-h move when h changes. The walk reads the
channel's current word 1 at every group build, so h can change at any step
after a clock update or a covariance write. A step whose group has no cell
is not counted and writes no lane. After N counted steps the strongest group cell with e >= THRESHOLD (the
lowest lane of equal energies) is the confirmed peak. The channel is then
found: its FOUND bit is set, words 2 and 3 hold the peak record with the found
flag, strobe 4 toggles and the clock update starts. The record's block is the
block of the pass that completed the count. If no group cell is above the
threshold, the channel returns to the walk at the next dwell.

A found channel stays out of the walk, so a satellite gives one record, one
interrupt and one update. Clearing its FOUND bit returns it to the walk from
the next dwell. Each confirming channel has its own slot, so confirmations
are at least one pass apart and no update waits for another.

Table writes during a dwell
---------------------------

An SPI write to word 0 or 1 of channel w while the search runs stores the
word and restarts channel w alone. Channel w leaves the dwell in progress.
Every cell of w that the walk issues after the write keeps its slot and lane
for the rest of the dwell, and that lane stays idle with its clock gated. The
slot mapping of the other channels is unchanged, so their search steps and
confirm groups go on and their dwells end as planned. At the next dwell start
w rejoins the walk with its new words, at the walk's position like any other
channel. When that position lies in w's own cells, the next dwell resumes at
the start of the row in progress, rebuilt from the new words (at w's first
row in the shell when the position was at its first cell), so a few cells can
be searched twice and none is skipped. Shells that the walk has already
passed are searched for w when the walk next starts from shell 0.

The walk rebuilds the slot mapping at every step, so for the rest of the
dwell it counts w's cells from the words as they stood at the dwell start.
Before storing the word, the table arbiter reads the old one. The scheduler
keeps the old enable bit of every written channel, and the old covariance
word of one channel per dwell, the first in the walk at the dwell start whose
word 1 is written. FLAGS likewise reports the dwell start's words. For the
kept covariance, a channel is in the walk exactly when it was enabled, not
found, not confirming and had D > 0 at the dwell start. While no walk channel
holds it, the old word is kept at first for any channel that is neither found
nor confirming. Its enable bit and D are then checked against the dwell
start's words, and a channel out of the walk releases the word within 65
clk_core cycles of the read of the old word, long before another SPI write
can arrive. Such a channel stays out of the walk for the rest of the dwell.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - write while running = 1
     - outcome
   * - word 0 or 1 of a channel in the walk
     - The word is stored. The channel's cells issued after the write are
       idle for the rest of the dwell. Cells issued before it (those of the
       pass in progress, of the next slot and at most one of the slot after)
       still search the old cells. A
       candidate found before the write, in the dwell's final step, is kept
       and confirmed against the new words.
   * - word 0 or 1 of a found or confirming channel, or one out of the walk
       (disabled or D <= 0)
     - The word is stored and the dwell goes on. A confirm group is rebuilt
       at every step from the channel's current words, so after a write a
       neighbour can leave or join its group or move with h. A neighbour
       that leaves holds 0, and one that joins or moves sums only its steps
       from then on.
   * - word 1 of a second channel in the walk at the dwell start, in the
       same dwell
     - The word is stored and the dwell in progress ends with its current
       step (next section).
   * - a word written again in the same dwell
     - stored, with no further effect on the dwell
   * - word 2 or 3
     - stored, and the search goes on

Ending a dwell early
--------------------

A clock update, or a covariance write that the scheduler cannot keep (above),
ends the dwell in progress with its current step. The next dwell starts at the
next slot 0 from shell 0, with the updated centres and ellipses. If the
current step is the dwell's final step, the dwell completes normally. Confirm
groups keep counting across the restart.

After a covariance write that ends the dwell, the walk can no longer rebuild
the dwell's slot mapping. Every walk cell that it issues for the rest of the
step therefore stays idle in its slot and lane, while the cells loaded before
the write and the confirm groups are searched as usual. In a final step only
those cells can give candidates.

Predictions and the clock correction
------------------------------------

The stored prediction is the loaded value less the correction in force when
the word is written: code - round(corr_bias / 256) mod 16,368 and
Doppler - round(corr_drift / 256). The centre formula adds the correction
back, so a prediction loaded after an update is searched on its loaded value,
and a prediction loaded before it moves with every later update.

The correction is held at its value at CLK_BLOCK and not carried forward, and
the centre moves with the stored Doppler. The remaining centre error is
therefore the drift correction times the time since the clock state's block,
corr_drift / 256 x k x (R - CLK_BLOCK) code units with k = 21,789 / 2^26.
For a drift correction of 250 Hz this is 0.16 chip after 1,000 blocks. The
clock covariance in the ellipses is likewise the one at CLK_BLOCK, grown only
when the next update propagates it.

Kalman update
-------------

The clock state is the correction (corr_bias in 1/4096 chip, corr_drift in
31.25/256 Hz), the covariance P (P11, P12, P22 in table covariance units), the
block clock_block at which it holds, and the process noise QB and QD per
block. On a confirmed peak of channel j at block m, with peak code C_p and
peak Doppler F_p, and with code_j, dopp_j and block_j the channel's stored
prediction and (a_j, b_j, c_j) its covariance:

1. Propagate to m, with n = m - clock_block (16 bits signed) and t = k x n::

      corr_bias = corr_bias + t x corr_drift
      P11 = P11 + 2 t P12 + t^2 P22 + n QB
      P12 = P12 + t P22
      P22 = P22 + n QD

2. Measure::

      z_code = C_p - (code_j + prop(m - block_j, dopp_j))
      z_dopp = F_p - dopp_j
      y_code = z_code - corr_bias / 256   wrapped into -8,184 <= y_code < 8,184
      y_dopp = z_dopp - corr_drift / 256

3. Update, with S = C_j + P + R, C_j = [[a_j, b_j], [b_j, c_j]] and
   R = diag(21, 85), the variance of an error spread evenly over one grid
   step either side (8^2 / 3 and 16^2 / 3)::

      K = P S^-1
      (corr_bias, corr_drift) = (corr_bias, corr_drift) + 256 K y
      P = (I - K) P
      clock_block = m

P11 and P22 saturate at 2^20 - 1, and P12 at -2^19 and 2^19 - 1. The update
uses one shared multiplier and a serial divider and ends (strobe 5) within
1,200 cycles of the confirmed peak. The result must lie within 1/16 chip of
bias and one Doppler unit of drift of the exact real-valued update from the
same inputs, with each P element within 1% + 1 LSB. The processor must not set
CLK_BLOCK newer than the newest complete block. The update for a negative n
is not specified.

The update works on copies of the clock state. CLK_BIAS, CLK_DRIFT, CLK_P11,
CLK_P12, CLK_P22 and CLK_BLOCK keep their values while it runs and take the
result together in one cycle, at most two cycles before the update_done pulse
that drives strobe 5. SPI reads, the prediction adjust and the walk therefore
see either the whole state from before the update or the whole result.


Budgets and margins
===================

Energy window
-------------

From the last replay word of a pass entering the replay root register
(strobe 1) to the last energy write of that pass (strobe 2) is at most 48
clk_core cycles. The fanout takes two of them (root register to quadrant
register to lane input register, one cycle each), and the energy unit takes
one lane per cycle, so the last lane starts 15 cycles after the first. That
leaves 31 cycles for the lane pipeline, the move to the holding registers and
the read, add and write of one energy word. Because consecutive lanes use
consecutive banks, a read-to-write distance that is not a multiple of three
cycles keeps reads and writes out of each other's bank.

Update latency
--------------

From a confirmed peak (strobe 4) to the update done (strobe 5) is at most
1,200 cycles, one pass, so every other channel's ellipse is updated before
the next confirmation can arrive. The update's sequencer registers its step
decode, so every step spends its first cycle idle while the decoded fields,
the covariance sum and the differences are formed. An update takes 954
cycles in the workload run.

SRAM timing
-----------

Clock to DOUT of the 512x64 macro is 6.42 ns at the slow corner, 6.74 ns with
5% OCV. The period less the setup uncertainty and this delay leaves
8.681 - 0.260 - 6.74 = 1.68 ns, and a capture flop's setup leaves about 1.4 ns
for wire and for any lead of the macro clock over the capture flop clock.
Every DOUT bit is therefore captured within 50 um of its pin, and no SRAM
clock pin may arrive later than its capture flops.

Input hold at the macro pins is 0.85 ns (address) to 1.05 ns (data and bit
mask) at the slow corner, so launching flops beside a macro need delay cells
or a later clock. A_DLY is tied to 1 and A_BM and A_BIST_BM are tied high,
because every write is a whole word. BIST data comes from one registered
background bit per macro and is compared by a collar beside the macro, so only
address and control are broadcast.


Floorplan
=========

Utilization is the area of standard cells (clock and repair buffers included,
fill, decap and taps excluded) plus macros, over the core area, on the routed
layout. The target is 52%. The figures below are planning estimates, and the
outline is fixed at RTL freeze from the routed cell area of the first full
pass.

.. list-table:: Die and core
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macros
     - 5 x 784.48 x 191.34 + 3 x 416.64 x 191.34 + 784.48 x 64.36 um^2
     - 1.040 mm^2
   * - standard cells, synthesized
     - about 31,000 cells
     - 0.75 mm^2
   * - standard cells, routed
     - clock tree, repair and SRAM hold cells add 15 to 20%
     - 0.86 to 0.90 mm^2
   * - core area
     - (0.90 + 1.040) / 0.52
     - 3.73 mm^2, 1.932 mm square, rounded to 1.94 mm
   * - die
     - core + 2 x 310 um (180 um pads, seal ring, core supply ring)
     - 2.56 mm square
   * - pads per side
     - 2,560 - 2 x 180 um of corners leaves 2,200 um
     - north and south 14 pads (1,120 um), east and west 11 (880 um)

Outside the macros the standard cells fill about a third of the core
(0.90 / (3.76 - 1.04)), which leaves room to route around the macros.

Outline for the freeze
----------------------

The planning figures above underestimated the cells. The first full pass
(run r10) was laid out on a trial core of 4,583 sites by 582 rows
(2,199.84 x 2,199.96 um), and its routed layout holds 81,831 standard cells
of 1.446 mm^2 (clock tree, repair, hold, tie and antenna cells included, fill
left out), measured by ``scripts/utilization.tcl`` with the definition above.
The core for 52% follows from that area:

.. list-table:: Outline from the routed cell area
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells, routed
     - run r10
     - 1.446 mm^2
   * - macros
     - as above
     - 1.0402 mm^2
   * - core area at 52%
     - (1.446 + 1.0402) / 0.52
     - 4.781 mm^2, 2,186.6 um square
   * - core
     - 4,556 sites of 0.48 um by 579 rows of 3.78 um
     - 2,186.88 x 2,188.62 um (51.94%)
   * - core margin
     - seal ring 70 + bond pad 70 + pad 180 + ring space 35 = 355 um, on a
       30.24 um grid
     - 362.88 um
   * - die
     - core + 2 x 362.88 um
     - 2,912.64 x 2,914.38 um
   * - die area
     -
     - 8,488,540 um^2

The outline above is frozen from run r19 on. The trial core of runs r10 to
r18 was 1.1% larger in area. Pads per side are unchanged, since the die grows
from the plan's 2.56 mm.

::

                           north pads: scan_in[7:0], scan_en
      +---------------------------------------------------------------+
      |  lanes 0-2        [ table  R0, pins down ]   scheduler, update  |
      |  (quadrant 0)     ---- channel C --------    lanes 6-8          |
      |                   [ buf4   MX, pins up   ]   (quadrant 2)       |
      |  sample           [ buf3   R0, pins down ]                      |
   W  |  capture          ---- channel B: replay root --- quadrant regs | E
      |  clk root ----->  [ buf2   MX, pins up   ]                      |  SPI,
      |  lanes 3-5        [ buf1   R0, pins down ]   lanes 9-11         |  registers
      |  (quadrant 1)     ---- channel A --------    (quadrant 3)       |
      |                   [ buf0   MX, pins up   ]                      |
      |                       energy unit                               |
      |           [ eng0 MX ][ eng1 MX ][ eng2 MX ]  pins up            |
      +---------------------------------------------------------------+
                           south pads: scan_out[7:0], test_mode

The five buffer SRAMs form a vertical spine in the middle of the core. Pairs
face each other across pin channels: buf0 and buf1 across channel A, buf2 and
buf3 across channel B, and buf4 and the table across channel C. Macros are
placed R0 or MX only. Channel B holds the replay root. With the table on the
north edge and the energy row on the south edge, channel B lies about 490 um
north of the core's middle, so the southern quadrant registers are about
800 um further from the root than the northern ones, which their full cycle
per stage absorbs. The lanes fill the two
flanks, three lanes to a quadrant. The energy SRAMs form a row on the south
edge facing north, under the energy unit. The table sits on the north edge
beside the scheduler and clock update. Sample capture is beside the west pads
and SPI beside the east pads.

.. list-table:: Spine and channels
   :header-rows: 1

   * - item
     - derivation
     - value
   * - pin channel width
     - two facing 50 um capture zones
     - 100 um
   * - macro heights in the spine
     - 6 x 191.34 (energy row and five buffers) + 64.36 (table)
     - 1,212.4 um
   * - spine with channels A, B and C
     - 1,212.4 + 3 x 100
     - 1,512.4 um
   * - gaps between SRAM backs (buf1 and buf2, buf3 and buf4)
     - 2 x 5
     - 10 um
   * - left for the energy unit band, gaps and edges
     - 2,188.62 - 1,512.4 - 10
     - 666.2 um
   * - flank width
     - (2,186.88 - 784.48) / 2
     - 701.2 um
   * - energy row width
     - 3 x 416.64 + 2 x 5 (gaps)
     - 1,259.9 um, 238 um into each flank

No two SRAMs abut. Back to back or side by side, two macros' edge shapes
read as one layout in the kit's DRC decks: run r10b's layout, with buf1 on
buf2, buf3 on buf4 and the energy SRAMs touching, had 2,576 Metal2 and 402
Metal1 spacing errors along the shared edges and 520 NW.b1 errors where the
macros' NWells met. A 5 um gap, inside both macros' halos and so free of cell
rows, parts them.

Soft blockages cover the three channels and their mouths, so the global
placer puts no logic into them. With logic in the channels (runs r06 and r07)
nets joined two channels with no path between them but over the macros, and
global routing could not remove its overflow.

The channels belong to the SRAM pin registers. After global placement every
register that captures a DOUT bit of one SRAM, or drives one SRAM's address,
data or enable pins, is moved 20 um from that SRAM's pin edge, beside the pin
it serves, and legalisation packs it there, so it stands within 50 um of the
pin. A register that serves several SRAMs stays where the global placer put
it. The BIST collars' group registers, each comparing four DOUT bits with the
background, are also placed by the global placer, and their compare gates
leave the channels with the other logic. Fixed beside their pins, with their
compare gates kept in the channels, they cut the collar's DOUT wire (run r20:
450 um after clock to DOUT, setup -1.04 ns), but global routing then needed
over 50 rip-up iterations with the collars of channels A and B inside, and
overflowed channel C's mouths with all of them (runs r21 and r22a), so the
release flow leaves them to the placer. Ties, BIST collar cells, antenna
diodes, repair, hold and clock buffers may also stand in the channels. Any
other cell that legalisation would leave in a channel moves to the nearer
mouth first. With the capture flop beside its pin, the DOUT path has 8.681 -
0.260 - 6.74 - 0.35 (setup) = 1.33 ns for about 20 um of wire, so the SRAM
clock needs no lead over the flops.

In the present RTL the five buffer SRAMs have their DOUT capture registers,
64 to a bank, each energy SRAM one input register and the table nine. The
buffer banks share one write-data register, and the other addresses, data
and enables come from registers shared by several SRAMs or through logic, so
107 registers stay outside the channels. The energy and table SRAMs' DOUT
reach logic before any register. Registering every SRAM's inputs and outputs
per SRAM is an RTL change that is not made.

Signals route on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry the
power grid.

Four ECO rounds repair the routed layout on its extracted parasitics, each
repairing what the previous round's routing moved. A round that finds nothing
to repair copies its input. Each round routes again only the nets whose pins
changed or whose cells are new, resized or moved, and the detailed router
keeps every other wire, although its search and repair still moves some
neighbouring wires. The round's global route therefore uses layer adjustments
of 0.50, 0.25, 0.10 and 0.05 on Metal2 to Metal5, below the first global
route's 0.65, 0.40, 0.15 and 0.10, which keep room for a whole detailed
route. With the first route's values run r22's second round ended with three
cells at an overflow of one at channel A's east mouth and stopped. The
round's repair_design takes no buffer under sg13g2_buf_4 and no delay cell,
since it judges its new buffers on the placement estimate. In run r22's
second round, run again, it put an sg13g2_buf_1 at one end of the BIST busy
flag's net with loads 1.1 mm away (0.364 pF, 2.3 ns of slew once routed). The
setup repair sizes cells up, swaps pins and clones gates, and neither inserts
nor removes buffers.

SRAM pins are judged with a wider margin than other nets, with every
extracted capacitance taken at 1/0.75 of its slow-corner value against 1/0.85
for the rest, because their nets run in the crowded channels where a later
round's routing can lengthen them. An SRAM input pin over its slew or
capacitance limit so judged gets an sg13g2_buf_4 of its own 10 um in front of
it in the channel, so that the long wire ends at the buffer. A DOUT pin
(64 fF at most) gets the same buffer, which takes over the loads more than
50 um from the pin and leaves the capture register beside the pin on it. A
round whose routing stops leaves the layout that it started from and says so
in its log.

Two clock edits in each round serve the port budgets and the longest paths.
Sign-off holds every register on a port path to within 0.5 ns of clk_core's
mean clock arrival in func and bist and within 1.2 ns in shift, and the free
register branch is the deepest part of the tree: on run r24f's final layout
spi_ready, the one clk_core register on a func port path (through
spi_miso's enable), was clocked 0.60 ns after the mean and the first flop of
scan chain 2 1.34 ns after it. A round therefore moves each such register
that is later than the mean by more than 0.30 ns (func port paths) or
0.90 ns (scan ports), on the extracted layout with the late derate, from its
leaf net to the deepest net above it, through buffers only, whose loads
arrive within that window and which has fewer than 8 loads. The register
stays in its own branch and behind the same clock gate. After the setup
repair, a register that captures a path still short of the repair's margin
plus 0.15 ns gets a clock buffer of its own ahead of its clock pin
(useful skew): the smallest of sg13g2_buf_1 and the three delay cells whose
slow-corner delay reaches that margin, or else the largest that the limits
allow, provided that the paths it launches
keep the delay plus 0.10 ns of setup slack, its functional data pins the
fast-corner delay plus 0.10 ns of hold slack (the scan input's hold is left
to the hold repair), and its clock stays within the latest
clk_core arrival, so that the tree's insertion and spread do not grow. At
most 200 registers, those with the least slack, are taken in a round.


Clock tree and gating
=====================

The clk_core pad is in the middle of the west side. A trunk runs from it to
the root at the west mouth of channel B. The first level of the tree holds one
gate per lane at its quadrant's branch point, and one each for the replay
path, the energy unit, the scheduler, the clock update and the BIST, and the
scheduler's demand gates for its walk engine, cell builder and table read
register. Gates are sg13g2_slgcp_1 behind ``clock_gate``, with test_mode on
the test enable.

Enable registers are ordinary leaf flops. Their path to a gate near the root
has the period less the gate's advance on the leaves, about 5.5 ns, which is
ample for a registered enable. Clocking the enable registers at the branch
point instead would put them 0.7 to 0.9 ns ahead of the flops they exchange
data with and break the skew target.

Every clk_core sink hangs below one branch cell, and every branch cell sits at
the same depth of the tree. A branch cell is a clock gate, or, for the
free-running flops and the SRAM clock pins, a branch buffer (sg13g2_buf_1,
of about a gate's drive) put in before the tree is built. The tree builder
then makes one small top tree from a buffer beside the pad to the 25 to 30
branch cells, and one subtree below each branch cell. After the tree every
branch cell gets one driver beside it, which drives the wire to its
subtree's root, so that no gate drives a long wire (in run r18 the replay
gate drove 182 fF at 1.15 ns of slew, which cost 1.3 ns of insertion).

Subtrees differ in size, from 51 sinks below the BIST gate to 1,538 below
the scheduler's, and so in depth. Each branch's median sink arrival is
brought up to the latest branch's by the choice of its one driver, from
sg13g2_buf_16 through weaker buffers to sg13g2_dlygate4sd3_1, the slowest
that does not pass the latest branch. No branch gets a chain of delay cells,
so a branch more than one delay cell (about 0.5 ns on its wire) ahead of the
latest stays ahead, and that sets the skew that remains.

Leaf clusters hold at most 8 sinks within 60 um. By slew and capacitance an
sg13g2_buf_4 leaf could drive about 20 flop clock pins (2.75 fF each, about
70 fF with 80 um of wire, under 0.2 ns of slew at the slow corner), but the
kit's Liberty gives every output a default_max_fanout of 8, and sign-off
holds clock buffers to it whatever the SDC sets: with set_max_fanout 20 in
the SDC and max_fanout = 20 in the sign-off configuration the electrical
check still held the tree to 8 (run r18, trial sign-off of the electrical
check only). The SDC therefore sets 8. Levels are sg13g2_buf_8 with no dummy
loads, because sg13g2_buf_16 levels made the tree draw half of the full-load
power (run r10: 48.8 of 95.2 mW). The tree builder gives the first level of
a subtree up to 16 loads, so any clock net over 8 loads is split afterwards
into groups by position, each behind an sg13g2_buf_8, which adds one level
to all its loads. Clock wires longer than 500 um get buffers, because the
builder's estimate let one leaf net run 1 mm and its far flops saw 816 ps of
slew after extraction (run r10).

The builder puts a buffer in the middle of its sinks, and where that falls on
an SRAM the legaliser moves it to the nearest row, often in a channel. Such a
clock buffer, on a macro or in a channel while its loads lie outside both,
moves to the middle of its loads before legalisation. In run r20 a clk_sample
buffer left in channel A drove flops beyond buf_ram0 over 1 mm of wire, and
one clock pin had 258 ps of slew at the typical corner against 150 ps. After
routing, the ECO puts a buffer beside every clock gate's CLK pin that sees
more than 0.3 ns of slew at the slow corner (run r20: 1.93 ns at lane 3's
gate, on a top-tree net of 0.81 pF), and in its second round beside every
register clock pin over 0.18 ns.

The SRAM clock pins are sinks of the free branch, balanced with the flops
inside the skew target, and get no lead. The DOUT capture registers stand
beside their pins (Floorplan), which leaves the DOUT paths 1.3 ns.

spi_sck edges
-------------

The falling-edge SPI flops (the MISO shift register and the first part of
scan chain 7) are clocked through the inverter that synthesis puts on
spi_sck, and the pad's output falls 1.34 ns after its pad at the slow corner
but rises after 0.15 ns. The rising-edge flops get a branch buffer of their
own, and the inverter is sized to sg13g2_inv_4 with a driver like any branch
cell. Delay cells (sg13g2_dlygate4sd3_1) go in front of the rising branch
buffer, one at a time, until its median sink arrival is within half a cell
of the falling branch's. The port registers of both edges then sit near the
mean arrival, in shift as in func.

Insertion delay is at most 3.5 ns from the clk_core pad at the slow corner
(the pad itself takes 0.13 to 0.37 ns), and skew is at most 0.6 ns over every
clk_core sink, SRAM clock pins included. clk_sample has a small tree beside the
west pads, short enough that the 2 ns minimum input delay still meets hold at
the fast corner. clk_spi has a small tree beside the east pads.

At least 90% of all flops sit behind gates. The ungated remainder is the
sample capture, the SPI logic, the register file, the sample buffer writer and
the gate enables. While the search is stopped the lane, energy, scheduler and
update gates are closed, the buffer SRAMs are enabled only for writes and the
energy SRAMs never. Within the lane bank each quadrant's register is gated by
its own lanes, so a partial load in one quadrant leaves the other three
quadrants' fanout still.


Idle and partial-load power
---------------------------

Idle and partial-load power are measured by ``scripts/power_ratios.py`` on the
chip netlist, at the slow corner, with the activity of the testbench's idle,
partial and workload runs. The netlist is simulated in Verilator with cell
models that Yosys writes from the standard-cell Liberty, a latch model of
sg13g2_slgcp_1, and the kit's pad and SRAM models. Each run window, as the run
prints it, is simulated in four parts whose SAIF files are summed, so the
whole window counts and the gated clocks carry their simulated activity.
OpenSTA reads the Liberty of cells, pads and SRAMs, the netlist, its SPEF and
``constraints/func.sdc``, and sums the power of the standard cells alone.
Pads, SRAMs and the nets they drive are left out. The clocks are removed
after the constraints are read, because OpenSTA would otherwise give clock
pins that no clock gate reaches the full clock rate. SRAM outputs are cut,
because activity is not propagated through a macro. The check fails if any
standard-cell pin has no simulated activity. A monitor on every SRAM counts
enabled clock edges in the idle window. The energy SRAMs must never be
enabled, and the buffer SRAMs only for writes.

The first figures come from the placed netlist of run r05, without a clock
tree or parasitics, so they are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - placed netlist
   * - idle standard-cell power
     -
     - 4.164 mW
   * - partial-load power
     -
     - 22.625 mW
   * - full-load power
     -
     - 50.715 mW
   * - idle over full load
     - at most 0.15
     - 0.082
   * - partial over full load
     - at most 0.40
     - 0.446 (missed)
   * - energy SRAM enables in idle
     - 0
     - 0
   * - buffer SRAM reads in idle
     - 0
     - 0

Power and clock gating
======================

Clock gates are ``clock_gate`` instances, an sg13g2_slgcp_1 with test_mode
on its test enable. A unit gate closes its unit while the unit has nothing to
do. Inside the lane bank, the replay path, the register file and the
scheduler, demand gates go further: a register stage is clocked only in the
cycles in which its word is needed by a lane that is searching, or in which
its value changes.
Every enable is a flop output or a small function of flop outputs in the
gate's own clock domain, so it settles well before the gate's latch closes.

Gated registers
---------------

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - open while
   * - ``u_lanes.g_lane[n].u_lane_gate``
     - all registers of lane n
     - 461
     - lane_enable[n]: the lane is busy, loads a cell, swaps at the start of
       a pass, drains its last word or drops a cell after a stop
   * - ``u_lanes.g_quadrant[q].u_quadrant_gate``
     - word register of quadrant q
     - 64
     - quadrant_enable[q]: a lane of the quadrant is busy, holds a loaded
       cell or is being loaded
   * - ``u_lanes.u_stage_gate``
     - load staging (staged_lane, staged_cell, staged_tag)
     - 97
     - load_valid with the search running
   * - ``u_lanes.u_start_gate``
     - run_info
     - 9
     - the cycle in which the first word of a pass leaves the quadrant flags
   * - ``u_lanes.u_finish_gate``
     - res_info, res_block
     - 25
     - the cycle in which the last word of a pass leaves the root register
   * - ``u_lanes.u_record_gate``
     - result select (res_i, res_q, res_tag)
     - 67
     - res_sel differs from its value one cycle earlier, or the lane it
       selects was clocked on the previous edge
   * - ``u_buffer.g_pin[b].u_pin_gate``
     - pin register of buffer bank b
     - 64
     - dout_select[b], the cycle after bank b is read
   * - ``u_buffer.u_replay_gate``
     - replay root word, its flags and replay_block
     - 83
     - replay_clock_on, from the first read of a pass until the root word
       has returned to zero after the last
   * - ``u_buffer.u_write_gate``
     - write buffer word
     - 64
     - wr_valid
   * - ``u_regs.u_write_gate``
     - CONTROL fields (search_enable, dwell_n, lane_limit), THRESHOLD,
       IRQ_MASK, ENERGY_INDEX
     - 70
     - an SPI write request, and the reset
   * - ``u_regs.u_table_gate``
     - table write staging (staged_low, commit_low, chip_high)
     - 73
     - an SPI table write, the adjust cycle that follows a prediction
       write, and the reset
   * - ``u_scheduler.u_walk_gate``
     - the walk engine with its quadratic form and code reducer
     - 1,386
     - walk_clock_enable: the unit gate is open, and the walk is not parked
       or an input that ends the park may change (Scheduler)
   * - ``u_scheduler.u_builder_gate``
     - the cell builder with its multiplier, code reducer and jump-ahead
     - 189
     - builder_clock_enable: the unit gate is open, and the builder is not
       parked or the load window opens on the next edge
   * - ``u_scheduler.u_arbiter.u_read_gate``
     - table read register (read_data)
     - 64
     - read_pending, the cycle in which the table SRAM's output is taken
   * - ``u_energy.u_unit_gate``, ``u_scheduler.u_clock_gate``,
       ``u_update.u_unit_gate``, ``u_mbist.u_bist_gate``
     - the energy unit, the scheduler, the clock update and the BIST
     -
     - the unit's own busy and request terms
   * - ``u_capture.u_hold_gate``, ``u_capture.u_word_gate``
     - sample capture holding register (clk_sample) and word register
     -
     - hold_load, the sample that completes a word, and word_load, the
       cycle the word crosses to clk_core

The register file's gates also open while the core reset is held. Their
registers then take the reset value on a clock edge as well, which matters
where rst_n is low from the start and never falls, as at the start of a
simulation.

The remaining flops run on the free clock: the sample capture's assembly,
the SPI logic, the register file's handshake and status flops (irq, the BIST
flag, the soft reset count, the table and energy request flags), the sample
buffer's reader and writer counters, the SRAM collars, the gate enable
registers, the scheduler's count of open passes and the word flags that run
beside the quadrant registers. They are small, and at least 90% of all flops
sit behind gates.

Replay path
-----------

Each buffer bank's pin register has its own gate. A bank is read in one
cycle of five during a pass, so each pin register is clocked in one cycle of
five, on the edge that takes the bank's data. The root mux reads only the
register selected by pin_select, so the other four may hold old words. The
replay root word has a single gate, which is open during a pass and closed
otherwise, because every searching lane needs every word of the pass.

Quadrant registers and lanes
----------------------------

Quadrant q holds lanes 3q to 3q + 2 (LANES / 4 rounded up). Its word register
is clocked only while one of these lanes searches or is about to, and a lane
is clocked only while it is busy or takes a load. The load staging registers
take load_cell and load_tag only in the cycle of a load, so the load bus to
the lanes is quiet between loads.

The result select registers follow res_sel and the selected lane's record.
A lane's record (res_i, res_q, res_tag) changes only on an edge of the lane's
own clock, so when res_sel holds still and the selected lane was not clocked,
the register would take the same value again and its edge is skipped. The
check uses lane_enable delayed by one cycle, which is exactly the edge on
which the lane's gate last passed a pulse.

Scheduler
---------

The walk engine runs ahead of the cell builder, so it spends most of a pass
holding a cell that the builder has not taken yet, or waiting in S_IDLE for
the next dwell or step. Its gate closes in these parked states. The walk is
parked when it holds an untaken cell in S_SCAN, S_END_TOKEN or S_GROUP_TEST,
waits in S_IDLE, or is stopped, with no product, reduction, form move, table
access or saved word under way. No register of the walk changes in a parked
cycle, except the flag and command registers of the quadratic form. These
follow the frozen walk registers through at most three stages (c_less_one,
the anchor flags, unit_size). The gate therefore closes only after three
consecutive parked cycles in which the unit gate was open, as counted by
park_count.

The enable is a register, so it must rise a cycle before any input that
ends a park can change. Each such input has an earlier sign:

.. list-table::
   :header-rows: 1

   * - input of the walk
     - sign one cycle earlier
   * - cell_taken
     - the builder leaves ST_SCALE or ST_FINISH with its units idle
       (ready_next)
   * - dwell_begin, step_begin
     - the search starts (running_flag without started), or a pass in slot
       95 is due
   * - enable
     - run_request differs from running_flag
   * - table_ack, saved_valid
     - a table access is in flight (the arbiter's busy)

The cell builder is parked in ST_CLOSED with its multiplier, reducer and
jump-ahead idle and no start or load pulse pending. This holds from the end
of a slot's loads until the next load window, which is most of a
partial-load pass. Only window_open ends the park, and it follows pass_timer
reaching LOAD_OPENING by one edge.

Both gates hang from the root, and their enable registers take the unit
gate's enable as a factor, so they pass only edges that the unit gate
passes. Every edge that they drop is one on which no register below them
would change, which keeps the scheduler cycle-exact. The table read register
loads only on the edge after a read, while the read still counts as in
flight, so the unit gate is open on that edge as well.

Partial load
------------

With CONTROL.lane_limit = Lu, walk cells go to lanes 0 to Lu - 1 (see Slot
mapping). At Lu = 3 these are the lanes of quadrant 0 alone, so quadrants 1 to
3 keep their word registers, and lanes 3 to 11 keep their clocks, stopped
through the whole dwell. A confirm group uses lanes 0 to 8 in its slot, and at
Lu = 3 that slot holds no walk cells, so a confirm pass opens quadrants 0 to 2.
The replay root still drives the
data pins of all four quadrant registers, so a stopped quadrant draws the
internal power of those pins (about 0.14 mW each at the slow corner on run
r18), though its clock does not run.

Idle
----

While the search is stopped (running = 0), the lane,
quadrant, load staging, pass record, pin, replay root, energy, scheduler and
update gates are closed. The record select gate stays closed because res_sel
and every lane record hold still. The register file's gates open only for
SPI writes. The buffer SRAMs are enabled only for writes, and the energy SRAMs
are never enabled.

Measurement
-----------

``scripts/power_ratios.py`` reports, beside the ratios of the Power targets
section, each window's standard-cell power split into internal, switching and
leakage power by unit and by clock-tree part. A cell whose name carries no
hierarchy (Yosys and repair cells) belongs to the units of the named cells it
drives, shared out equally. A clock buffer belongs to the free tree if no
gate is above it, else to the subtree of the nearest gate above it, and it is
a leaf when it drives a register or SRAM clock pin directly. Leaf and gated
power is shared out by the units of the sinks below. Pads and SRAMs are listed
apart and are not part of the standard-cell total.


Power grid
==========

Metal1 rails (horizontal) join vertical TopMetal1 straps through via stacks,
and horizontal TopMetal2 straps run over the whole core, SRAMs included. A
TopMetal1 and TopMetal2 core ring is fed by the twelve core supply pads, three
on each side. Its VSS line lies 6 um outside the core and its VDD line outside
that; both are 10 um wide and 5.0 um apart, the kit's recommended space TM2.bR
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, which
the ring's north and south TopMetal2 segments have over their whole length.
pdngen's stubs join the ring on the east and west sides to the
pad ring's supply buses. On the north and south sides each supply pad gets a
stub of its own: a VDD pad's core-side pin on TopMetal2 is met by a TopMetal2
stub from the outer VDD ring, and a VSS pad, whose core-side bus is on
TopMetal1 only, by a TopMetal1 stub that passes under the VDD ring and drops
a via onto the inner VSS ring. Every pad is a source of the IR analysis.
Over
each SRAM a macro grid of horizontal Metal5 straps crosses its upright Metal4
pins VDD!, VDDARRAY! and VSS! and joins TopMetal1. VDDARRAY! covers only the
upper 146 um of a macro placed R0 and the lower part of one placed MX, so the
straps' positions follow each instance's orientation. Elsewhere Metal5 is left
to signals.

Static IR drop is at most 2% per rail at 1.25 times full-load power, which is
1.6% (17.3 mV at 1.08 V) at the full-load workload, with the pads as the only
sources, at the slow corner. The chip is one level, so the whole limit is its
own.


Power targets
=============

Power is standard-cell power at the slow corner, on the final netlist with
parasitics and the workload's activity.

.. list-table::
   :header-rows: 1

   * - state
     - definition
     - limit
   * - full load
     - all 12 lanes searching (lane_limit = 0)
     - reference
   * - partial load
     - lane_limit = 3 (lanes 0 to 2, one quadrant)
     - 40% of full load
   * - idle
     - search stopped, buffer filling, SPI polling
     - 15% of full load

If the lanes draw a fraction L of full-load power and the rest does not change
with the load, partial load is 1 - 0.75L of full load. Meeting 40% needs
L >= 0.8. The routed layouts gave less: run r18's lanes, with their gated
clock subtrees, drew about 0.69 of its 70.25 mW, and its partial load was
48.5%. Partial load therefore uses one whole quadrant, and the rest of the
chip is gated by demand (Power and clock gating), so that it also falls with
the load. On run r20 partial load is 39.0% of full load (24.93 of 63.92 mW),
with the scheduler at 54% and the lane bank's fanout at 50% of their
full-load power.


Test
====

Scan
----

Eight scan chains of muxed-D flops are stitched by placement, from scan_in[k]
to scan_out[k]. No chain crosses a clock domain: six chains hold clk_core
flops, balanced within 5%, one holds clk_sample flops and one clk_spi flops.
No chain ends on the first stage of a synchronizer. In shift each domain's own
pad carries 25 MHz.

Every flop becomes its scan twin (sg13g2_sdfrbpq_1) at the floorplan, with
scan_en on every SCE pin. After global placement the clk_core flops are split
into six vertical strips of equal count, west to east for chains 0 to 5, and
each chain runs from north to south in 40 um bands of alternating direction.
The clk_spi chain holds the falling-edge flops of the MISO shift first, so
every flop shifts exactly once per SCK period. The flow writes each chain's
order to scan_chains.txt in its build folder, and the scan_out mux takes the
last flop of each chain. The six clk_core chains hold 1,726 or 1,727 flops,
the clk_sample chain 137 and the clk_spi chain 116 (run r05). Shift is verified on the final netlist with 0011,
all-ones and all-zeros patterns through every chain.

Memory BIST
-----------

BIST runs March C- on all nine SRAMs in parallel at 115.2 MHz, over 512
addresses: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
The 64x64 wrapper ignores addresses 64 and above. Data is a solid background
per operation (A_BIST_DIN = the background bit in every position). That is
5,120 operations, about 45 us. A_MEN and A_BIST_MEN are held low for one cycle
before and after every change of A_BIST_EN, as the SRAM datasheet requires.

BIST starts only with the search stopped. It holds the buffer writer and
refuses SPI table access while it runs. March C- overwrites every word, so
afterwards the ring counts as empty (block count from 0), and the table holds
zeros, which leaves every channel unloaded.

Verification
------------

The reference model follows this specification bit-exactly. The
self-checking testbench drives only the pins and times the chip from the event
strobes. It prints FIGURE pass_cycles, energy_cycles and update_cycles.

.. list-table::
   :header-rows: 1

   * - run or script
     - covers
   * - workload
     - full load, sustained, satellites in noise, pass and energy figures,
       activity for full-load power
   * - partial
     - partial load, activity for partial-load power
   * - idle
     - search stopped, buffer filling, SPI polling, activity for idle power
   * - spi
     - every register and table word, frame edge cases, collisions at the
       table SRAM
   * - resets
     - each reset alone and together, at minimum length, in mid-traffic and
       in each cycle of a clock crossing, with an access in the first cycle
       after each reset
   * - bist
     - BIST at every phase of the buffer write and against SPI table access
   * - ellipse
     - walk order, shells, search limits, degenerate channels, confirm
       neighbourhoods at the ellipse edge
   * - update
     - confirmations, records, Kalman results, update figure, dwell
       restart
   * - clock ratio
     - clock ratios at both ends of the specified range, repeated and
       skipped blocks
   * - scan shift script
     - every chain on the final netlist
   * - four-state reset script
     - no control output unknown after reset (Icarus)
   * - skew script
     - clk_core insertion and skew at the slow corner
   * - utilization script
     - routed utilization against 52%
   * - gated flops script
     - share of flops behind gates
   * - power ratios script
     - idle and partial-load power against full load

Mutation testing draws 30 mutants over all modules and 20 from the control
logic. The bench catches 26 of 30 and 17 of 20 at 12 lanes (the sign-off
command's mutants check in ``make ci`` at commit ``3d0079e``). The mutants below survive because their effect cannot be
seen at the pins within this specification. They are weaknesses of the
bench, listed here rather than hidden:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the pins cannot show it
   * - scheduler park_count, bit 0 of its increment inverted
     - park_count stays 0, so the walk's demand gate follows the unit gate
       and never closes. The walk then sees every edge the unit gate
       passes, which changes power only, since the gate drops no edge on
       which a walk register would change.
   * - prefix_adder carry_propagate[137] in the form's right sum, held at 1
     - That node's propagate term feeds no later stage and no sum bit.
   * - lane_bank load_hit held at 1 for lane 4
     - It keeps quadrant 1's word register clocked longer. It costs power
       only, because a lane reads the quadrant word only while its demand
       already holds the clock.
   * - mbist_collar background held at 1 (buf_ram4)
     - BIST then writes and expects all ones, so a fault-free macro still
       passes. A defective macro is needed to see it.
   * - lane active held by a stuck word_valid (lane 10)
     - Only the lane's clock enable changes, because no valid word arrives
       between a pass's last word and the next start.
   * - walk_engine left_guess, bit 5 inverted in its test against first_column
     - The test picks the column from which a row's search starts. The search
       then moves one column at a time to the same first inside column, so
       only the cycles of the walk change, too few to delay a pass start in
       the ellipse run's late-pass case.
   * - walk_engine band_high, its load condition held at 1
     - The band's top is then loaded in every cycle of the state that
       computes it instead of only at the state's exit. The last load is the
       same value, so the band and the walk are unchanged.

The write_seen mutant of spi_slave, which earlier runs listed here, is
caught by the SPI run's check with the core and sample clocks stopped 4 to 9
cycles after a table write, which is outside the specified timing.

Coverage of the RTL by the twelve runs is 99.02% of lines and 97.92% of
branches (the sign-off command's coverage check at commit ``d1a970e``). The rest is unreachable defaults, saturations that need long
strong-signal dwells, the clock update's limits on P and the gain, a defective
SRAM, and walk corner cases (a confirming channel with D <= 0, a saturated row
limit, a candidate more than 4,352 units from the centre).


References
==========

* IS-GPS-200, Table 3-Ia, C/A code phase assignments.
* "UWB Using Programmable Logic", Faculdade de Engenharia da Universidade do
  Porto, section 2.2.2 (Gold codes), section 2.2.3 (Rake receiver topology)
  and section 3.2.2 (receiver module architecture).
