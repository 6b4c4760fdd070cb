Runs r21 and r22a: collar placement and clock buffer trials
===========================================================

Run r21 took run r20's synthesized netlist and floorplan through the flow of
commit ``4a0ee4a`` at 8 threads, to try three causes found in r20's routed
layout before the release run.

- The collar of buf_ram1 missed setup by 1.04 ns. Its group registers stood
  beyond buf_ram0 and at both mouths of channel A, and the channel keep-out
  had moved a compare gate (sg13g2_nand3_1, a synthesized name that the
  collar name test did not match) to the east mouth, so 0.20 pF of wire
  followed the SRAM's clock to DOUT. The group registers are now fixed beside
  their DOUT pins during global placement, and the gates between DOUT and a
  group register may stay in the channel.
- A clk_sample buffer that the legaliser had moved into channel A drove flops
  beyond buf_ram0 over 1 mm of wire (258 ps of clock slew at one pin). Clock
  buffers on a macro or in a channel whose loads lie outside both now move to
  the middle of their loads.
- The energy unit's bank and row came through an 11-bit divide by 3 (41 gate
  levels to ram_men). That RTL change came later and is not in r21.

Stages::

   pdn         9 s (the supply stub change of de5ac02)
   place       361 s; 120 collar group registers fixed; 885 compare gates
               allowed in the channels; setup -1.52 ns, TNS -21.37 ns on
               placement parasitics (r20: -2.26 / -24.34); the collar paths
               left the worst list, which the energy unit's ram_men leads
   cts         285 s; 56 clock buffers moved off macros and channels, 10 more
               after the balance; setup TNS -0.01 ns after the repair (r20:
               -0.69)
   grt         global route without overflow after extra iterations, 763 s
               (r20: 261 s); setup -2.77 ns before the repair (r20: -1.80);
               1,914 hold endpoints (r20: 1,336); the incremental route after
               the hold repair stopped with GRT-0232

All 20 overflowing global-route cells stood at the two mouths of channel C
(x 1087 to 1108 and 1843 to 1850 um, y 2369 to 2520 um), where the nets of
the table SRAM's 73 pin registers, buf_ram4's capture registers and now both
collars leave the channel::

   violation type: Horizontal congestion
     srcs: ... u_table_ram.u_collar.group_mismatch[0] ... group_mismatch[7] ...
     comment: capacity:22 usage:23 overflow:1

Channel C's collars met setup in run r20 (buf_ram4 -0.03 ns after the ECO,
the table's not listed), so the next run fixed the collars of buf_ram0 to
buf_ram3 and of the energy SRAMs only.

Run r22a: collars outside channel C
-----------------------------------

Run r22a was the first release run, from a clean checkout of commit
``15f6368`` with an empty build folder, on the new energy unit RTL. It fixed
88 group registers and let 621 compare gates stay in channels A and B::

   place       357 s; setup -1.51 ns, TNS -28.66 ns on placement parasitics,
               the clock update's accumulator worst
   cts         343 s; setup TNS -0.42 ns after the repair
   grt         no convergence in 50 rip-up iterations; the router then
               dropped the non-default rule of two clock nets and began
               again, and was at iteration 39 of 50 after 30 minutes

It was stopped there. The same commit with the pinning switched off (run r22)
had started beside it and reached setup -1.31 ns and TNS -19.37 ns after
placement and TNS 0.00 after the tree's repair, so run r22 became the release
run and the pinning code was taken out. The collar's long DOUT wire stays an
open cause (signoff/pending, kladno_chip:slack).

ECO round on r20's layout
-------------------------

The second ECO round of commit ``f6a44fd`` ran on r20's eco.odb at 4 threads
to try the new edits. It put a buffer beside 22 clock pins, among them the
CLK pins of lane 3's gate and the capture word's gate (1.90 ns of slew at
the slow corner on a 0.81 pF top-tree net), and an sg13g2_buf_4 in front of
4 SRAM input pins at the end of long wires. The edits and the repair ran in
232 s without error. The run was stopped during its detailed route, so its
timing after routing was not seen.

Metal2 fill
-----------

flow/gds.py on r20's final layout with the Metal2 coarse squares 0.9 um
apart reached 35.2% of the die (r20: 34.8% at 1 um, M2.j wants 35%), the
densest 400 um tile at 67.9%. The flow now sets 0.8 um.

Not done
--------

r21 was not routed, and none of its figures passed through sign-off.
