Run r24p: the second and third ECO rounds on run r23's first round
===================================================================

Run r24p starts from run r23's eco.odb (the layout after the first ECO round,
runs/r23_release.rst) and runs the second round again with commit
``d33341c``, which routes again only the nets that a round changes and adds a
third round. ``make BUILD=... -o .../eco.odb .../eco3.odb`` made both rounds
at 8 threads in a folder of its own, then the final, sealring and GDS stages,
and ``signoff run signoff/kladno_chip.toml -D build=... -j 6`` judged the
result. The sign-off run was stopped after its clocks check to free the
machine for the release run, so routing, DRC, LVS, IR, the gate-level and
netlist checks and mutants were not run on r24p. It is a trial of the later
rounds, not a release run.

The rounds (flow's estimate on the extracted layout, slow corner)::

                         before repair     after repair     cells   nets routed again   time
   round 2 (r23)         -0.31 / -0.40     -0.09 / +0.10    164     2,748                2,621 s
   round 2 (r24p)        -0.31 / -0.40     -0.09 / +0.10    164     501                  1,557 s
   round 3 (r24p)        -0.42 / -0.22     -0.01 / +0.10    274     678                  1,308 s
   final (r24p)          setup -0.11, hold +0.04

The router's first pass in round 2 left 2,444 violations against r23's
11,563, and every pass ended at 0. Keeping the wires of the SRAM and pad nets
did not bring back the router stop of run r09 (DRT-1010).

Sign-off, as far as it ran::

   slack       setup -0.110 ns at the slow corner in func and bist, 9 of
               22,930 endpoints, 0.312 ns in all, worst the energy unit's
               square_carry[2] to energy_step[30] (7.77 ns of logic);
               hold passes at every corner and mode (r23: -0.277 ns)
   electrical  all at SRAM pins: slow 2 slew (buf_ram1 A_DIN[37] 0.693 ns
               against 0.595) and 12 capacitance (buf_ram1 A_DOUT[12]
               83.16 fF against 64); typical 1 and 5, fast 3 and 1
   clocks      28 of 33: clk_core port skew at spi_ready 0.670 ns at the
               slow corner and 0.507 ns at the typical corner (limit 0.5) in
               func and bist, and 1.420 ns in shift at the table collar's
               group_mismatch[2] (limit 1.2); clock pin slew passes
   passed      lock, design, size, structure, equiv, bench, crossings,
               coverage, placement, antenna, parasitics, corners, grid,
               constrained, exceptions, sdc, power

Cause of the clock misses
-------------------------

The free register branch's root net (clkbuf_0_clk_core_free33560_regs to
clkbuf_1_0_0 and clkbuf_1_1_0) was not among the nets that round 2 routed
again, yet it grew from 0.213 pF to 0.312 pF extracted. A trial of round 2
that saved the layout right after its main detailed route showed the cause.
The router's search and repair had moved a Metal3 piece of that net, so its
capacitance was still 0.2125 pF but clkbuf_1_0_0/A broke the antenna rule at
Metal3 (cumulative ratio 260.75 against 200). repair_antennas then put a
diode beside that pin and routed the whole net again from new guides, which
added the 0.1 pF. clkbuf_1_1_0 now takes 0.42 ns against about 0.13 ns for
its siblings, and spi_ready, behind it, is clocked 0.67 ns after the mean.

Two ways round it were tried and dropped:

- An incremental global route (``global_route -start_incremental`` after the
  repair, ``-end_incremental`` after the wires were removed) grew the root
  net only to 0.256 pF, but it left the 103 new nets of the round without
  guides, and the router left them unrouted.
- A diode of the ECO's own beside the failing gate pin, joined to the net
  with the net's wires kept, then a global and a detailed route: the
  antenna check afterwards gave the same four nets at the same ratios, so
  the diode was not taken into the net's wiring.

Cause of the SRAM pin misses
----------------------------

Round 3's margin check (0.85) found no SRAM pin, and its own routing then
lengthened DOUT and DIN nets in the channels. Each DOUT net over its limit
has its capture register within 10 um of the pin and two gates about 180 um
along the channel (buf_ram1 A_DOUT[12]: the register at 6 um, an inverter
and a nor4 at 180 um). Commit ``35fd804`` judges SRAM pins at 0.75 and lets
a DOUT buffer take only the loads beyond 50 um.

Setup
-----

Each round's routing costs setup that its repair did not see: round 2's
from -0.09 to -0.42 ns, round 3's from -0.01 to -0.11 ns. The worst path
runs through the energy unit's accumulator carry chain, launched and captured
on the energy unit's own gated branch.
