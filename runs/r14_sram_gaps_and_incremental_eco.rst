Run r14: parted SRAMs, collar registers kept, an ECO that keeps the wires
==========================================================================

Run r14 takes the frozen RTL (``3de661c``) through the whole flow with four
changes against run r12, each made for a miss that a report of r10b, r12 or
r13 showed:

* the floorplan parts the SRAMs that abutted (buf1 and buf2, buf3 and buf4
  back to back, and the three energy SRAMs side by side) by 5 um, for the
  2,576 Metal2 and 402 Metal1 spacing errors and 520 NW.b1 errors that run
  r10b's DRC found along the shared edges;
* synthesis keeps each SRAM collar's background, expected and compare
  registers apart, which it had merged into one flop (run r13, below);
* the ECO stage extracts in a session of its own, legalises only new and
  resized cells, and routes again only the nets whose pins or cells changed
  and the nets on SRAM and pad pins, so that the clock wires and the rest
  of the routing stay; its hold margin is 0.1 ns and its antenna repair
  runs up to three rounds;
* the fill gives Metal2 denser coarse squares and lets Metal5 fill go over
  the SRAMs, which obstruct only Metal1 to Metal4.

The flow is that of commit ``7bb7356`` at 8 threads, in a build folder
outside the repository, while the whole sign-off run on r12 ran beside it.

Stages::

   synth       58,955 cells (r12: 58,899; the collar registers kept)
   place       344 s
   cts         174 s; no rebuffer chain removed (r12: 317); setup -0.21 ns,
               TNS -0.33 ns, hold +0.08 ns on placement parasitics
   grt         382 s, Total 4023978 732536 18.20%  0 / 0 / 0  (no overflow);
               setup -1.20 ns, TNS -60.07 ns on global-route parasitics
               (r12: -1.13 / -75.97)
   route       1,356 s, [INFO DRT-0199] Number of violations = 0.
   eco         1,064 s; before: setup -1.32 ns, TNS -45.95 ns, hold -0.25 ns,
               157 slew, capacitance and fanout violators (extraction scaled
               by 1.12 / 0.88); after the repair: -0.10 / -0.10 / +0.10 ns;
               290 cells new, resized or moved, 2,872 nets routed again;
               detailed route 398 s to 0 violations; 21 antenna violations,
               0 after one repair round
   final       setup -0.09 ns, TNS -0.47 ns, hold -0.08 ns (flow constraints,
               scaled extraction); r12: -0.83 / -10.29 / -0.34
   gds         439 s; Metal2 36.1% of the die, Metal5 26.8% in its sparsest
               400 um tile

The ECO tried on r12's routed layout
------------------------------------

The new ECO stage was first run on run r12's routed database, at 4 threads,
in a build folder of its own. Its final report gave setup -0.52 ns, TNS
-4.91 ns and hold -0.06 ns, against -0.83 / -10.29 / -0.34 ns for the
stage that routed every net again; 167 cells changed, 2,620 nets were
routed again, and the detailed route took 698 s to 0 violations. Its one
round of antenna repair left 2 of 22 nets, hence the rounds. Starting the
global router's incremental mode before the repair, as first written,
stopped in repair_timing with GRT-0703 (a net whose guides miss one of its
pins); the stage now makes a new global route for every net after the
repair, and the detailed router keeps the wires that are left.

Run r13
-------

Run r13 had the SRAM gaps but not the kept collar registers. Its global
route read -1.93 ns of setup, from u_core.u_scheduler.u_table_ram.u_collar.
background through 24 fanout buffers in series to the A_BIST_DIN pins of
u_energy_ram2: synthesis had folded the nine collars' equal background
registers into one flop in the table's collar on the north edge, which then
drove the BIST data pins of every SRAM down to the energy row on the south
edge. Its detailed route was stopped at its start, when the machine's
available memory fell under 6 GB while the whole sign-off run on r12 held
15 GB, and the run was not continued.

Project checks on the final layout
----------------------------------

``scripts/scan_shift.py``, ``scripts/reset_four_state.py netlist``,
``scripts/clock_tree.tcl``, ``scripts/utilization.tcl`` and
``scripts/gated_flops.tcl`` on build/r14/final.*, outside make, with the
Makefile's arguments:

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r14
   * - scan shift, 8 chains
     - passes
     - passes (chain 7: 116 flops, chain 6: 137)
   * - four-state reset, netlist
     - passes
     - passes (9,990 flops with a reset)
   * - clk_core insertion, skew (extracted, slow)
     - 4.772, 1.808 ns
     - 4.469, 1.783 ns (both missed)
   * - utilization
     - 49.32%, 79,607 cells
     - 49.16%, 79,110 cells, 1.339 mm2
   * - flops behind clock gates
     - 91.6%
     - 91.4% (9,717 of 10,633)

DRC probes with the kit's own decks
-----------------------------------

Before sign-off, the kit's decks were run directly on the GDS, as probes:
the density deck (libs.tech/klayout/tech/drc/rule_decks/density.drc), and
the kit's run_drc.py with the tables metal1, metaln and nwell, flat, no
density. These are no sign-off; they show whether the floorplan and fill
changes did what they were made for.

.. list-table::
   :header-rows: 1

   * - probe
     - r12 final GDS
     - r14 final GDS
   * - density deck
     - Metal2 32.6% of the die (M2.j) and 2 Metal5 windows under 25% (sign-off's drc on r12)
     - no item; Metal2 36.14%, Metal5 50.46%, lowest global density GatPoly 17.50% (at least 15%)
   * - table metaln (M2.b and the other Metal2 to Metal5 rules)
     - M2.b 2,576, the count of run r10b's sign-off DRC
     - no item (943.6 s)
   * - table metal1 (M1.b)
     - not ended
     - not ended
   * - table nwell (NW.b1)
     - not ended
     - not ended

The metal1 and nwell tables were stopped before they ended: four such flat
runs beside the whole sign-off run on r12 held 6 to 9 GB each, and the
kernel's out-of-memory killer then ended that sign-off run (below). The
density deck also reads no item on r12's layout with the new fill stage
(the fill stage run again on r12's final DEF).

The whole sign-off run on r12
-----------------------------

``signoff run signoff/kladno_chip.toml -D build=build/r12 -j 8 --record``
was started first in the session. Every check but drc reported (lock,
design, size, structure, bench, equiv, crossings, coverage, placement,
parasitics, antenna, corners, power, exceptions, constrained, sdc, lvs,
grid, ir, routing, macros, mutants and rtl passed; electrical, slack,
clocks and gatesim failed, each on the pending list), with r12's figures as
before: setup -0.828 ns, hold -0.339 ns, spi_miso -0.170 ns, clk_spi port
skew 1.639 ns. Two hours in, while its slowest DRC decks still ran, the
kernel's out-of-memory killer ended it: the four flat kit-table probes
above held 6 to 9 GB each beside its 15 GB. It wrote no verdict and no
runs/signoff.csv.

Sign-off's DRC decks on r14
---------------------------

Before the whole run on r14 was stopped, eight of its ten DRC decks had
ended (back, wells, front, density, extra1, extra2,
extra3 and extra5), and their reports were read directly: no M2.b, M1.b or
NW.b1 item (the SRAMs no longer abut), no density item, the 653
recommended pad exit lengths (Pad.fR) of r10b, and 333,568 off-grid edges
of Metal5 fill (metal5_filler_Offgrid, 83,392 squares). Those came with
letting Metal5 fill go over the SRAMs: a KLayout count on r16's GDS puts
18,064 of the off-grid squares over the SRAMs and 64,750 elsewhere, and the
fill stage run again on r16's final layout with the SRAMs kept out (commit
``32e5141``) puts every fill square of Metal1 to TopMetal1 on the 5 nm grid,
with Metal5 at 49.2% of the die and 16.1% in its sparsest 400 um tile. That
GDS was made in a folder of its own; r14's, r15's and r16's GDS carry the
off-grid fill. extra0 (the flat deck of maximal rules) and extra4 had not
ended.

Sign-off on runs r14 and r15
----------------------------

The whole run was then started again on run r14,
``signoff run signoff/kladno_chip.toml -D build=build/r14 -j 8 --record``.
Its checks other than drc reported; it was stopped before the session's end,
about three hours in, while extra0 (the flat deck of maximal rules, about
four hours) and extra4 still ran, so it wrote no verdict and no
runs/signoff.csv.

Run r15 is run r14's routed layout through the ECO in two rounds (below),
judged by ``signoff run ... -D build=build/r15 -j 2 --only
size,structure,equiv,crossings,placement,parasitics,electrical,slack,corners,antenna,exceptions,constrained,clocks,grid,sdc,routing,macros,lvs,ir``.
That run was stopped after ir had reported, to give its memory to run r16,
so clocks, lvs and macros were not reported for r15. No drc, bench,
coverage, mutants, gatesim, power or rtl check was run on r15.

.. list-table::
   :header-rows: 1

   * - check
     - r12 (whole run, killed)
     - r14 (whole run)
     - r15 (--only)
   * - setup, func and bist, slow
     - -0.828 ns, 56 endpoints, TNS -10.1 ns
     - -0.090 ns, 14 endpoints, TNS -0.47 ns (buf_ram0 A_DOUT[26] to its collar)
     - -0.037 ns, 2 endpoints, TNS -0.043 ns (energy_step[1] to energy_new[16])
   * - hold, func / bist / shift, slow / typ / fast
     - -0.339 / -0.207 / -0.159 ns
     - -0.085 / -0.011 / -0.0002 ns, one endpoint each
     - passes everywhere
   * - spi_miso output setup, removal
     - -0.170 ns, -0.071 ns
     - pass, pass
     - pass, pass
   * - electrical, func slow
     - 51 slew, 51 capacitance, 5 fanout
     - 19 slew, 32 capacitance, 5 fanout
     - 12 slew, 29 capacitance, 5 fanout
   * - antenna, routing, ir
     - pass, pass, pass
     - pass, pass, pass
     - pass, pass, pass
   * - lvs
     - pass (27 of 27)
     - pass (27 of 27)
     - not reported
   * - gatesim
     - the scan run fails (listed)
     - the scan run fails (listed)
     - not run

The capacitance misses include the spi_miso pad (10.25 pF against its
10 pF table range) at every corner, and the fanout misses are the clock
roots of clk_spi and the quadrant gates (16 against 8), in every run.

Run r15: the ECO in two rounds
------------------------------

Run r14's setup miss came from buf_ram0's A_CLK, which an sg13g2_buf_2 at
the end of a balancing chain drove with 0.67 ns of slew at the slow corner
on its extraction; the SRAM's clock-to-DOUT grows with that slew, by about
0.15 ns here. The ECO stage now makes the driver of any SRAM clock pin with
more than 0.3 ns of slew an sg13g2_buf_8 before repairing, and runs twice:
the second round repairs what the first round's routing moved. Run r15
takes run r14's routed layout through the new stage (flow of commit
``06ac972``)::

   eco         1,228 s; 10 SRAM clock drivers made sg13g2_buf_8; after the
               repair: setup 0.00 ns, TNS 0.00, hold +0.10 ns; 260 cells new,
               resized or moved, 2,801 nets routed again; 17 antenna
               violations, 0 after one round; flow report after its routing:
               setup -0.06 ns, TNS -0.56 ns, hold -0.05 ns
   eco2        1,289 s; 2 more SRAM clock drivers; after the repair 0.00 /
               0.00 / +0.10 ns; 82 cells, 2,428 nets routed again, detailed
               route 473 s; 10 antenna violations, 0 after one round
   final       setup -0.04 ns, TNS -0.04 ns, hold +0.08 ns (flow constraints,
               scaled extraction)
   gds         518 s

Project checks on r15 (run outside make, with the Makefile's arguments): scan shift
through all 8 chains passes, the four-state reset on the netlist passes,
utilization 49.18% (79,171 cells, 1.340 mm2), flops behind gates 91.4%,
clk_core insertion 4.351 ns and skew 1.841 ns (both missed).

Run r16: a setup margin in the second round
-------------------------------------------

The second round's own routing moved setup from 0.00 to -0.04 ns in run
r15, so the second round now repairs setup to a margin of 0.05 ns. Run r16
is run r15's layout after the first round (whose script did not change)
through the new second round (flow of commit ``b725107``)::

   eco2        1,140 s; 2 SRAM clock drivers made sg13g2_buf_8; after the
               repair: setup +0.06 ns, TNS 0.00, hold +0.10 ns; 89 cells new,
               resized or moved, 2,443 nets routed again; 9 antenna
               violations, 0 after one round
   final       setup +0.03 ns, TNS 0.00, hold +0.07 ns (flow constraints,
               scaled extraction)
   gds         531 s; Metal2 36.1% of the die, Metal5 26.8% in its sparsest
               400 um tile

.. image:: r16_final.png
   :width: 600

Project checks on r16 (run outside make, with the Makefile's arguments): scan shift
through all 8 chains passes, the four-state reset on the netlist passes,
utilization 49.18% (79,170 cells, 1.340 mm2), flops behind gates 91.4%,
clk_core insertion 4.349 ns and skew 1.846 ns (both missed).

Sign-off checks on run r16, ``signoff run signoff/kladno_chip.toml -D
build=build/r16 -j 3 --only
size,structure,equiv,crossings,placement,parasitics,electrical,slack,corners,antenna,exceptions,constrained,clocks,grid,sdc,routing,macros,lvs,ir``
(no drc, bench, coverage, mutants, gatesim, power or rtl; this is no
sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - r16
   * - slack
     - every setup, hold, recovery, removal and port item passes in func,
       shift and bist at the slow, typical and fast corners (57 of 58 items;
       the 58th says that the pending row for slack, kept for the whole run on
       r14, has nothing under it)
   * - electrical, func slow
     - 12 slew (worst _65718_/A2 3.154 ns against 2.507), 27 capacitance (the
       spi_miso pad, u_walk.table_word[50] 363.8 fF against 300), 5 fanout
       (clock roots, 16 against 8)
   * - clocks
     - clock pin slew at typ 333 ps on 17 pins of u_buffer.pin_words (limit
       150 ps); clk_spi port skew in shift 2.059 ns at slow and 1.478 ns at
       typ (limit 1.2 ns)
   * - size, structure, equiv, crossings, placement, parasitics, corners,
       antenna, exceptions, constrained, sdc, grid, routing, macros, ir
     - pass
   * - lvs
     - pass (27 of 27 items)
