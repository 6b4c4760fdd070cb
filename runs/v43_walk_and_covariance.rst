Run v43: the kept-covariance check and the third walk speed-up
=============================================================

Two faults remained after run r40's repairs. A covariance write to a
channel that was disabled, or had D <= 0, at the dwell start still took the
dwell's one kept covariance, because walk_channels started each dwell as
every channel that was neither found nor confirming and lost such a channel
only at the FLAGS scan of slot 1 or 2. Passes also still started late on
narrow and thin channels.

Kept covariance
---------------

When the walk keeps a written channel's old covariance it now reads the
channel's word 0 at once and works out the sign of D from the kept word
with a serial multiplier of its own (about 62 cycles). A channel that was
disabled or had D <= 0 at the dwell start leaves walk_channels, gives the
kept word back within 65 cycles and stays out for the rest of the dwell.
An SPI table write takes about 570 cycles, so the check ends before a second
write can arrive. The spi run has two directed cases, with channel 14
disabled and with channel 14 enabled at a = c = 100, b = 200, each written
early in a dwell before channel 1. On the RTL before the mend both failed::

   ERROR 15381390 ns: covariance writes to disabled channel 14 at T0 + 156 and walk channel 1 at T0 + 1155, T0 a dwell start: cell 20 (slot 1, lane 8, channel 12) reads 1013 after the dwell's 2 steps, expected 208; ...
   ERROR 19235750 ns: covariance writes to channel 14 (enabled with D <= 0) at T0 + 156 and walk channel 1 at T0 + 1155, ...

A first version checked only the enable bit (222 scheduler cells); the D
check brought the mend to 699 cells (scheduler synthesized alone with the
flow's script).

Walk speed-up
-------------

This is the third attempt. A profile of the cycles in which the cell
builder waits (``scripts/pass_intervals.py --profile``) put 24 to 69% of
them in anchor moves on every case once trial x41's changes were in, 43% in
one-column steps back after a leap on wide channels, and the rest mostly in
channel setup and inner rows. The walk now keeps x41's shorter products,
anchor-only shells and skipped empty shells, and adds rows that start from
the last anchor plus its step, column ends taken from the row before, moves
of 16 and 32 code units, inner rows of anchor-only shells left out by a
reflection through the centre, and a count of the shells that a whole visit
shows empty. The cells and their order are unchanged
(``pass_intervals.py --cells --compare`` against the earlier walk, every
case at both lane counts).

Longest interval between pass starts, in cycles (``scripts/pass_intervals.py``
on ``cb811f1``):

=============================  =========  =========  =========  =========
case                           12 lanes   12 lanes   16 lanes   16 lanes
                               r40        v43        r40        v43
=============================  =========  =========  =========  =========
narrow sets, worst of ten      4,602      1,559      4,861      1,888
a = 2,701, b = 415, c = 64     2,051      1,200      2,168      1,356
a = 2,701, b = -415, c = 64    2,855      1,200      2,807      1,473
a = 2,694, b = 415, c = 64     2,869      1,200      3,701      1,200
wide sets, worst of five       2,928      1,522      3,451      1,796
=============================  =========  =========  =========  =========

The ellipse run's late-pass case, which watches the first 12 pass starts of
the search with the thin tilted channel alone and with 15 narrow channels,
failed on r40's RTL (2,855 and 4,602 cycles) and passes now.

The first run of the mutant check on this RTL failed before any mutant::

   error run: with no mutant on, run test=ellipse of kladno_tb does not pass on the RTL as Yosys reads it: BENCH FAIL ...
   ERROR 19097741 ns: passes start late: with 15 narrow channels (...), 5 of 11 intervals between the first 12 pass starts of the search exceed 1,200 cycles, the longest 2783 cycles

The scheduler alone, read by Slang as the check reads it, gave the same
2,783 cycles on narrow set a10 against 1,200 from the RTL and from Yosys's
own Verilog reader. A trace of the walk's state showed the first difference
in the empty-shell count: the write ``skip_until[4 * channel +: 4] <=
count_shell`` was lost for every channel but 0. The field is now written
through a loop of constant part-selects and read through a shift
(``cb811f1``), and the Slang reading then gave 1,200 cycles.

Verification (``signoff run --only lock,design,bench,coverage,mutants`` at
``cb811f1``)::

   PASS  bench        17 of 17 items passed, 96 s
         note: the runs took 83 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 925 s

Coverage is 99.00% of lines and 98.00% of branches, mutants 26 of 30 and 18
of 20. One survivor is new (walk_engine left_guess, which changes only the
walk's cycles; specification, Verification). The workload gives
pass_cycles 1,200, energy_cycles 37 and update_cycles 954.

Synthesis (flow script, whole chip, run r43's synthesis stage):

=================  ===========  ===========
                   r40          r43
=================  ===========  ===========
scheduler cells    17,240       21,681
chip cells         63,173       68,944
chip area          1,022,178    1,079,063
=================  ===========  ===========

Not done in this run: timing of the new logic on a placed netlist (only the
scheduler's unplaced netlist was timed, worst +0.67 ns), a proof of the
empty-shell count and the reflection, and a measure of the SPI wait after
the check's extra table read.
