====================
Kladno-ACQ interface
====================

Kladno-ACQ takes 2-bit complex samples from an RF front end and is run by a
navigation processor over SPI. The processor loads each channel's prediction
and covariance into the channel table, sets the clock state and the search
parameters, and starts the search. Confirmed peaks come back as table records
and raise irq. Eight event strobes on scan_out let a board or testbench time
the chip at its pins.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 40

   * - port
     - direction
     - timing
     - function
   * - clk_core
     - in
     - 115.2 MHz
     - core clock
   * - clk_sample
     - in
     - 19.2 MHz
     - sample clock, forwarded by the front end with the samples
   * - sample_i[1:0], sample_q[1:0]
     - in
     - change 2 to 24 ns after a clk_sample rise, taken on the next rise
     - one complex sample per clk_sample cycle
   * - rst_n
     - in
     - asynchronous
     - chip reset, active low
   * - spi_sck
     - in
     - 10 MHz or slower
     - SPI clock, mode 0
   * - spi_cs_n
     - in
     - SPI timing below
     - frame select, active low
   * - spi_mosi
     - in
     - SPI timing below
     - data from the processor
   * - spi_miso
     - out, tri-state
     - SPI timing below
     - data to the processor, driven only while spi_cs_n is low
   * - irq
     - out
     - asynchronous
     - high while any FOUND bit enabled in IRQ_MASK is set
   * - scan_out[7:0]
     - out
     - asynchronous in func
     - event strobes in func, scan chain outputs in shift
   * - scan_in[7:0], scan_en
     - in
     - shift only
     - scan chain inputs and shift enable, held low outside shift
   * - test_mode
     - in
     - static
     - 1 in shift, 0 otherwise

A sample bit 1 is the sign (1 = negative) and bit 0 the magnitude (1 = 3,
0 = 1), so a sample value is -3, -1, +1 or +3.

irq is registered in clk_core and follows FOUND and IRQ_MASK one cycle later.

The port budgets assume the board conditions below. Every output pad drives
10 pF, and every input arrives with a 1 ns transition.
In shift, scan_out[k] is the output of scan chain k.


Event strobes
=============

In func each scan_out bit toggles once per event. A one-cycle pulse would be
lost in the output pad's slew of 6 to 14 ns.

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - 0
     - pass start
   * - 1
     - last replay word of a pass enters the replay root register
   * - 2
     - pass energies written and tested (last energy write issued)
   * - 3
     - candidate record written
   * - 4
     - confirmed peak
   * - 5
     - clock update done
   * - 6
     - BIST done
   * - 7
     - dwell step done (the pass of slot 95 has started)

The testbench's figures are measured between strobes in clk_core cycles:
pass_cycles between successive toggles of bit 0, energy_cycles from bit 1 to
bit 2, and update_cycles from bit 4 to bit 5.


SPI
===

SPI runs in mode 0. Data is sampled on the rising edge of spi_sck and shifted
on the falling edge, most significant bit first. spi_cs_n low opens a frame
and high ends it.

.. list-table:: Write frame
   :header-rows: 1

   * - byte
     - MOSI
     - MISO
   * - 0
     - 0x02
     - status
   * - 1
     - register address
     - 0x00
   * - 2 to 5
     - data, bits 31:24 first
     - 0x00

.. list-table:: Read frame
   :header-rows: 1

   * - byte
     - MOSI
     - MISO
   * - 0
     - 0x03
     - status
   * - 1
     - register address
     - 0x00
   * - 2
     - ignored (dummy byte)
     - 0x00
   * - 3 to 6
     - ignored
     - data, bits 31:24 first

The status byte is 0x80 when the chip is ready, which means the core is out of
reset and the SPI frame logic has left its reset. It is 0x00 otherwise, and
such a frame writes nothing and returns zeros. A frame with any other command
byte does nothing and returns zeros after the status. Bytes after the last
data byte are ignored, and MISO is 0 during them.

A write is committed once, on the 48th SCK rise, even if spi_cs_n rises on
the SCK fall right after it. A frame that ends before the 48th rise writes
nothing. A read is requested on the 16th SCK rise, after the address byte, and
reads the register once. Reads have no side effects. Frames take effect in the
order they were sent, so a read returns the result of every write committed
in an earlier frame.

.. list-table:: SPI timing at the pins
   :header-rows: 1

   * - parameter
     - min
     - max
   * - SCK period
     - 100 ns
     -
   * - SCK high time, SCK low time
     - 50 ns
     -
   * - MOSI and spi_cs_n change after an SCK fall
     - 0 ns
     - 40 ns
   * - spi_cs_n fall to first SCK rise
     - 100 ns
     -
   * - SCK fall after the last rise to spi_cs_n rise
     - 0 ns
     -
   * - spi_cs_n high between frames
     - 100 ns
     -
   * - rst_n rise to spi_cs_n fall of a frame that is to be served
     - 100 ns
     -
   * - MISO valid before the SCK rise on which it is sampled
     - 36 ns
     -

MISO changes on SCK falls, and its first bit (status bit 7) follows spi_cs_n
falling. The 40 ns input delay is measured from the SCK fall on which the
processor shifts, which is what mode 0 gives at 10 MHz.

The dummy byte gives the core time to fetch read data. The data must reach
the SPI clock domain two SCK rises before the 24th, which leaves 7 SCK periods
(700 ns, 80 clk_core cycles at 10 MHz) from the request. A register read is
answered within a few cycles, a table read after at most 16 cycles of waiting
for the table SRAM, and an ENERGY_DATA read after at most the rest of an
energy window (48 cycles), so every read is answered in time at 10 MHz. A read
answered late would return zeros.

A frame whose spi_cs_n falls within 100 ns after rst_n rises is either served
in full or answered not ready to its end. It is never decoded from its middle.


Registers
=========

Registers are 32 bits at 8-bit addresses. Unmapped addresses read 0 and
ignore writes. Bits outside the listed fields read 0 and ignore writes, and
20-bit fields are not sign-extended.

.. list-table::
   :header-rows: 1
   :widths: 10 15 8 14 53

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x4B51_0C01 (bits 15:8 give LANES, 12)
     - chip identifier
   * - 0x01
     - STATUS
     - R
     - 0
     - [0] running, [1] bist_busy, [2] bist_done, [3] bist_pass,
       [4] ring_ready, [5] update_busy, [31:16] newest complete block
   * - 0x02
     - CONTROL
     - RW
     - 0x0000_0100
     - [0] search_enable, [1] soft_reset (write 1, reads 0), [2] bist_start
       (write 1, reads 0), [12:8] dwell N, [20:16] lane_limit
   * - 0x03
     - THRESHOLD
     - RW
     - 0
     - energy threshold, unsigned
   * - 0x04
     - FOUND
     - R/W1C
     - 0
     - [15:0] found channels
   * - 0x05
     - IRQ_MASK
     - RW
     - 0
     - [15:0] channels that raise irq
   * - 0x06
     - FLAGS
     - R
     - 0
     - [15:0] enabled channels skipped because D <= 0 at the last dwell
       start, [31:16] confirming channels
   * - 0x07
     - CLK_BIAS
     - RW
     - 0
     - bias correction, signed, 1/4096 chip
   * - 0x08
     - CLK_DRIFT
     - RW
     - 0
     - drift correction, signed, 31.25/256 Hz
   * - 0x09
     - CLK_P11
     - RW
     - 0
     - [19:0] clock code variance, unsigned
   * - 0x0A
     - CLK_P12
     - RW
     - 0
     - [19:0] clock code-Doppler covariance, signed
   * - 0x0B
     - CLK_P22
     - RW
     - 0
     - [19:0] clock Doppler variance, unsigned
   * - 0x0C
     - CLK_BLOCK
     - RW
     - 0
     - [15:0] block at which the clock state holds
   * - 0x0D
     - CLK_NOISE
     - RW
     - 0
     - [15:0] QB, [31:16] QD, process noise per block, unsigned
   * - 0x0E
     - BIST_RESULT
     - R
     - 0
     - [8:0] fail per macro: [4:0] buffer SRAMs 0 to 4, [7:5] energy SRAMs
       0 to 2, [8] table SRAM
   * - 0x0F
     - ENERGY_INDEX
     - RW
     - 0
     - [10:0] cell index c for ENERGY_DATA
   * - 0x10
     - ENERGY_DATA
     - R
     - n/a
     - energy word of cell ENERGY_INDEX
   * - 0x80 to 0xFF
     - TABLE
     - RW
     - not reset
     - table word w = address[6:1], half = address[0]

The clock registers use the units of the table words: P11 in (1/16 chip)^2,
P12 in (1/16 chip)(31.25 Hz), P22 in (31.25 Hz)^2, and QB and QD in the units
of P11 and P22 per block.

STATUS
------

running is 1 while the search starts passes. It rises one cycle after
search_enable = 1, ring_ready = 1 and no BIST hold are all true, and the first
pass starts a pass time (1,200 cycles) or more later. When
search_enable is cleared no further pass starts, and running falls after the
energies of the pass in progress are written. A later start begins a new dwell
from shell 0. Stopping leaves candidates, confirming channels and FOUND as
they are.

bist_busy is 1 while BIST runs. bist_done is set when BIST finishes and
cleared when the next BIST starts. bist_pass is valid while bist_done is 1
and is 1 when no macro failed. ring_ready is 1 once a block is complete after
the ring was last emptied. update_busy is 1 while a clock update runs. The
newest complete block reads 0 until ring_ready is set.

CONTROL
-------

A write sets every field, so the fields that are to stay must be written with
their current values. A dwell of 0 is stored as 1 and a dwell above 20 as 20.
lane_limit 1 to LANES sets the number of lanes the walk uses, and 0 or a value
above LANES selects all of them. soft_reset starts the 4-cycle search reset.
bist_start is accepted only if search_enable is 0 both in the register and in
the written value, running is 0, update_busy is 0, the last pass's candidate
and peak records are written and no BIST runs, and is ignored otherwise.

FOUND
-----

A bit is set when its channel's peak is confirmed. Writing 1 clears it and
returns the channel to the walk from the next dwell start, which falls at the
start of the pass of slot 95 of a dwell's last step (strobe 7), or when
running rises for the first dwell (specification, Search limits and the shell
walk). A clear after that point takes effect from the dwell after. Writing 1
to a bit that
is 0 has no effect, and a bit that is set in the same cycle stays set.

ENERGY_DATA
-----------

ENERGY_DATA returns the energy word of cell c = slot x LANES + lane as last
written. A read during an energy window waits until the window ends and then
returns the value written in it. Indices of 1,536 and above read 0, and cells
not written since power-up read whatever the SRAM holds.


Table words
===========

The table holds four 64-bit words per channel, word w = 4ch + k for channel
ch (0 to 15). TABLE address 0x80 + 2w reads or writes bits [31:0] of word w,
and 0x80 + 2w + 1 bits [63:32]. A write of a low half is staged in one
staging register shared by all words (reset 0). A write of a high half writes
the whole word, the written high half with the staged low half. A read reads
the whole word in one access and returns the half addressed.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - k
     - name
     - fields
   * - 0
     - PREDICTION
     - [15:0] code, [31:16] Doppler, [47:32] block at which the prediction
       holds, [52:48] PRN - 1, [63] enable
   * - 1
     - COVARIANCE
     - [19:0] a, [39:20] b (signed), [59:40] c
   * - 2
     - RECORD
     - [15:0] code, [31:16] Doppler, [63:32] energy
   * - 3
     - RECORD_BLOCK
     - [15:0] block, [16] found

.. list-table:: Units
   :header-rows: 1

   * - quantity
     - format
   * - code phase
     - 16 bits unsigned, 1/16 chip, 0 to 16,367 (1,023 chips), arithmetic mod
       16,368
   * - Doppler
     - 16 bits signed, 31.25 Hz (a 500 Hz bin is 16 units)
   * - block
     - 16 bits, counts blocks of 1,200 words since the ring was last emptied,
       wraps
   * - a
     - code variance, 20 bits unsigned, (1/16 chip)^2
   * - b
     - code-Doppler covariance, 20 bits signed, (1/16 chip)(31.25 Hz)
   * - c
     - Doppler variance, 20 bits unsigned, (31.25 Hz)^2

A code phase C means that the first sample of a block lines up with chip C/16
of the PRN's code. Chip 0 is the chip produced when both code registers hold
all ones.

When word 0 is written, the core stores the code less round(CLK_BIAS / 256)
mod 16,368 and the Doppler less round(CLK_DRIFT / 256), with round(x / 256) =
floor((x + 128) / 256), using the correction in force in the cycle of the
write. The search is then centred on the loaded value. Reads return the stored
value. A code of 16,368 or more must not be written.

RECORD and RECORD_BLOCK hold the channel's candidate with found = 0 while it
confirms, and its confirmed peak with found = 1 once its FOUND bit is set.
The code and Doppler are those of the searched cell, the energy is its sum
over the dwell, and the block is the one its last counted pass replayed. The
record does not change while the FOUND bit is set.


Shared resources and ordering
=============================

Table SRAM
----------

Four requesters share the table SRAM. In priority order they are the
scheduler's walk (burst reads of prediction, covariance and candidate words),
SPI, the clock update (reads of the found channel's words 0 and 1) and the
energy unit (candidate and peak records). An SPI access waits at most 16
cycles. Every 64-bit word is read or written in one access.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - SPI access and walk reads in the same cycle
     - the walk goes first, and the SPI access follows within 16 cycles
   * - SPI write to word 0 or 1 of a channel while running = 1
     - the word is stored and only that channel leaves the dwell in
       progress. Its cells issued after the write stay idle in their slots
       and lanes, the other channels' search and confirm dwells go on, and
       the channel rejoins the walk at the next dwell start. The table
       arbiter reads the old word before the write, so such a write takes
       two table accesses. Once search_enable is cleared it takes one, also
       while running is still 1.
   * - SPI write to word 1 of a second channel within one dwell, both in
       the walk at the dwell start
     - the word is stored and the dwell in progress ends with its current
       step. The walk cells issued after the write stay idle for the rest of
       that step, and confirm groups go on. In the dwell's final step only
       the cells loaded before the write can give candidates, and after an
       earlier step the dwell records none.
   * - SPI write to word 2 or 3
     - the word is stored and the search goes on. The first detection of a
       channel in a dwell's final step is written to its record whatever
       word 2 holds, and later detections of that dwell are compared with
       the recorded energy, so a stored energy from before the dwell never
       blocks a candidate. These words should still be written only for a
       channel that is found or not enabled.
   * - SPI read of a record word while the energy unit updates it (candidate
       or peak record)
     - the read returns the half of either the old or the new word, never a
       mix. Two reads of one word's halves can straddle a write, so a record
       is read while its FOUND bit is set.
   * - SPI write and energy unit write to one word in the same cycle
     - SPI goes first, and the energy unit's value remains
   * - clock update read and SPI write of the same word
     - the order is free, and the update uses the old or the new word
   * - prediction write while a clock update finishes
     - the order is free, and the stored value uses the correction in force
       in the cycle of the write
   * - any table access during BIST
     - refused from the cycle the BIST start is accepted until BIST is done.
       Writes are dropped, a TABLE write of either half too, so the staging
       register keeps its value, and reads return 0.

Other resources
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - SPI write to a clock register while a clock update runs
     - the order is free, and the register ends with either value
   * - SPI read of a clock register while a clock update runs
     - the read returns the old or the new value of that register. A
       consistent set of clock registers is read as described in the
       integration notes.
   * - ENERGY_DATA read during an energy window
     - waits for the window to end (see ENERGY_DATA)
   * - ENERGY_DATA read during BIST
     - returns 0
   * - BIST and the buffer writer
     - the writer is held and arriving samples are dropped. The ring is
       emptied when BIST ends.
   * - search_enable set while BIST runs
     - the search starts after BIST, once a new block is complete
   * - FOUND write of 1 as the same bit is set
     - the bit stays set

Resets during transfers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reset
     - outcome
   * - rst_n falls during a frame
     - the frame writes nothing that is not already committed, and a
       committed write that the core has not yet taken is cleared with the
       core. MISO stays driven while spi_cs_n is low and returns zeros. After
       rst_n rises, the rest of the frame is ignored, and the next frame after
       spi_cs_n has been high is served.
   * - spi_cs_n rises during a frame
     - the frame ends. A write committed on the 48th rise is performed exactly
       once, an earlier end writes nothing, and a read has no effect.
   * - soft reset during SPI traffic
     - frames go on and registers keep their values. Table and ENERGY_DATA
       accesses wait for the 4-cycle reset to end and are then performed. An
       access cut by the reset is repeated with the same data, so it takes
       effect once.
   * - rst_n during BIST
     - BIST stops and the table is left with test patterns, so it must be
       reloaded
   * - soft reset during BIST
     - BIST goes on
   * - soft reset during a clock update
     - the update is abandoned and the clock state is cleared

Rules for the processor
-----------------------

* A prediction or covariance write while the search runs restarts only its
  own channel, which is searched again from the next dwell start. Between
  writes to one channel leave at least one dwell and confirm time, 2N ms, or
  that channel is never confirmed.
* While the search runs, write the covariance of at most one channel in the
  walk per dwell. A second one ends the dwell of every channel, as a clock
  update does.
* Write the clock registers before the predictions, because a prediction
  write removes the correction in force.
* Write the clock registers only while running = 0 and update_busy = 0. A
  clock register write during a search leaves the energies of the dwell in
  progress undefined.
* Change dwell and lane_limit only while running = 0.
* Never set CLK_BLOCK newer than the newest complete block.
