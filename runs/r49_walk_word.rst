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
