Run r24: the closure run, and r24f, its third ECO round again
=============================================================

Run r24 is ``make signoff`` in a clean clone of the repository with an empty
build folder, at 8 threads, started at commit ``fa5ef0a`` at 13:09 UTC. It
was stopped during placement and started again at ``d33341c`` (routing again
only the nets that an ECO round changes, and a third round). The clone was
fast-forwarded to ``35fd804`` (SRAM pins judged at a margin of 0.75, DOUT
buffers taking only the far loads) while the detailed route ran, so both
first ECO rounds ran from ``35fd804``'s script. The third round then crashed
twice in the resizer (signal 11, first in GlobalRouter::getPinGridPositions
from the buffer-removal move, then in GlobalRouter::addDirtyNet from a pin
swap). Commit ``22d2d8c`` leaves buffer removal out of the setup repair and
commit ``a8da418`` makes a global route before each round's repair; the third
round, the final, sealring and GDS stages, the sign-off command and the
project's checks ran from ``a8da418``, with ``make -o build/flow/eco.odb -o
build/flow/eco2.odb`` so that the first two rounds were kept. The sources of
synth to route are the same at every commit from ``fa5ef0a`` to ``a8da418``.
The ECO script of the first two rounds differs from ``a8da418``'s by the
buffer-removal flag, under which those rounds removed no buffer, and by the
global route before the repair. So r24 is a whole run from an empty build
folder, but not one made by a single ``make signoff`` at one commit. The
sign-off command and the project's checks were started by hand with the
arguments that ``make signoff`` gives them, since the checks' own ``make``
would otherwise have redone the first two rounds.

Stages::

   synth       172 s
   place       339 s
   cts         286 s
   grt         2,544 s; setup -1.21 ns, TNS -96.05 ns, hold -0.23 ns after
               the repair (as r23)
   route       2,511 s; 0 violations; routed.odb is byte for byte r23's
   eco         2,746 s; before: setup -2.56, TNS -48.85, hold -0.15 ns, 342
               violators; after the repair -0.17 / -0.39 / +0.10 ns; 514
               cells new, resized or moved, 1,185 nets routed again (r23:
               3,406); router's first pass 16,268 violations, then 0; 70
               antenna violations, 2, then 0
   eco2        2,369 s; before: -0.43 / -13.48 / -0.26 ns; after the repair
               -0.02 / -0.02 / +0.10 ns; 273 cells, 734 nets; 5 antenna
               violations, 1, then 0
   eco3        839 s; before: -0.17 / -1.72 / +0.06 ns; after the repair
               +0.05 / 0.00 / +0.10 ns; 24 cells, 138 nets; 0 antenna
               violations
   final       100 s; the flow's report on the extracted layout: setup
               -0.12 ns, TNS -1.48 ns, hold +0.10 ns
   gds         566 s

Before the third round the flow's margin report had 58 SRAM pins over a
limit at the 0.85 margin and 123 at 0.75, and the round buffered none. The
margin check looked each reported pin up by its escaped name, which matches
no SRAM bus pin such as A_DIN[27], so since the SRAM pin buffers came in
only scalar pins (A_MEN, A_WEN and the like) were ever found. Commit
``a86331f`` looks the name up as written first.

Sign-off of r24
---------------

The sign-off command (8 jobs, ``--record``) and the project's checks ran side
by side from 17:17 UTC. The sign-off command ended after 5,260 s (its rtl
check)::

   SIGNOFF OPEN kladno_chip (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
   record

and renewed runs/signoff.csv with r24's figures. Its items::

   slack       setup -0.121 ns at the slow corner in func and bist, 26 of
               22,930 endpoints, 1.48 ns in all, worst the clock update's
               multiplier[0] to accumulator_high[31]; hold passes at every
               corner and mode (r23: -0.277 ns)
   electrical  all at SRAM pins: slow 9 slew (buf_ram2 and buf_ram3
               A_DIN[27] 1.168 ns against 0.595) and 12 capacitance
               (buf_ram2 A_DOUT[55] 82.95 fF against 64); typical 7 and 4;
               fast 7 and 2
   clocks      30 of 33: clk_core port skew at spi_ready 0.586 ns at the
               slow corner in func and bist (limit 0.5; the typical corner
               passes), group_mismatch[2] 1.339 ns in shift (limit 1.2);
               clock pin slew passes
   hold        func +0.200 ns slow, +0.147 ns typical, +0.100 ns fast
   drc         3 of 3 (main deck and density); lvs 27 of 27; routing 6 of 6
               (0 router violations)
   ir          VDD 0.555% (6.00 mV), limit 1.6%
   power       66.69 mW on the workload at the slow corner (clock 23.72 mW)
   passed      also lock, design, size, structure, equiv, bench, crossings,
               coverage, placement, antenna, parasitics, corners, grid,
               constrained, exceptions, sdc, macros, gatesim (24 of 24),
               mutants, rtl (6 of 6), goals

Project checks (``make checks`` at ``a8da418``)::

   scan shift        all 8 chains pass (0011, ones, zeros)
   four-state reset  passes on the netlist and the RTL
   clock tree        FAIL: insertion 5.014 ns (3.5), skew 2.139 ns (0.6),
                     earliest sink 2.875 ns
   utilization       51.64% of the 4.786 mm2 core (85,096 standard cells)
   gated flops       94.5% (10,271 of 10,866)
   power ratios      idle 8.40% (5.361 mW), partial 39.13% (24.988 mW) of
                     63.855 mW; idle SRAM rules met; clock tree 22.835 mW
   memory BIST       clean run passes; stuck cells in buf_ram4, energy_ram1
                     and the table reported at all 8 starts

The free register branch's root net, clknet_0_clk_core_free33560_regs, grew
from 0.203 pF in the routed layout to 0.316 pF in the first ECO round, which
put a diode on it, and stayed there (0.312 pF in the final layout). Its
child clkbuf_1_1_0 leads to spi_ready, which is clocked 0.59 ns after the
mean at the slow corner.


Run r24f
--------

Run r24f takes r24's eco2.odb and runs the third round again at commit
``a86331f`` (``make BUILD=... -o .../eco.odb -o .../eco2.odb
.../final.gds``), then the final, sealring and GDS stages; ``signoff run
signoff/kladno_chip.toml -D build=... -j 6`` and ``make BUILD=... checks``
judged it at the same commit. Its third round::

   eco3        1,179 s; 63 nets over a limit at 0.85 of margin (11 drivers
               sized up, 1 buffered); 54 SRAM input pins and 63 DOUT pins
               buffered; after the repair -0.03 / +0.10 ns; 154 cells, 404
               nets routed again; 0 antenna violations
   final       setup -0.13 ns, TNS -0.66 ns, hold +0.09 ns; no slew or
               capacitance miss outside the pads, whose board loads are
               exempt

The final layout of r24f is runs/r24f_final.png (``make ... final.png``).

Sign-off of r24f (``signoff run``, 6 jobs, 6,362 s) ended::

   SIGNOFF FAIL kladno_chip (not signed off): 27 passed; failed:
   electrical; open: slack, clocks; not applicable: frozen, rebuilt,
   levels, faults

Its items::

   electrical  every slew, capacitance and fanout item passes at every
               corner and mode; the check fails only because the pending
               row kladno_chip:electrical has nothing under it
   slack       setup -0.131 ns at the slow corner in func and bist, 15
               endpoints, 0.66 ns in all, worst the energy unit's
               square_carry[2] to energy_step[30]; hold passes at every
               corner and mode
   clocks      30 of 33: clk_core port skew at spi_ready 0.598 ns (slow,
               func and bist), group_mismatch[2] 1.345 ns in shift
   layout      drc 3 of 3 (main deck and density), lvs 27 of 27, routing
               6 of 6, ir 2 of 2, power 5 of 5; gatesim 24 of 24, mutants,
               rtl 6 of 6 and record pass
   checks      scan shift, four-state reset, utilization (51.68%, 85,214
               cells), gated flops, power ratios (8.40% and 39.16% of
               63.879 mW) and memory BIST pass; clock tree 5.024 / 2.146 ns
