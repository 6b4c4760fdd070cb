Run r23: the release run
========================

Run r23 is ``make signoff`` in a clean clone of the repository with an empty
build folder, at 8 threads. It was started at commit ``cd2ff96`` at 07:03
UTC. While its early stages ran, the clone was fast-forwarded to the ECO
fixes of this record: to ``b98d3ba`` during the global route stage, to
``8d084cb`` during detailed routing, and to ``5d444e0`` two minutes after the
first ECO round had started with ``8d084cb``'s script. That ``make`` was then
stopped, and ``make signoff`` was started again in the same clone at
``5d444e0``; it redid the first ECO round from routed.odb, since the stage's
digest of its sources had changed, and kept every earlier stage, whose
sources are the same at ``cd2ff96`` and ``5d444e0`` (the commits in between
change only flow/eco.tcl, the specification, the pending list and run
records). Before the sign-off command started, the clone was fast-forwarded
once more, to ``ffb519f``, which removes the pending rows for clocks and DRC
(run r22c, runs/r22c_eco_round_preview.rst). So every stage of r23 ran from
the sources of ``ffb519f``, and the sign-off command and the project's checks
ran at ``ffb519f``.

Stages::

   synth       201 s
   place       421 s; setup TNS -19.37 ns on placement parasitics (as r22)
   cts         265 s; 2,300 hold buffers (as r22)
   grt         3,049 s; setup -1.46 ns and hold -0.77 ns before the repair,
               -1.21 / TNS -96.05 / -0.23 ns after it (as r22)
   route       2,077 s; 0 violations
   eco         2,361 s; before: setup -2.56 ns, TNS -48.85 ns, hold
               -0.15 ns, 342 violators; 299 nets over a limit at 0.85 of
               margin (212 drivers sized up, 76 buffered), 1 SRAM input pin
               buffer, no SRAM output pin over; after the repair -0.17 /
               -0.39 / +0.10 ns; 511 cells new, resized or moved, 3,406 nets
               routed again; detailed route 597 s, 0 violations; 79 antenna
               violations, 2 after the first repair round, 0 after the second
   eco2        2,621 s; before: setup -0.31 ns, TNS -4.24 ns, hold -0.40 ns,
               50 violators; 11 SRAM clock pins over 0.18 ns, whose three
               sg13g2_buf_8 drivers became sg13g2_buf_16; 4 clock pin
               buffers; 17 nets over a limit at 0.85 of margin (3 drivers
               sized up, 4 buffered); no SRAM pin over; after the repair
               -0.09 / -0.17 / +0.10 ns; 164 cells, 2,748 nets routed again;
               global route without overflow; detailed route 448 s, 0
               violations; 15 antenna violations, 1, 1, then 0 after the
               third repair round
   final       82 s; the flow's report on the extracted layout: setup
               -0.49 ns, TNS -10.33 ns, hold -0.28 ns
   gds         482 s

The second round's routing moved hold from +0.10 ns in its estimate to
-0.28 ns. The worst hold paths end at the lanes' enable registers
(quadrant_enable[3] -0.277 ns, lane_enable[5] -0.258 ns, fast corner), whose
clock comes through the free register branch's first level. That branch's
root buffer, clkbuf_0_clk_core_free33560_regs, stands in channel A at
(1440, 1493), between its two children north of buf_ram1 and south of
buf_ram0, so the clock buffer moves leave it there. The second round's
antenna repair put a diode (ANTENNA_748) on its net and routed the net
again, and the child south of buf_ram0, clkbuf_1_0_0, now arrives 0.864 ns
after its driver at the slow corner (0.324 ns in run r22c, 0.559 ns at the
fast corner here), so every register under it is clocked about 0.5 ns late.
The ECO has no check after its own routing, and it routes again every net on
an SRAM or pad pin whether or not it changed (2,610 to 2,748 nets for 100
to 164 changed cells); the DOUT capacitances and DIN slews that the final
report shows came out of that routing too.

Sign-off
--------

``make signoff`` ran the sign-off command (8 jobs, ``--record``) and the
project's checks side by side from 10:19 UTC, and ``signoff run
signoff/kladno_chip.toml --release -D build=build/flow -j 6 --out
build/signoff/release`` was started beside them at 10:20. Near 11:00 the
kernel's out-of-memory killer stopped the sign-off command of ``make
signoff`` (a 14 GB Python process; the two sign-off runs, the project's
power simulations and a one-core antenna deck run were then on the machine
together), after it had printed its electrical, slack, corners, grid and
power results; the project's checks ran to their end. ``make signoff`` was
started again at 11:25 in the same clone with the one-core run stopped; it
found every stage of the flow up to date and ran the sign-off command and
the checks again. The checks gave the same results as the first time. The
second sign-off run ended::

   SIGNOFF FAIL kladno_chip (not signed off): 26 passed; failed: clocks;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults,
   record

with the same counts of passed items and the same printed failures as the
``--release`` run below, and renewed runs/signoff.csv with r23's figures
(``--record``).

``--release`` on the release build (6,029 s)::

   SIGNOFF FAIL kladno_chip (not signed off): 26 passed; failed: slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels,
   faults

   slack       setup -0.489 ns at the slow corner in func and bist (61 of
               22,930 endpoints, 10.33 ns in all), worst quadrant_valid to
               lane 2's cell_tag[17]; hold -0.277 ns at the fast corner (100
               endpoints, 9.28 ns) and -0.193 ns at the typical corner (25)
               in func, shift and bist, worst lane 9's loaded to
               quadrant_enable[3]; setup at the typical and fast corners and
               in shift passes
   clocks      clk_core port skew: spi_ready 0.754 ns (slow) and 0.582 ns
               (typical) in func and bist against 0.5; the table collar's
               group_mismatch[2] 1.473 ns in shift against 1.2; clock pin
               slew 103.5 ps at most (limit 150), clk_sample and clk_spi
               ports pass
   electrical  slow: 7 slew (worst buf_ram1 A_DIN[19] 1.025 ns against
               0.595) and 15 capacitance (worst buf_ram1 A_DOUT[13]
               83.05 fF against 64); typical 6 and 6; fast 8 and 1; fanout
               passes
   drc         main deck and density pass (3 of 3)
   lvs         27 of 27 (704,423 instances, 82,432 nets, 34 ports)
   ir          VDD 0.555% (6 mV), VSS 0.424% (4.58 mV)
   power       66.71 mW on the workload at the slow corner, SRAMs included
   gatesim     24 of 24; rtl 6 of 6 (11,045 register next states); equiv
               6 of 6
   coverage    98.74% of lines, 97.82% of branches
   mutants     26 of 30 and 17 of 20
   size        62,412 cells without buffers and ties (62,442 synthesized)
   record      figures against runs/signoff.csv, which held run r17's

A release run counts an open item as a failure, so slack and electrical,
which have pending rows, fail here. The clocks row had been taken out at
``ffb519f`` after run r22c passed every clocks item, so r23's port skew
misses fail the check in either kind of run; the row is back.

The project's checks in ``make signoff`` (the first run; build/checks.log)::

   scan_shift         all 8 chains pass (0011, all ones, all zeros)
   reset_four_state   netlist and RTL pass
   clock_tree         FAIL: clk_core insertion 5.175 ns (at most 3.5),
                      skew 2.308 ns (at most 0.6), earliest sink 2.867 ns
   utilization        51.61% of the 4.786 mm2 core (85,041 standard cells,
                      1.43 mm2; 9 SRAMs, 1.04 mm2)
   gated_flops        94.5% (10,271 of 10,866 flops, 38 gates)
   power_ratios       idle 8.42% (5.379 mW), partial 39.15% (25.008 mW) of
                      63.871 mW, standard cells; idle SRAM rules met; clock
                      tree 22.868 mW at full load (35.8%)
   bist_fault         clean run and stuck cells in buf_ram4, energy_ram1 and
                      the table each reported at all 8 starts

Hand-off views
--------------

``make views SIGNOFF_OUT=build/signoff/release`` on the release build, with
the parasitics of the ``--release`` run, since ``make signoff``'s second
sign-off run had not written its report yet. Each view is read back by its
tool (build/flow/views/readback.txt)::

   ok gds      kladno_chip.gds: top kladno_chip, 2912.640 x 2914.380 um,
               58 layers, 327 cells
   ok lef      kladno_chip.lef: 34 pins (50 pad shapes), obstructions on
               Metal1 to TopMetal2
   ok liberty  kladno_chip_slow.lib, _typ.lib, _fast.lib: 37 timing arc sets
               each
   ok netlist  kladno_chip.v and kladno_chip_pg.v: linked, 704,423
               instances, 82,432 nets
   ok spef     slow, typ, fast: every net inside the pad ring annotated;
               30 pad-side nets without wire
   ok sdc      func, shift, bist
   VIEWS PASS

Each Liberty model was written in a session of its own corner; the sessions'
worst slacks match sign-off's (slow setup -0.49 ns, typical hold -0.19 ns,
fast hold -0.28 ns).

Power reports
-------------

``make power`` on the release build (1,481 s; build/flow/power)::

   window         cells mW   internal  switching    leakage    macros mW  pads mW      chip mW
   idle              5.379      3.412      1.881      0.086    0.040 est    0.021    5.440 est
   partial load     25.008     16.604      8.317      0.087    1.380 est    0.034   26.421 est
   full load        63.871     44.843     18.940      0.088    1.390 est    0.039   65.300 est

   idle_ratio 0.0842 (5.379 mW, limit 0.15) pass
   partial_ratio 0.3915 (25.008 mW, limit 0.40) pass
   idle_energy_sram_enables 0 (enabled for 0 ns, limit 0) pass
   idle_buffer_sram_reads 0 (enabled without a write for 0 ns, limit 0) pass
   clock tree 3.532 / 9.956 / 22.868 mW (35.8% of full load)
   POWER RATIOS PASS

The ratios count standard cells; the SRAM figures are estimates, since the
SRAM Liberty gives a fixed energy per access.
