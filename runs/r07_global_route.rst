Run r07: first global route, stopped
====================================

Global routing started from the r06 tree (``make grt``) with the layer
adjustments of flow/grt.tcl: Metal2 0.65, Metal3 0.50, Metal4 and Metal5
0.15. That leaves these resources::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical      1494335        492325          67.05%
   Metal3     Horizontal    1795560        857802          52.23%
   Metal4     Vertical      1508032       1211731          19.65%
   Metal5     Horizontal    1779188       1461702          17.84%

The router did not remove its overflow. The first try ran its 50 extra
iterations (GRT-0101, GRT-0102), dropped the clock nets' non-default rules
to relieve congestion (GRT-0273) and started a second round, 33 minutes in
all, before it was stopped. A second try with 10 iterations a round and
congestion allowed, to get the final congestion report, was in its third
round after 24 minutes with iterations slowing to several minutes each, and
was stopped as well. Neither wrote an overflow figure or a database, so this
run has no routed timing, overflow count or congestion map.

A third try with one extra iteration and congestion allowed finished in
7 seconds of routing and gave the figures::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          492325        160148           32.53%             1 /  3 / 7474
   Metal3          857802        253835           29.59%             6 /  1 / 3849
   Metal4         1211731        170119           14.04%             1 /  4 / 13818
   Metal5         1461702        107371            7.35%             7 /  0 / 1878
   Total          4023560        691473           17.19%            15 /  8 / 27019

Usage is low everywhere, so the overflow is local. Of the 24,472 units of
overflow in the congestion report, 21,872 lie in gcells of zero capacity, and
the 200 um bins with the most overflow all lie over the SRAM spine (x 1000 to
1800 um, y 1200 to 2400 um), mostly in the vertical direction. The 512x64
macros obstruct Metal2 completely and Metal4 in 201 places, so nothing runs
north to south across the spine. The placer puts logic inside the pin
channels A, B and C, and nets between two channels, or between a channel and
the table or energy row, have no vertical path except around the spine's
ends. The router then routes them straight over the macros and cannot remove
the overflow in its extra iterations, which is why the earlier tries did not
converge.

The fix belongs to the floorplan: keep cells in the channels to those that
connect to the facing SRAM pins (the DOUT registers and the address and
control drivers), so that every other net leaves by the channel mouths,
and check that the flanks beside the spine carry the vertical demand. It
will be judged at global route with one iteration and congestion allowed
before a full run.

A first try of that fix held the channel interiors to 25% density with
partial placement blockages. Detailed placement then failed (DPL-0036): the
repair buffers on the SRAM pin nets and the DOUT logic did not fit in the
channels at that density. The change was not kept, and the next try must
leave the channels room for the pin-side cells and move only the rest.
