Trial x41: a faster walk for narrow and thin channels
=====================================================

Narrow channels (code standard deviations of 1 to 6 units) and thin tilted
ones make the scheduler start passes late. ``scripts/pass_intervals.py``
times the scheduler alone at 12 and 16 lanes. On run r40's RTL (commit
``843345e``) its
worst intervals between pass starts are 4,602 cycles at 12 lanes and 4,861
at 16, both on its narrow set a10 (15 channels). A profile of the cycles in
which the cell builder waits for a cell puts 54% of them in the channel setup
of shell visits (two table reads and five serial products, about 86 cycles),
and 88 of 137 visits on those sets found no cell. On the thin tilted channels
47 to 51% go to anchor moves, because every shell walks its inner rows again.

The trial's RTL is ``runs/x41_walk_speed.patch``, which ``git apply`` puts on
run r40's RTL. It changes the walk in four ways:

- a serial product drops the leading multiplier bits that only repeat the
  sign, four at a time, in one extra cycle, and the scale product runs during
  the covariance read;
- rows passed at a fixed code take two cycles instead of three;
- a further product finds shells that can hold only anchor cells, where the
  walk then tests one cell per row;
- a complete visit of shell k can show that shell k + 1 holds no cell of the
  channel (one bit per channel), and the walk then passes over that visit.

Longest interval between pass starts, in cycles (scripts/pass_intervals.py;
walk order and cell mapping unchanged, checked with its ``--cells
--compare``):

=============================  =========  =========  =========  =========
case                           12 lanes   12 lanes   16 lanes   16 lanes
                               before     x41        before     x41
=============================  =========  =========  =========  =========
narrow sets, worst of ten      4,602      2,363      4,861      2,623
a = 2,701, b = 415, c = 64     2,051      1,411      2,168      1,914
a = 2,701, b = -415, c = 64    2,855      1,536      2,807      2,307
a = 2,694, b = 415, c = 64     2,869      2,700      3,701      3,428
wide sets, worst of five       2,928      2,928      3,451      3,451
=============================  =========  =========  =========  =========

In the bench the ellipse run's longest interval fell from 2,041 to 1,617
cycles (three late passes) and the spi run had none (2,001 before); the
bench passed, 17 of 17. The a = 2,694 channel still walks 313 rows at about
19 cycles each for its 47 cells, so skipping a shell's inner rows would be
the next step.

The trial adds 875 cells and 27 flops to the scheduler (yosys count with the
flow's script, 223,288 to 232,090 um^2). Run r40's RTL already comes close to
the 52% utilization target (synthesis 1,022,178 um^2 against run r35's
1,011,377 um^2, which routed at 51.68%), so the trial is not in r40's layout, and the late passes stay in the pending
list. Its logic was timed only on an unplaced netlist of the scheduler, where
its own endpoints had +1.49 ns or more.
