=================
Integration notes
=================

Kladno-ACQ sits between the RF front end, which supplies 2-bit I and Q samples
with their clock, and the navigation processor, which runs it over SPI. These
notes cover what a board and its software need to bring the chip up and use
it. Each pad's position and its function in every mode are in the Pinout,
which is generated from the layout, and every register is in the interface
description.


Pads and supplies
=================

The core runs from VDD at 1.2 V (1.08 to 1.32 V) and the pad ring from IOVDD
at 3.3 V (3.0 to 3.6 V). These are the ranges the chip is timed over. Signal
levels at every pad are those of IOVDD. All 20 supply pads must be connected:
six VDD and six VSS for the core, spread over the four sides, and one IOVDD and
one IOVSS per side for the pad ring.

Every one of the twelve core supply pads joins the core ring: the east and
west pads through the ring's stubs to the pad ring's supply bus, the north
and south pads through stubs of their own. The static IR drop is analysed
with all twelve as its sources.

.. list-table:: Static IR drop of the core grid
   :header-rows: 1

   * - rail
     - drop
     - limit
     - run
   * - VDD
     - 0.56% (6.00 mV)
     - 1.6%
     - r23 (release), sign-off ir, twelve sources
   * - VSS
     - 0.42% (4.58 mV)
     - 1.6%
     - r23 (release), sign-off ir, twelve sources

The drop is computed at the slow corner with the power of the full-load
workload. The limit of 1.6% is the specification's 2% at 1.25 times full load.
Run r20 gave 0.54% and 0.45%; run r17, with only the six east and west pads as sources, gave 0.76% and
0.57%. The layout holds no decoupling cells, since
the gaps between cells are filled with sg13g2_fill_1 and sg13g2_fill_2 alone,
so the core's supply current steps must be met by decoupling on the board or
in the package, close to the VDD and VSS pads.

spi_miso is a tri-state 16 mA output that drives only while spi_cs_n is low,
so the chip can share an SPI bus. irq and scan_out are 4 mA outputs. In the
application test_mode, scan_en and scan_in[7:0] are tied low, and scan_out
may be left open or used to time the chip.


Board conditions
================

The constraints time every mode under the board conditions below. There is no
driving cell on any input.

.. list-table::
   :header-rows: 1

   * - condition
     - value
     - constraint
   * - transition at every input pad
     - 1 ns
     - set_input_transition 1.0
   * - load on irq and scan_out
     - 10 pF
     - set_load 10.0
   * - load on spi_miso
     - 9.7 pF
     - set_load 9.7
   * - on-chip variation
     - 5%
     - set_timing_derate 0.95 and 1.05

The delay tables of the output pads are indexed by the total capacitance on
the pad pin, which is the board load plus the pad's own pin capacitance. For
spi_miso (sg13g2_IOPadTriOut16mA) the kit's Liberty gives the values below.

.. list-table:: sg13g2_IOPadTriOut16mA pad pin
   :header-rows: 1

   * - corner
     - load range of the delay tables
     - pin capacitance
     - max_capacitance
   * - slow_1p08V_3p0V_125C
     - 1 to 10 pF
     - 0.249 pF
     - 2.215 pF
   * - typ_1p2V_3p3V_25C
     - 1 to 10 pF
     - 0.241 pF
     - 4.214 pF
   * - fast_1p32V_3p6V_m40C
     - 1 to 10 pF
     - 0.235 pF
     - 6.496 pF

The characterization therefore covers a board load on spi_miso of up to about
9.75 pF at every corner, and the board must keep the load on spi_miso at or
below 9.7 pF, which the constraints assume. The layouts up to run r18 were
signed off against 10 pF, which put 10.25 pF on the pad pin, beyond the
tables. The max_capacitance values lie well below 10 pF, and sign-off holds the pad pins
that face the board to their tables' range instead. irq and
scan_out use sg13g2_IOPadOut4mA, whose tables also span 1 to 10 pF and whose
pad pin has no capacitance of its own, so 10 pF lies on the tables' edge.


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


SPI timing at the pins
======================

The SPI timing that the processor must meet is given in the interface
description (SPI, SPI timing at the pins). The constraints model it with
clk_spi defined on spi_sck at 100 ns and 3 ns of setup uncertainty. The
input delays of spi_mosi and spi_cs_n count from the SCK fall, 0 to 40 ns,
so spi_mosi taken on the next rise has 10 ns at the pin, 7 ns after the
setup uncertainty. spi_cs_n to spi_miso (status bit 7) is bounded by 140 ns,
the 40 ns input delay and the 100 ns from the spi_cs_n fall to the first SCK
rise, and spi_cs_n to the ready synchronizer in clk_core by 48.68 ns (the
input delay and one clk_core period).

.. list-table:: SPI slack in ns, run r45 (make spi-timing: hand-off netlist, sign-off extraction of each corner, func constraints)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - at the pins
     - constraint
     - slow
     - typical
     - fast
   * - spi_mosi changes 0 to 40 ns after an SCK fall
     - input delay 0 to 40 ns from the SCK fall
     - setup 7.27, hold 47.76
     - setup 6.92, hold 48.52
     - setup 6.77, hold 48.96
   * - spi_cs_n changes 0 to 40 ns after an SCK fall
     - input delay 0 to 40 ns from the SCK fall
     - recovery 4.38, removal 1.07
     - recovery 5.26, removal 0.47
     - recovery 5.77, removal 0.16
   * - spi_miso valid at least 36 ns before the SCK rise that samples it
     - output delay 36 ns (max) and 0 ns (min) from the SCK rise
     - valid 9.58 ns after the SCK fall, slack 1.42
     - valid 6.14 ns, slack 4.86
     - valid 4.33 ns, slack 6.67
   * - status bit 7 on spi_miso follows the core's ready level
     - at most 44.68 ns from clk_core to spi_miso
     - 2.35
     - 4.86
     - 6.07
   * - status bit 7 on spi_miso after the spi_cs_n fall
     - at most 140 ns from spi_cs_n to spi_miso
     - 52.87
     - 55.79
     - 57.27
   * - spi_cs_n into the ready synchronizer
     - at most 48.68 ns from spi_cs_n to clk_core
     - 6.75
     - 7.19
     - 7.48

Every SPI slack is positive at every corner. spi_cs_n reaches the
asynchronous resets of the SPI registers, so its figures are recovery and
removal. The worst recovery check is at a shift_in register, and the worst
removal at the started register, which is clocked on the SCK fall. The
spi_mosi hold figures are large because the data changes after an SCK fall
and is taken on the next rise. The spi_miso figures include the pad at the
assumed 10 pF, so they rest on the extrapolation described under Board
conditions.

The r45 figures, which equal those of r44's final netlist, come from
``make spi-timing`` on r45's views, and r45 is not signed off. ``make spi-timing`` runs
scripts/views/spi_timing.tcl in one OpenSTA session for each corner on the
hand-off netlist with that corner's sign-off SPEF and the func constraints.
Each corner's figures go to spi_timing_CORNER.txt in SPI_DIR (VIEWS_DIR unless
given), and the target fails when a slack is negative or a path is not found;
tests/cases/spi_timing_tight_bound.sdc, whose spi_cs_n to spi_miso bound is
5 ns, makes it fail. Release 1.0 (run r23) was timed with the input delays
counted from the SCK rise, which gave spi_mosi 50 ns more setup slack than
the interface leaves; counted from the fall its slow-corner setup slack was
3.64 ns.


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

A prediction or covariance write while the search runs takes only its own
channel out of the dwell in progress, and that channel is searched again from
the next dwell start. Between writes to one channel at least one dwell and
confirm time (2N ms) must pass, or that channel is never confirmed. While the
search runs, the covariance of at most one channel in the walk is written per
dwell, because a second one ends the dwell of every channel, as a clock update
does. The clock registers are written only while running = 0 and
update_busy = 0, and dwell and lane_limit only while running = 0. RECORD and
RECORD_BLOCK are written only for a channel that is found or not enabled,
because the energy unit compares its candidates with the stored energy, and
a code of 16,368 or more is never written. These rules are those of the
interface description (Shared resources and ordering). The r18 layout was
built before the restart became per channel, and in it any prediction or
covariance write during a search ends the dwell of every channel.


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

.. list-table:: Power at the slow corner, run r45 (make power; r44 gave the same figures)
   :header-rows: 1

   * - mode
     - standard cells
     - internal
     - switching
     - leakage
     - SRAMs (estimate)
     - ratio to full load
     - limit
   * - idle
     - 4.611 mW
     - 2.948 mW
     - 1.572 mW
     - 0.091 mW
     - 0.040 mW
     - 7.27%
     - 15%
   * - partial load
     - 24.584 mW
     - 16.251 mW
     - 8.242 mW
     - 0.091 mW
     - 1.380 mW
     - 38.77%
     - 40%
   * - full load
     - 63.407 mW
     - 44.267 mW
     - 19.047 mW
     - 0.092 mW
     - 1.390 mW
     -
     -

The ratios count standard cells alone. In idle no energy SRAM was enabled and
no buffer SRAM was enabled without a write, which meets the specification's
idle SRAM rule. The clock tree takes 2.75, 9.34 and 22.27 mW of the three
windows. With SRAMs and pads the chip draws 4.67, 26.00 and 64.84 mW (the
SRAM share estimated); at full load that is about 60 mA from VDD at 1.08 V.
These figures use the nominal extraction of the layout, and the SRAM power
is an estimate because the SRAM Liberty gives a fixed energy for each access.
Release 1.0 (run r23) gave 8.42% and 39.15% of 63.871 mW, and run r18 10.2%
and 48.5% (partial load missed) of 70.252 mW.

With lane_limit = 3 the walk uses lanes 0 to 2, one quadrant of the lane bank,
and the other quadrants stay gated. Confirm groups always use lanes 0 to 8,
so a confirm pass opens quadrants 0 to 2 (its slot then holds no walk cells),
and partial load rises while a channel confirms. The chip has no sleep mode.
Its clocks keep running while idle and only the gated units stop.


Hand-off
========

The hand-off views are built by make from a finished layout build and are not
kept in the repository. Each view is read back by its own tool, and a view
that is missing or cannot be read fails the build. The figures read back are
those of run r45, from ``make views SIGNOFF_OUT=build/signoff/spef``, where
that folder holds the sign-off command's extraction of r45's layout alone
(``--only parasitics``). r45 is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 12 24 28 36

   * - view
     - file
     - made by
     - read back on r45
   * - GDS
     - kladno_chip.gds
     - the flow's stream-out, with pad ring, bond pads, the kit's seal ring
       and metal and active fill
     - KLayout: top cell kladno_chip, 2,912.640 x 2,914.380 um, 58 layers,
       329 cells
   * - LEF
     - kladno_chip.lef
     - OpenROAD write_abstract_lef
     - OpenROAD read_lef: 2,912.64 x 2,914.38 um, 34 pins on 50 bond pads,
       obstructions on Metal1 to TopMetal2
   * - Liberty
     - kladno_chip_slow.lib, kladno_chip_typ.lib, kladno_chip_fast.lib
     - OpenROAD write_timing_model in func
     - OpenSTA read_liberty: cell kladno_chip with its 30 signal ports and 37
       timing arc sets at each corner
   * - netlist
     - kladno_chip.v, kladno_chip_pg.v (with supply pins)
     - the flow's final netlists
     - OpenROAD read_verilog and link_design: 688,638 instances, 90,283 nets
   * - SPEF
     - kladno_chip_slow.spef, kladno_chip_typ.spef, kladno_chip_fast.spef
     - the sign-off extraction
     - OpenSTA read_spef: every net inside the pad ring annotated
   * - SDC
     - kladno_chip_func.sdc, kladno_chip_shift.sdc, kladno_chip_bist.sdc
     - the constraints of each mode with their sources inlined
     - OpenROAD read_sdc on the netlist: clk_core 8.6806 ns, clk_sample
       52.0833 ns and clk_spi 100 ns in func and bist, 40 ns each in shift
   * - pinout
     - Pinout
     - generated from the layout database
     - 50 pads, each function checked against the constraints of its mode
   * - power
     - power_summary.txt and the reports of each window
     - the testbench's idle, partial and workload runs on the netlist
     - see Power reports

GDS
---

The GDS is the flow's sign-off stream-out, copied unchanged. It holds the
whole die, seal ring included, as one top cell.

LEF
---

The abstract gives the outline, one pin for each signal port and one for each
supply (VDD and VSS with six bond pads each, IOVDD and IOVSS with four), all
on TopMetal2 bond pads of 70 um. Every layer that carries shapes is obstructed
from 70 um to 2,842 um in x and to 2,844 um in y, which is all of the die
inside the seal ring, bond pads included, because the chip is bonded and not
routed to. The seal ring is added at stream-out and is not in the abstract.
spi_miso is listed as OUTPUT, without TRISTATE, as in the layout database.

Liberty
-------

Each corner's model is written in an OpenROAD session of its own, because
with several corners loaded every model takes the slow corner's delays. The
session reads the hand-off netlist, the SPEF of its corner and the func
constraints with propagated clocks. The board's input transition and load are
left out of those constraints, because through the clock pads they enter
every arc (with them, the clk_core insertion delay of the slow model grows by
0.6 ns). Setup and hold are therefore single values for ideal edges at the
pads, and output delays are tabulated over 1 to 10 pF.

A model covers what the func constraints time: setup and hold at the sample
and SPI inputs, the rst_n setup, clock to output at spi_miso, irq and
scan_out, the spi_cs_n enable of spi_miso and the insertion delay of each
clock. scan_in, scan_en and test_mode are held by case analysis in func and
have no arcs. There is no model of shift or bist.

Netlist
-------

The netlists are the flow's final Verilog without and with supply pins. In
the second, fill and antenna cells connect VDD and VSS, which their Liberty
views do not list, so linking it warns once for each such pin. The read-back
accepts that warning for supply pins alone.

SPEF
----

The SPEF of each corner is the sign-off extraction of the layout, taken from
the sign-off run's output. It is copied only if that run's report names the
digest of the same layout database. For r45 it comes from a sign-off run
with --only parasitics on r45's build, which extracted the routed database once
with OpenRCX and the kit's IHP_rcx_patterns.rules. The slow and fast files are
that extraction with its capacitances scaled by 1.12 and 0.88 through C_UNIT,
and the typical file is the extraction itself. The flow's own final.spef is
the same nominal extraction. The 30 nets from the bond pads to the pad cells
join by abutment and carry no wire, so they have no parasitics.

SDC
---

Each mode's file is its constraint file with every sourced file inlined in
place, headed by ``set ::clock_tree_built 1`` so that the clocks are
propagated, as at sign-off. Loops and expressions stay in Tcl, as in the
sources. The timing models use a further copy of func without the board
conditions, which is kept beside the views as model_func.sdc.

Power reports
-------------

The power reports come from scripts/power_ratios.py. It simulates the
testbench's idle, partial and workload runs on the final netlist, and OpenSTA
computes the power of each window at the slow corner with the nominal
extraction of the layout. The idle and partial ratios count standard cells
alone. power_summary.txt gives for each window the total, its split into
internal, switching and leakage power, the SRAMs and pads, the ratios against
15% and 40% and the idle SRAM rule, and lists the collected reports.
breakdown.txt splits the standard-cell power of each window by unit and the
clock tree by clock and part, and report_power's own report of each window is
kept beside it. The SRAM Liberty gives a fixed energy for each access at
every corner, so every figure that includes the SRAMs is marked as an
estimate. make power fails when a ratio or the SRAM rule misses. On run r45
it passes, and on run r18 it failed on the partial ratio (48.5%).

Rebuilding
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``make views BUILD=build/NAME SIGNOFF_OUT=build/signoff/RUN``
     - every view in VIEWS_DIR (build/NAME/views unless given), then the
       read-back, whose results go to readback.txt and the tools' output to
       readback.log
   * - ``make spi-timing BUILD=build/NAME``
     - the SPI figures of each corner in SPI_DIR (VIEWS_DIR unless given), as
       spi_timing_slow.txt, spi_timing_typ.txt and spi_timing_fast.txt
   * - ``make power BUILD=build/NAME``
     - the power run in POWER_DIR (build/NAME/power unless given) and its
       power_summary.txt
   * - ``make pinout BUILD=build/NAME``
     - doc/pinout.rst
   * - ``python3 scripts/views/check_views.py --file KIND=PATH``
     - the read-back of one file, of kind gds, lef, liberty, netlist, spef or
       sdc (spef and sdc also need ``--netlist``)

None of these rebuilds the layout. They read the build folder as it stands,
and a missing file fails them. SIGNOFF_OUT must name a sign-off run on the same
layout database. The r23 views were written to the release build's own views
folder with SIGNOFF_OUT=build/signoff/release, because the second sign-off run
of ``make signoff`` had not yet written its report.
