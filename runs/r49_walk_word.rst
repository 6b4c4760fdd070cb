Run r49: the kept covariance taken with the table word
=======================================================

Runs r47 and r48 ended their global routes' setup repairs at -3.146 and
-2.955 ns on the walk's coefficient loads, where the target decode, the
kept-covariance select and its long buffered wire came ahead of the
coefficient sums (runs/r48_walk_adders.rst). Commit ``3d0079e`` puts the
kept covariance in place of word 1 as the walk takes the table word, one
cycle before the sums use it. A read that returns a written word is acked
at least three cycles after the arbiter's save read has set the kept word,
so the walk sees the same words as before. The bench passes on it (17 of
17); with the replacement held off, the spi run fails on its dwell after a
covariance write.

Layout
------

``make gds`` at ``3d0079e`` in a clean clone with an empty build folder,
at 8 threads, beside run r46's GDS stage and sign-off and a CI dry run.

=========  =======  =======  ==============================================
stage      r49      r48      r49's result (flow reports); r48's in brackets
=========  =======  =======  ==============================================
synth        304 s    293 s  70,636 cells, 1,113,843 um^2 (70,795 cells,
                             1,114,233 um^2)
floorplan     19 s     13 s
pdn           11 s     12 s
place        657 s    595 s  2,441,734 um^2 (51%) (2,440,963 um^2, 51%)
cts        1,084 s  1,258 s  2,556,782 um^2 (53%), setup -0.70 ns,
                             TNS -4.07 ns, hold +0.09 ns, 2,486 hold
                             buffers (54%, -0.22 ns, TNS -1.25 ns,
                             +0.07 ns, 3,122)
=========  =======  =======  ==============================================

After the tree the five worst paths run from the clock update's multiplier
to its accumulators (-0.70 ns); the walk's coefficient loads are not among
them.

The first global route ended with no overflow in 1,030 s, and its estimate
read setup -2.34 ns and hold -0.93 ns (r48: -3.35 and -0.73 ns). The setup
repair started at -1.943 ns on the walk's scale[8] (1,310 endpoints) and
gave up at -1.290 ns on the clock update's accumulator_high[30] (170
endpoints, TNS -78.8 ns), against r48's -2.955 ns and r46's -0.952 ns. The
walk's coefficient loads are no longer at the top. The run was in the grt
stage's hold repair when this record was written.

The hold repair and the repair route took the stage to 3,038 s. The repair
route's congestion table shows edges at 65,5xx tracks on Metal2 to Metal5
(total overflow 1,113,885, demand 2,142,058 against 1,045,184 at the first
route), the wrapped usage count of run r47's GRT-0228, this time without
any non-default rule and without stopping the stage. The antenna repair
that follows (572 diodes and 93 jumpers in its first iteration) routed
again with no overflow, and the stage went on to detailed routing.
Whether the guides of the nets routed in between are sound shows only in
the detailed route.

The grt stage ended after 4,333 s at setup -1.36 ns (TNS -325.95 ns) and
hold -0.23 ns on its global-route estimate (r46: -1.68 ns, TNS -69.10 ns,
hold -0.21 ns). The detailed route started next.

The detailed route ended with no violation (30,457, 5,046, 4,099, 37, 2,
2 and 0 after its passes), so the guides from the global route with the
wrapped usages routed. It left 53 antenna violations, which one repair
took to 0 before the router's second run; that run was going on when
this record was written, and the ECO rounds follow it.

The route stage took 4,622 s and ended with no antenna violation. The first
ECO round's extraction reads setup -3.03 ns (TNS -1,761.74 ns) and hold
-0.60 ns at its start, against r46's -4.53 ns (TNS -380.31 ns) and
-0.50 ns: a better worst path, but far more failing endpoints. The round
was running when this record was written; the build folder's stamps let
``make gds`` in the same clone go on from it.
