Run r17: the flow again from an empty build folder, the scan run in gate simulation, and a whole sign-off run
=============================================================================================================

Run r17 is the flow of commit ``a8ecf3a`` (that of run r16) from an empty
build folder on a new machine, at 8 threads. Its global route read the same
figures as run r14's (setup -1.20 ns, TNS -60.07 ns), its first ECO round
changed the same 260 cells and routed the same 2,801 nets as run r15's, and
its final report equals run r16's, so the flow repeats exactly at a fixed
thread count and r17 stands for r16.

Stages::

   synth       118 s, 58,955 cells
   place       236 s
   cts         155 s
   grt         499 s; setup -1.20 ns, TNS -60.07 ns on global-route parasitics
   route       1,669 s
   eco         1,639 s; before: setup -1.32 ns, TNS -45.95 ns, hold -0.25 ns;
               10 SRAM clock drivers made sg13g2_buf_8; after the repair
               0.00 / 0.00 / +0.10 ns; 260 cells new, resized or moved, 2,801
               nets routed again, detailed route 518 s; 17 antenna
               violations, 0 after one round
   eco2        1,522 s; before: -0.06 / -0.56 / -0.05 ns; 2 more SRAM clock
               drivers; after the repair +0.06 / 0.00 / +0.10 ns; 89 cells,
               2,443 nets routed again; 9 antenna violations, 0 after one
               round
   final       98 s; setup +0.03 ns, TNS 0.00, hold +0.07 ns (flow
               constraints, scaled extraction)
   gds         727 s; every fill square on the 5 nm grid; Metal5 49.2% of the
               die and 16.1% in its sparsest 400 um tile

The scan run in gate simulation
-------------------------------

Sign-off's gate simulation had failed the bench's scan run on every final
netlist since run r10, in all eight chains ("pattern never reached
scan_out[k] within 4200 shifts"). The run's own command, repeated on r17's
placed netlist with a monitor on chain 7, showed the SPI block's reset held
asserted through the whole shift although test_mode and rst_n were both
high. In the C++ that Verilator made, the netlist's
``n_so19939 = ~(rst_n & test_mode)`` was computed only in the start-up
(settle) function: logic fed only by members of the bench's interface,
which the bench class writes through a virtual interface, was evaluated once
and never again. The bench now copies every chip input from the interface
in a process of its own module, so that the inputs change as ordinary
signals. With that change alone, chains 0 to 6 passed.

Chain 7 still failed: the bench changed scan_in in the same time step
as the falling clock edge, which clocks the chain's first (falling-edge) SPI
flops, so those flops took the next bit and the pattern's first bit was
lost. scan_in now moves 5 ns after the falling edge. With both changes,
``signoff run --only gatesim`` on r17's placed netlist passed every run (24
items; the 25th said that the gatesim pending row now covered nothing), the
scan run reporting each chain's exact length (six of 1,730 flops, 137 and
116), and the RTL bench still passed (17 of 17 items).

The whole sign-off run
----------------------

No whole run had ended before: the kit's extra rule deck runs on one core,
and on this die one of its parts took about four hours (run r14), so the
runs on r12 and r14 were stopped or killed while it ran. The configuration
now sets ``decks.extra_rules = false``, as a release does for a design of
over 10,000 cells, so drc runs the kit's main deck (591 rules, in tiles) and
its density deck. ``signoff run signoff/kladno_chip.toml -D build=build/r17
-j 8 --record`` ended after 85 minutes with SIGNOFF OPEN: 26 checks passed,
and drc, clocks and electrical failed only on items of the pending list. Its
figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - r17 (whole run)
   * - setup, worst over func, shift and bist
     - +0.028 ns at slow (u_energy square_carry[2] to energy_step[31]);
       typ +3.24, fast +5.09 ns
   * - hold, worst
     - +0.169 / +0.112 / +0.074 ns at slow / typ / fast
   * - output setup, spi_miso
     - +0.234 ns at slow
   * - electrical
     - slow: 12 slew (worst 3.154 ns against 2.507), 27 capacitance (the
       spi_miso pad with its 10 pF board load), 5 clock buffers at fanout
       16; typ: 1 slew (buf_ram4 A_DIN[49] 0.534 ns against 0.476)
   * - clocks
     - clock pin slew 333 ps at typ on 17 register clock pins; clk_spi port
       skew in shift 2.059 ns at slow and 1.478 ns at typ (limit 1.2);
       every other port skew passes
   * - drc
     - 2 items: Metal5 under 25% in two 800 um windows (M5Fil.h); the 653
       pad exit markers lie inside the pad cells and are not counted; no
       off-grid fill
   * - lvs
     - passes, 737,058 instances, 77,112 nets and 34 ports compared
   * - IR drop
     - 0.76% on VDD (8.26 mV), 0.57% on VSS, at 1.25 times the workload's
       73.0 mW
   * - gatesim
     - passes, 24 of 24 items, the scan run on the final netlist included
   * - coverage, mutants
     - lines 98.8%, branches 97.8%; mutants 27 of 30 caught (90%), control
       18 of 20 (90%)

The mutants check passes its bars with five survivors, which still need
better tests: spi_slave.v line 187 (the write_seen condition inverted),
lane_bank.v line 148 (load_hit of lane 4 stuck at 1 in lane_demand),
mbist_collar.v line 26 (buf_ram4's collar background stuck at 1), and
lane.v lines 56 and 79 (word_last of lane 10 never reset, word_valid stuck
at 0 in its active term).

The project's checks on r17 (``make BUILD=build/r17 checks``): scan shift
passes in all 8 chains, the four-state reset passes on the RTL and the
final netlist, utilization 49.18% (79,170 cells, 1.34 mm2), flops behind
gates 91.4%, clk_core insertion 4.349 ns and skew 1.846 ns (both missed),
idle power 10.1% of full load (passes), partial load 48.5% (34.0 of
70.2 mW, missed), and no enable of an energy SRAM or read of a buffer SRAM
while idle.

Before the whole run, ``--only drc`` on r17 (40 minutes at -j 4) gave the
same two items; a run of the configuration for the extra rules, started
beside it, was stopped after about 15 minutes to leave memory for the whole run,
so the extra rules were not run on r17.

Run r18: clock pin buffers and Metal5 fill over the SRAMs
---------------------------------------------------------

The 17 clock pins over 150 ps hang straight on the nets between the tree's
levels (pin_words[21] on clknet_4_2_0 of replay_clk, with 0.42 ns at the
slow corner; the assembly registers on three nets of the sample clock tree;
one register behind a repair buffer of the tree). The second ECO round now
gives each register clock pin over 0.18 ns at the slow corner a buffer
beside it (pins of one net within 40 um share one), and sizes up SRAM clock
drivers from 0.18 ns (an sg13g2_buf_8 to an sg13g2_buf_16). The fill stage
puts Metal5 fill over the SRAMs again, on a region snapped to the 5 nm grid.

Run r18 takes r17's first ECO round through that second round (flow of
commit ``5a0a9c1``). Its first try stopped in insert_buffer on EST-0104
after the SRAM drivers had been sized; the estimate is now made again after
each kind of edit. The first round's code is unchanged, and under the
earlier commit ``6393e1b`` it had reproduced r17's first round exactly (the
same 260 cells and 2,801 nets), so it was not run again for the fix::

   eco2        1,822 s; before: -0.06 / -0.56 / -0.05 ns; 10 SRAM clock
               drivers sized up, 9 clock pin buffers for 17 pins; after the
               repair +0.06 / 0.00 / +0.10 ns; 117 cells, 2,487 nets routed
               again, detailed route 560 s; 6 antenna violations, 0 after
               one round
   final       109 s; setup +0.02 ns, TNS 0.00, hold +0.06 ns
   gds         656 s; Metal5 50.5% of the die and 26.8% in its sparsest
               400 um tile (r17: 16.1%); 9 fill squares off the grid in the
               die's corner polygons dropped, none left (a KLayout count)

``signoff run signoff/kladno_chip.toml -D build=build/r18 -j 8 --only
placement,parasitics,corners,electrical,slack,clocks,antenna,routing,macros,lvs,drc,sdc,constrained,exceptions``
judged r18's layout. No bench, gatesim, coverage, mutants, power, ir, grid,
equiv or rtl check was run on r18.

.. list-table::
   :header-rows: 1

   * - check
     - r17 (whole run)
     - r18 (--only)
   * - slack
     - 57 of 57 items pass; setup +0.028 ns, hold +0.074 ns worst
     - 57 of 57 items pass; setup +0.017 ns, hold +0.056 ns worst
   * - clock pin slew at typ
     - 333 ps, 17 pins over 150 ps
     - worst 98 ps, passes in func, shift and bist
   * - clk_spi port skew, shift
     - 2.059 ns at slow, 1.478 ns at typ (limit 1.2)
     - 2.036 ns at slow, 1.465 ns at typ
   * - electrical, slow
     - 12 slew, 27 capacitance, 5 fanout
     - 16 slew, 25 capacitance, 5 fanout (worst slew the same pin,
       3.154 ns)
   * - drc (main deck and density)
     - 2 items, M5Fil.h
     - no item (the pending row that covered M5Fil.h is removed)
   * - lvs
     - passes
     - passes, 736,946 instances, 77,132 nets and 34 ports compared
   * - antenna, routing, macros, corners, parasitics, sdc, constrained,
       exceptions, placement
     - pass
     - pass

The project's checks on r18 (``make BUILD=build/r18 checks``): scan shift
passes in all 8 chains, the four-state reset passes on the RTL and the
final netlist, utilization 49.19% (79,189 cells), flops behind gates 91.4%,
clk_core insertion 4.192 ns and skew 1.789 ns (both missed; which of the
second round's changes lowered them from r17's 4.349 and 1.846 ns was not
examined), idle power 10.2% of full load (passes), partial load 48.5%
(34.1 of 70.3 mW, missed), and no idle enable of an energy SRAM or idle read
of a buffer SRAM.

R18 has four more slew misses at the slow corner than r17, which were not
examined. They, the clk_spi port skew, the clock tree targets and the
partial-load power ratio are the next work (signoff/pending).
