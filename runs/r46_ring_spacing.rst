Run r46: core ring space for TM2.bR
===================================

Every layout built so far had the core ring's VDD and VSS lines 4.0 um
apart. Both are 10 um wide, and on the north and south sides both run on
TopMetal2 for 2,219 um side by side, where the kit's recommended rule TM2.bR
asks at least 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of
more than 50 um. The sign-off command does not show the rule. Commit
``2743942`` spaces the ring's lines 5.0 um apart (flow/pdn.tcl), and commit
``3cc24c3`` adds the project's own check of the rule,
``scripts/tm2_wide_space.py``, to ``make ci`` (on the placed database's DEF)
and ``make checks`` (on the final GDS).

PDN stage before and after
--------------------------

``make pdn`` ran in a clean clone of commit ``807ea6c`` with an empty build
folder (synth 215 s, floorplan 15 s, pdn 10 s), and the pdn stage ran again
with flow/pdn.tcl of ``2743942`` (10 s). Each PDN database was written to a
DEF by OpenROAD and streamed to a GDS with the pads', bond pads' and SRAMs'
own GDS, without fill and seal ring, by a KLayout script outside the
repository.

The two DEFs differ only in net VDD: the outer ring line lies 1 um further
out, the north and south VDD pad stubs are 1 um shorter, and the VDD rails,
straps and via stacks that end on the ring reach 1 um further. The inner
VSS line keeps its 6 um from the core, so the rows, the SRAM grids and
each shape inside the core is where it was.

================================  ================  ================
check, on the PDN stage's GDS     ``807ea6c``       ``2743942``
================================  ================  ================
kit deck, ``run_drc.py --table    no marker         no marker
topmetal2`` (TM2.a, TM2.b,        (20 s)            (19 s)
TM2.bR executed)
``scripts/tm2_wide_space.py``     2 TM2.bR, exit 1  none, exit 0
on the GDS
the same on the DEF with LEF      2 TM2.bR, exit 1  none, exit 0
================================  ================  ================

The two markers of ``807ea6c``::

   TM2.bR at (1456.32, 344.88): 4.000 um apart, edges of 2224.9 um
   TM2.bR at (1456.32, 2569.50): 4.000 um apart, edges of 2224.9 um

These are the ring gaps along the south and north sides. The kit's deck
checks TM2.bR as a separation between TopMetal2 and TopMetal2's wide parts;
KLayout's two-layer separation does not report these gaps between two wide
lines, so the deck gives no marker there. A KLayout space check on the wide
parts alone, with the same run limit, finds both. flow/pdn.tcl, the
floorplan and the outline of ``807ea6c`` are those of runs r29
(``beff373``), r44 and r45, so their layouts hold the same two gaps.

``tests/cases/tm2_wide_space_cases.py`` draws ten cases of the rule (two
wide lines 4.0 and 5.0 um apart; a wide and a thin line 4.0 um apart over
200, 50 and 40 um; two thin lines; a line of exactly 5.0 um; a wide line
with an arm of its own; an 18 um stub across a wide line beside a thin one;
two wide lines over an inductor, which the kit's rule leaves out) and a
missing GDS, and each gives the expected markers and exit status.

On the placed database of this run (``make gds`` in the same clone at
``2743942``, place 499 s) the check on the DEF gives no marker.

Layout
------

``make gds`` at ``2743942`` was started in the same clone right after the
pdn stage, at 8 threads. Its RTL holds the walk's row bands (``b96ae8e``),
which no earlier layout has: synthesis gave 69,813 cells and
1,096,343 um^2, against run r44's 68,944 cells and 1,079,063 um^2, and the
placement stage ended at 2,413,439 um^2 (50%) by its own report. A CI dry
run (``.ci/run`` in a clean clone of ``9b97b01``, 1,678 s, passed) ran
beside the clock tree stage and the start of the global route.

=========  =======  =======  ==============================================
stage      r46      r44      r46's result (flow reports); r44's in brackets
=========  =======  =======  ==============================================
synth        215 s    176 s  69,813 cells, 1,096,343 um^2 (68,944 cells)
floorplan     15 s     11 s
pdn           10 s      9 s
place        499 s    398 s  2,413,439 um^2 (50%)
cts        1,110 s    610 s  2,529,758 um^2 (53%), setup -0.52 ns,
                             TNS -3.22 ns, hold +0.08 ns (2,492,436 um^2,
                             -0.73 ns, TNS -5.08 ns, +0.08 ns)
grt        6,667 s  3,787 s  first global route: overflow 0, setup
                             -2.25 ns, hold -1.14 ns; after the repairs
                             -1.68 ns (TNS -69.10 ns), hold -0.21 ns, 2
                             tracks over after the repair route and 0
                             after the antenna repair; 2,575,414 um^2
                             (54%) (-1.24 ns, TNS -41.54 ns, hold
                             -0.19 ns, 16 tracks and 0; 53%)
route      3,955 s  2,129 s  no DRC violation after the router's last
                             pass, 3 nets with antenna violations left to
                             the ECO; extracted, at the first ECO round's
                             start: setup -4.53 ns (TNS -380.31 ns), hold
                             -0.50 ns (-2.25 ns, TNS -385.09 ns, hold
                             -0.07 ns)
=========  =======  =======  ==============================================

ECO round 1 (5,297 s): -4.53 ns before, 420 nets over the round's slew,
capacitance or fanout margin; 224 weak drivers sized up and 97 buffered,
164 SRAM pins buffered, 53 rebuffer cells in chains removed, 7 slow drivers
sized up and 19 buffered, 197 useful-skew cells; the round's estimate after
its edits is setup -1.37 ns (TNS -23.20 ns) and hold +0.10 ns (r44's first
round: +0.06 ns). 1,731 cells new, resized or moved, 3,388 nets routed
again; 84 antenna violations after its routing, 0 after two repairs.

After the global route's repairs the design is 33,389 um^2 larger than
r44's (0.7 points of the 4.786 mm^2 core), and its worst path is slower:
the first ECO round starts from -4.53 ns, against r44's -2.25 ns, with slow
drivers of up to 1.47 ns of slew on paths near the margin.

The second ECO round was stopped by the end of the session that started
the run. The next session resumed the run in a new clone of ``21ce599``
(the same flow and RTL as ``2743942``) over the same build folder, whose
stamps let ``make gds`` start again at the second round.

=====  =======  ============================  ========================  =============================
round  time     before the round (extracted)  the round's own estimate  edits
=====  =======  ============================  ========================  =============================
2      5,250 s  -1.93 ns (TNS -19.59 ns),     -0.41 ns (TNS -1.80 ns),  501 cells new, resized or
                hold -0.52 ns                 hold +0.10 ns             moved, 63 useful-skew cells,
                                                                        1,106 nets routed again;
                                                                        16 antenna violations, 0
                                                                        after two repairs
3      3,127 s  -0.41 ns (TNS -12.24 ns),     -0.06 ns (TNS -0.09 ns),  57 cells, 34 useful-skew
                hold +0.10 ns                 hold +0.10 ns             cells, 159 nets; 2 antenna
                                                                        violations, 0 after one
                                                                        repair
4      about    -0.11 ns (TNS -0.19 ns),      -0.06 ns (TNS -0.06 ns),  7 cells, 3 useful-skew
       1,600 s  hold +0.10 ns                 hold +0.10 ns             cells, 53 nets; no antenna
                                                                        violation
=====  =======  ============================  ========================  =============================

The fourth round's time is taken from its files, because the make that
ran it was stopped while the round went on. The final stage read setup
-0.05 ns (TNS -0.05 ns) and hold +0.10 ns. The failing path is the walk's
kept-covariance check, from check_count[1] to check_sum[18]: a 21-to-1
selection of the covariance bit, one full-adder bit and a 24-bit carry
chain, 8.2 ns of logic, with useful-skew cells already on the capture
clock.

``scripts/eco/extra_round.sh`` (commit ``b24df11``) runs the fourth round
once more on eco4.odb in a folder of its own and puts its result in place
of eco4.odb. It ran on this build folder in the same clone: -0.05 ns
before, four pin swaps on the two failing paths, +0.10 ns by its own
estimate, 8 nets routed again (1,504 s). The final stage then read
-0.01 ns (TNS -0.01 ns) and hold +0.10 ns, again on check_sum[18].

A sixth round by the same script (1,638 s) started from -0.01 ns, swapped
pins on four cells and added two useful-skew cells (+0.07 ns by its
estimate), then one hold buffer on a scan input beside them, and ended at
-0.04 ns by its own estimate, 14 nets routed again. The final stage read
-0.05 ns. The rounds had stopped converging, so the sixth round's database
was set aside (eco4_round6.odb in the build folder), the fifth round's was
put back, and ``make gds`` ran the final stage (183 s, -0.01 ns as before)
and the GDS stage on it. The failing path needs the logic itself to be
shorter, which the ECO's sizing, buffering and useful skew cannot give:
the capture clock already carries useful-skew cells and "no cell serves"
for more.

A seventh round, run from ``2b7a577``'s flow (whose ECO script takes the
setup margin from ECO_SETUP_MARGIN; the script is otherwise that of
``21ce599``) with a margin of 0.15 ns, started from -0.008 ns, swapped
pins on ten cells (+0.122 ns by its estimate), sized up or buffered slow
drivers near the wider margin and ended at -0.02 ns by its own estimate,
85 cells new, resized or moved and 185 nets routed again (2,331 s). The
final stage, run on it in a folder of its own, read -0.07 ns. It was set
aside as well (eco4_round7.odb), and the fifth round's database stays in
place under the final database and the GDS. Three extra rounds have moved
the worst path between -0.07 and -0.01 ns without closing it, so r46
needs a shorter path in the RTL, which runs r48 and r49 carry.

GDS
---

The GDS stage took 1,480 s on the fifth round's layout and gives Metal2
35.55% of the die by its own figures (at least 35% asked, M2.j), Metal1
46.01%, Metal3 to Metal5 45.68% to 52.92%, TopMetal1 42.03% and TopMetal2
42.13%. ``scripts/tm2_wide_space.py`` gave no TM2.bR marker on the GDS of
the fourth round's layout, the first finished layout with the 5.0 um ring
(265 wide TopMetal2 parts checked). The sign-off command's whole run and
the project's checks (``make signoff``) were started on the GDS at
16:19 UTC, beside run r49's flow and a CI dry run.

.. image:: r46_final.png

The final layout after the fifth ECO round (flow/layout_image.py).

Sign-off
--------

``make signoff`` in the same clone (``21ce599`` with the extra-round
script) ran from 16:19 to 18:47 UTC beside run r49's flow, and ended::

   PASS  rtl          6 of 6 items passed, 8866 s
   SIGNOFF FAIL kladno_chip (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Its slack check fails on the one path that the final report showed::

   FAIL  slack        55 of 57 items passed, 2045 s
           fail setup/func/slow_1p08V_125C: -0.007831 ns (at least 0), u_core.u_scheduler.u_walk.check_count[1]$_DFF_PN0_/Q to u_core.u_scheduler.u_walk.check_sum[18]$_DFF_PN0_/D; 1 of 24330 endpoints miss, by 0.007831 ns in all
           fail setup/bist/slow_1p08V_125C: -0.007831 ns (at least 0), (the same path)

Every other check passed: lock, design, size, structure, bench, antenna,
crossings, equiv, coverage, placement, grid, parasitics, electrical,
corners, exceptions, clocks, constrained, sdc, power, routing, ir, gatesim,
mutants (the seven listed survivors), rtl, goals, and drc and lvs::

   PASS  drc          3 of 3 items passed, 7116 s
   PASS  lvs          27 of 27 items passed, 7409 s

The drc items are the GDS against the database (no missing shape, no
differing cell) and the main deck, 591 KLayout rules with density, with
no counted marker; the 653 markers where bond pads meet their I/O cells
lie inside the kit's cells and are not counted, and the kit's extra rules
were not run. So the GDS stage's fill closes M2.j, on which run r44
failed, and the main deck finds nothing on the 5.0 um ring.

The project's checks beside it (``make checks``):

================================  ===========================================
check                             result on r46's final layout
================================  ===========================================
TM2.bR (scripts/tm2_wide_space)   no marker, 265 wide TopMetal2 parts
scan shift, 8 chains              passes (11,566 flops)
reset, four-state                 passes on the netlist and on the RTL
clock tree (clk_core)             FAIL: insertion 6.409 ns (at most 3.5),
                                  skew 3.346 ns (at most 0.6); the latest
                                  sinks are walk registers behind useful-skew
                                  cells (r44: 4.793 and 1.977 ns)
utilization                       FAIL: 54.56% of the 4.786 mm^2 core
                                  (95,451 standard cells, 1.571 mm^2)
gated flops                       94.8% (10,969 of 11,566), passes
power ratios                      idle 7.07%, partial 39.07% of 64.706 mW,
                                  passes
BIST fault                        passes
================================  ===========================================

The command's ``--record`` figures stayed in that clone; runs/signoff.csv
keeps run r44's, the last recorded run of this repository's sign-off at a
commit on its main line.
