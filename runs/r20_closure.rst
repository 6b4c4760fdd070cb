Run r20: the closure changes from an empty build folder
=======================================================

Run r20 is the flow of commit ``adcdc45`` from an empty build folder at 8
threads, on the RTL with the walk's chord-centred rows, the table write that
restarts only its own channel, and the demand gating of the replay path, lane
bank, register file and scheduler. Its layout has the frozen outline, the
SRAM pin registers in the channels with 80 um mouths, stubs to all twelve
core supply pads, and the clock tree by branch cells. Later commits up to the
sign-off runs changed no flow script, constraint or RTL.

Stages::

   synth       179 s, 62,846 cells (58,955 in run r18)
   place       535 s; setup -2.26 ns on placement parasitics (r18: -0.93)
   cts         291 s; 41 branch drivers, 29 of them sg13g2_dlygate4sd3_1 and
               6 sg13g2_dlygate4sd2_1; branch medians up to 3.53 ns; spi_sck
               rising branch 1.41 ns against 2.32 ns falling, 2.60 ns after
               two delay cells
   grt         1,289 s; no overflow after 18 extra iterations; setup
               -1.53 ns, TNS -92.13 ns, hold -0.59 ns after its repair
   route       1,903 s; 0 violations
   eco         2,061 s; before: setup -3.30 ns, TNS -170.24 ns, hold
               -0.84 ns, 367 slew, capacitance and fanout violators; 259 nets
               over a limit at 0.85 of margin (161 drivers sized up, 85
               buffered); after the repair -0.66 / -3.01 / +0.10 ns; 1,664
               cells, 5,393 nets routed again; 72 antenna violations, 0
               after two rounds
   eco2        1,523 s; before -0.85 / -10.49 / -0.04 ns; 16 register clock
               pin buffers; after the repair -0.53 / -2.32 / +0.10 ns; 147
               cells, 2,633 nets routed again
   final       100 s; setup -1.04 ns, TNS -5.65 ns, hold -0.05 ns
   gds         511 s

Setup
-----

Before the first ECO round the worst paths ended at the SPI read-data
register, whose mux gathers registers from the whole core, at the energy
unit's clock gate enable, and at the replay root word::

   u_core.u_spi.read_data[19]$_DFFE_PN0P_/D          -3.304
   u_core.u_energy.u_unit_gate.u_cell/GATE            -2.906
   u_core.u_buffer.replay_word[23]$_DFF_PN0_/D        -2.755

The replay root's inputs now come from the DOUT registers in channels A, B
and C, up to about 500 um away across the spine, where run r18 had them at
the mouths next to the root. The ECO's sizing took the worst path to
-0.66 ns, and each round's own routing moved it back. Sign-off's worst path
is the BIST collar's compare: without the SRAM clock advance, clock to DOUT
(6.74 ns with OCV) and the collar's compare tree do not fit in the period::

   setup/bist/slow: -1.043 ns, u_buf_ram1 A_DOUT[41] to
   u_buf_ram1.u_collar.group_mismatch[10]

Electrical
----------

The flow's final report lists 27 pins over the slew limit at the slow corner
besides the pads, the worst the shared write word's wires to the buffer
banks (A_DIN[23] of buf_ram2 and buf_ram3, 1.78 ns against 0.60), and three
outputs over the fanout of 8. Every SRAM pin net is routed again in each ECO
round, which the margin pass cannot foresee.

Clock tree
----------

scripts/clock_tree.tcl on the extracted final layout::

   FAIL clk_core insertion     4.449 ns, at most 3.5 ns (earliest 2.735 ns)
   FAIL clk_core skew          1.714 ns, at most 0.6 ns
   info clk_core tree slew     1.730 ns over 16497 pins
        (u_core.u_lanes.g_lane[3].u_lane_gate.u_cell/CLK)

The skew is close to run r18's (1.789 ns) and the insertion 0.26 ns longer.
A branch cell's clock pin with 1.73 ns of slew shows that at least one branch
of the top tree is driven too weakly, which was not examined further in this
run.

Project checks
--------------

``make checks`` on r20 (own checks)::

   ok   chains 0 to 7: zeros, ones and 0011 come out after exactly the chain length
   ok   four-state reset, netlist and RTL
   ok   utilization  51.79% of the 4.786 mm2 core (85,830 standard cells
        1.439 mm2, 9 SRAMs 1.04 mm2), limit 52%
   ok   gated flops  94.5% (10,271 of 10,866)

   ok   power ratios  idle 8.03% (5.135 mW), partial 39.01% (24.931 mW),
        full load 63.915 mW; idle SRAM enables 0; clock tree 35.1% of full
        load, 39.1% of partial and 64.2% of idle power
   ok   memory BIST   clean at all 8 starts; a stuck cell in buf_ram4,
        energy_ram1 or the table reported in BIST_RESULT (0x010, 0x040,
        0x100) at all 8 starts
   FAIL clock tree    insertion and skew, as above

By unit, the scheduler drew 1.20 mW in partial load against 2.20 mW at full
load (54%), where run r18's drew 98.8%, and the lane bank's fanout 50%.

Sign-off
--------

The checks ran on r20's build in two runs with ``--only`` at commit
``dfaa350`` (the pending list as committed there), after one run of the
functional checks on the RTL of commit ``adcdc45``, which is r20's::

   run r20_rtl: lock, design, bench (17 of 17), coverage (98.74% of lines,
                97.82% of branches), mutants (26 of 30, 17 of 20) pass
   run r20_a:   lock, design, size, bench, structure, equiv, crossings,
                placement, antenna, grid, parasitics, corners, constrained,
                exceptions, sdc, macros, routing, power, gatesim (24 of 24)
                pass; ir passes (0.54% on VDD, 0.45% on VSS, twelve sources);
                electrical and slack open on their pending rows; clocks fails
                (one clock pin at 257.8 ps at the typical corner; the port
                registers pass in every mode); rtl (6 of 6) and goals (die
                area 8,488,540 um^2) pass; verdict SIGNOFF FAIL on clocks,
                the only failed check not on the pending list
   run r20_b:   drc fails: 24 TopVia2 spacing errors (TV2.b) at the south
                VSS pad's stub, whose via met a VSS strap's via onto the
                ring, and the whole die's Metal2 density under 35% (M2.j);
                lvs passes (27 of 27); verdict SIGNOFF FAIL on drc, which
                had no pending row when the run started

Not run on r20: the record check (no whole run), make views and make power
(make checks measured the same power). The pending rows for drc and clocks
were added after these runs. The kit's extra DRC rules ran later on their
own (run extra20, ``signoff run signoff/kladno_chip_extra_rules.toml --only
drc``, one core)::

   FAIL  drc   3 of 5 items passed, 18961 s
         ran 863 KLayout rules, density
         fail rule/M2.j: 1 (global Metal2 density under 35%)
         fail rule/TV2.b: 24 (the supply stub above)

They found no item of their own.

Electrical at the slow corner: 31 pins over the slew limit and 12 over
capacitance. Slack: setup -1.043 ns in func and bist at the slow corner,
hold -0.049 ns in func, shift and bist at the fast corner.
