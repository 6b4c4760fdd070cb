Run r22: the release run, stopped in the second ECO round
=========================================================

Run r22 is ``make signoff`` from a clean checkout of commit ``197bb98`` with
an empty build folder, at 8 threads. It holds the energy unit's address
split (no 11-bit divide by 3 between registers and the SRAM enables), the
clock buffers moved off macros and channels, the ECO's buffers at clock gate
pins and at SRAM input pins behind strong drivers, and the denser Metal2
fill. The collar group registers are left to the placer (runs r21 and r22a,
runs/r21_collar_trial.rst).

Stages::

   synth       202 s, 62,471 cells (r20: 62,846)
   place       394 s; setup -1.31 ns, TNS -19.37 ns on placement parasitics
               (r20: -2.26 / -24.34), the clock update's carry worst
   cts         256 s; 65 clock buffers moved off macros and channels, 14 more
               after the balance; 3,051 hold endpoints, 2,300 hold buffers;
               setup TNS 0.00 after the repair (r20: -0.69)
   grt         3,188 s; global route 214 s, no overflow after 17 extra
               iterations; setup -1.46 ns and 1,941 hold endpoints before the
               repair (r20: -1.80 ns, 1,336); the hold repair with its
               incremental route took 2,880 s (r20: 937 s); after it -1.21 ns,
               TNS -96.05 ns, hold -0.23 ns (r20: -1.53 / -92.13 / -0.59)
   route       2,349 s; 0 violations
   eco         2,853 s; before: setup -2.56 ns, TNS -48.85 ns, hold -0.15 ns,
               342 slew, capacitance and fanout violators (r20: -3.30 /
               -170.24 / -0.84, 367); 299 nets over a limit at 0.85 of margin
               (212 drivers sized up, 76 buffered), 5 clock gate pin buffers,
               1 SRAM input pin buffer; after the repair -0.17 / -0.39 /
               +0.10 ns (r20: -0.66 / -3.01 / +0.10); 512 cells and 3,409 nets
               routed again; 0 router and 0 antenna violations
   eco2        before: setup -0.31 ns, TNS -5.13 ns, hold -0.08 ns (r20:
               -0.85 / -10.49 / -0.04); after the repair -0.08 / -0.08 /
               +0.10 ns; then its global route of all nets ended with three
               cells at an overflow of one at channel A's east mouth and
               stopped the stage (GRT-0116)

``make signoff`` ended there with exit code 2, so neither the sign-off
command nor the project's checks ran on r22, and ``signoff run
signoff/kladno_chip.toml --release`` was not run.

The second round was then run again by hand from r22's eco.odb, in a
folder of its own, with commit ``b22595a``, which let the round's global
route pass its congestion on to the detailed router. The repair was the same
(100 cells, 2,610 nets routed again), the detailed route ended with 0
violations, and the antenna check found 18 violations. After
repair_antennas the next detailed route stopped at once::

   [ERROR DRT-0352] Input route guides are congested.

So the overflow at channel A's east mouth stops the round either way, and
``b22595a`` was reverted. The congestion there comes from the ECO's global
route of every net after 2,610 nets lost their wires, beside the buffer
banks' DOUT registers at that mouth (bank_dout[1][53] to [59] among the
overflowing nets); it has not been read further. The ECO's timing at each
step is the flow's own estimate on extracted parasitics, so the figures above
are not sign-off figures.
