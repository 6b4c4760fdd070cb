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

The likely cause is local density rather than the total: utilization after
the tree is 50%, but the global placer packs cells to its target density of
0.60 around the spine and in the south half of the core (see the r05
picture), and Metal2 keeps only a third of its tracks. The next run should
route one iteration with congestion allowed to get the map, then spread the
placement (a lower target density) or give Metal2 and Metal3 more tracks,
judging each at global route.
