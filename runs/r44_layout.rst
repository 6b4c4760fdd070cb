Run r44: layout and sign-off of the repaired RTL
================================================

Run r44 is ``make signoff`` at commit ``7687bf5`` in a clean clone with an
empty build folder, at 8 threads: the flow from the RTL to the GDS, then the
sign-off command (``signoff run signoff/kladno_chip.toml -D build=build/flow
-j 8 --record``) with ``make checks`` beside it. Its RTL and bench are those
of run v43 (commit ``cb811f1``). Its ECO rounds have the step that sizes up
or buffers slow drivers on paths near the margin (``7687bf5``), which run
r43's rounds did not have; every stage before the ECO has the same scripts as
r43's, and gave the same figures.

=========  =======  ==============================================
stage      time     result (flow reports)
=========  =======  ==============================================
synth        176 s  68,944 cells, 1,079,063 um^2
floorplan     11 s
pdn            9 s
place        398 s
cts          610 s  2,492,436 um^2 (52%), setup -0.73 ns,
                    TNS -5.08 ns, hold +0.08 ns
grt        3,787 s  first global route: setup -2.05 ns, hold -0.80 ns;
                    after the repairs -1.24 ns (TNS -41.54 ns), hold
                    -0.19 ns, 16 tracks over after the repair route and
                    0 after the antenna repair; 2,542,025 um^2 (53%)
route      2,129 s  no DRC violation; extracted: setup -2.25 ns
                    (TNS -385.09 ns), hold -0.07 ns
=========  =======  ==============================================

ECO rounds (figures at the slow corner; "estimate" is the round's own
placement estimate after its edits):

- Round 1, 3,435 s: -2.25 ns before, 496 nets over the round's slew,
  capacitance or fanout margin (0.85 of the limits). 224 weak drivers sized up and 83
  buffered, 159 SRAM pins buffered, 6 rebuffer cells in chains removed;
  the setup repair and the slow-driver step (7 drivers sized up, 18
  buffered, among them the sg13g2_nand4_1 _078644_ that drove 1.64 ns of
  slew on the walk's coef_c paths) left -0.44 ns; 110 useful-skew cells then
  gave +0.06 ns on the estimate, hold +0.10 ns. 977 cells new, resized or
  moved, 1,966 nets routed again; 62 antenna violations after its routing,
  1 left after three repairs.
- Round 2, 1,595 s: -0.04 ns (TNS -0.07 ns), hold +0.08 ns, 23 nets over
  the margin before. 10 weak drivers
  sized up and 7 buffered, 40 SRAM pins buffered; no slow driver left; the
  repair reached +0.05 ns and 32 useful-skew cells +0.07 ns on the
  estimate. 118 cells, 245 nets; 7 antenna violations after its routing,
  0 after one repair.
- Round 3, 1,604 s: +0.09 ns, hold +0.10 ns, 20 nets over the margin
  before; the SPI read register read_data[23] (+0.945 ns from the mean
  clock arrival, window 0.90 ns) tapped earlier and the clock pin buffer
  it left without a load removed, 1 weak driver and 8 SRAM pins buffered, 8
  useful-skew cells; +0.17 ns on the estimate. 20 cells, 39 nets; 2
  antenna violations, 0 after one repair.
- Round 4, 867 s: +0.17 ns, hold +0.08 ns before; 2 SRAM pins buffered and
  2 useful-skew cells; +0.20 ns on the estimate. 7 cells, 13 nets; no
  antenna violation.

The final stage (101 s) reported::

   Design area 2559572 um^2 53% utilization.
   tns max 0.00
   worst slack max 0.20
   worst slack min 0.10

The GDS stage took 536 s; the flow took 15,261 s from synthesis to the GDS.

The sign-off command (started 05:05 UTC, 6,521 s for its longest check,
rtl) ended::

   FAIL  drc          3 of 4 items passed, 4441 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   SIGNOFF FAIL kladno_chip (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Its density table gives Metal2 34.70% (at least 35%); every other layer is
within its limits. slack passed 57 of 57 items: setup +0.200 ns in func and
bist at the slow corner (the walk's c_less_one[1] to anchor_step_left[1]),
+3.340 ns typical, +5.058 ns fast, shift +5.593 ns slow; hold +0.198 ns
slow, +0.146 ns typical, +0.100 ns fast. electrical 28 of 28, clocks 33 of
33, lvs 27 of 27, ir 2 of 2, routing 6 of 6, gatesim 24 of 24, rtl 6 of 6,
equiv 6 of 6, bench 17 of 17 (energy 37 cycles, update 954, pass 1,200),
mutants 2 of 2 and coverage 3 of 3 passed. It renewed runs/signoff.csv.

The project's checks beside it (``make checks``): scan shift passes (8
chains), four-state reset passes on the netlist, gated flops 94.8% (10,816
of 11,413), power ratios pass (idle 7.27%, partial 38.77% of 63.407 mW),
memory BIST with planted faults passes; the clock tree fails (insertion
4.793 ns, skew 1.977 ns) and utilization fails (53.48%). The RTL four-state
run stopped unmeasured on a register of Yosys's own (the address of the
energy unit's group_below read, made by mem2reg); with ``4f8bea0``, which
leaves such temporaries out, it passes on the same RTL (11,236 register
bits).

``make power`` on the final layout passed (the integration notes' power
table). ``make views`` was not run. The SPI figures of the integration
notes come from scripts/views/spi_timing.tcl run by hand at each corner on
the final netlist and the sign-off SPEF files; every slack is positive.


