Run r47: layout of the walk that keeps its shells and bands
===========================================================

The walk engine dropped every channel's empty shells and row bands at each
step start within a dwell and at each write of table word 0 or 1, whichever
channel it was for. The visits after that walked their shells row by row,
so passes started late under a nearly singular clock covariance even at 12
lanes. Within a dwell the walk uses each written channel's dwell-start
words, so no write changes a walk shape before the next dwell start, and a
later step walks the cells of the first step again. Commit ``da2f927``
therefore keeps the empty shells, bands and visit state of the dwell start
in a second set of registers (228 flops, with a 16-bit mask of covariance
writes) and restores them at each later
step start. A table write clears nothing within the dwell unless it loses
the slot mapping, and only a covariance write (word 1) clears its channel's
records at the next dwell start.

Bench
-----

The ellipse run has two new cases at 12 lanes (commit ``d0bb7b0``): eight
channels under a clock correlation of 0.969, one of which has its word 0
written again with its own value in slot 10 of the fourth dwell, and ten
channels under a correlation of 0.993 in dwells of two steps, with four
table writes in the first dwell and three in the second. Each fails when a
pass starts more than 2,869 cycles after the one before.

==============================  ===================  ==================
case (ellipse run)              before (``21ce599``)  after (``d0bb7b0``)
==============================  ===================  ==================
word 0 written again            3,990 cycles, FAIL   1,785 cycles
dwells of two steps             4,063 cycles, FAIL   1,739 cycles
==============================  ===================  ==================

``make ci`` at ``d0bb7b0`` (a dry run of ``.ci/run`` in a clean clone,
2,065 s, passed): bench 17 of 17 (the runs took 115 s in all, against
104 s before the new cases), coverage 99.03% of lines and 98.14% of
branches, mutants 26 of 30 and 17 of 20 with the seven listed survivors.
``scripts/pass_intervals.py`` at ``fda35b7`` gives every figure of the
specification's table again (N = 1 and no writes, where the mend changes
nothing): 1,559 and 1,888 cycles on narrow set a6, 1,200 and 1,614 on
clock8.

Layout
------

``make gds`` at ``98728cb`` (the RTL of ``d0bb7b0``) in a clean clone with
an empty build folder, at 8 threads, beside run r46's last ECO rounds and
the CI dry run.

=========  =======  =======  ==============================================
stage      r47      r46      r47's result (flow reports); r46's in brackets
=========  =======  =======  ==============================================
synth        294 s    215 s  71,018 cells, 1,116,577 um^2 (69,813 cells,
                             1,096,343 um^2)
floorplan     18 s     15 s
pdn           16 s     10 s
place        585 s    499 s  2,442,048 um^2 (51%) (2,413,439 um^2, 50%)
cts        1,571 s  1,110 s  2,561,768 um^2 (54%), setup -1.69 ns,
                             TNS -28.10 ns, hold +0.01 ns, 2,689 hold
                             buffers (53%, -0.52 ns, TNS -3.22 ns,
                             +0.08 ns, 2,525)
=========  =======  =======  ==============================================

Global route, first attempt
---------------------------

The first global route needed two sets of 50 extra iterations and took off
the non-default rule of one clock net (GRT-0273) before it ended with no
overflow, in 2,355 s against r46's 1,187 s. Its estimate reads setup
-4.15 ns and hold -1.19 ns (r46: -2.25 and -1.14 ns). The worst path runs
from the arbiter's read data to the energy unit's table request through an
sg13g2_inv_1 that drives 0.43 pF at 3.4 ns of slew, which the stage's slew
repair rebuffers; the first path
of logic is the walk's coef_c load, the table word or kept covariance plus
P22 in a 20-bit carry chain after the purpose and target decode
(-2.97 ns at the start of the setup repair).

The stage then stopped in the setup repair's first iteration::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (342, 161) usage=65535 limit=3400
   Error: grt.tcl, 167 GRT-0228

The usage of 65535 is a count that went below zero: the repair's
incremental reroute took more usage off an edge than its net had put on.
Run r46, whose first route changed no rule, passed the same repair, so the
changed rule looked the likely cause; the edge's nets were not traced. Run
r49 later showed the same wrapped usage in its repair route with no rule
at all (runs/r49_walk_word.rst), so the rule is not the whole cause. The tree
gives 223 clock nets a non-default rule. Commit ``55b9a9b`` takes these
rules off before the first route, so that every clock net is routed at the
default width and spacing, and the grt stage ran again from the same
clock tree database in the same clone.

Global route, second attempt
----------------------------

With the rules taken off (223 nets), the first route ended with no
overflow in 736 s, and its estimate read setup -5.40 ns and hold -0.56 ns.
After the slew repair, the setup repair started at -3.525 ns (578
endpoints) and gave up at -3.146 ns (255 endpoints), on the walk's
coef_a[19]::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The path to coef_a[19], timed on the first route's database with placement
estimates, reads -1.66 ns. It starts at the walk's purpose register, whose
decode into the table target and the kept-covariance select takes 1.8 ns
with 0.25 pF of fanout, passes an sg13g2_nand4_1 at 1.02 ns of slew
(0.93 ns) and its buffer tree (1.2 ns), and ends in a 20-bit carry chain of
covariance plus P11 (4.8 ns). The capture register's clock arrives 1.25 ns
before the launch register's, although both hang below the walk's clock
gate. The kept-covariance check's sum (check_count to check_sum), the
worst logic path of run r46 after its first ECO round, also ends in a
24-bit carry chain.

The walk's coefficient loads and the check's sum now use the project's
prefix adder (commit ``5e4beb3``), which passes the bench (17 of 17). Run
r47 was stopped in the grt stage's hold repair, and run r48 lays out that
RTL from an empty build folder. r47 has no routed database.
