Run r48: the walk's coefficient loads on prefix adders
=====================================================

Run r47 (runs/r47_walk_mend.rst) ended its global route's setup repair at
-3.146 ns on the walk's coef_a[19], whose load of covariance plus P11 was a
20-bit carry chain behind the purpose decode and the kept-covariance
select. Run r46's final report failed on the kept-covariance check's sum,
also a carry chain (check_count[1] to check_sum[18]). Commit ``5e4beb3``
builds the three coefficient loads and the check's 24-bit sum from the
project's prefix adder (rtl/prefix_adder.v), as the walk's other wide sums
already are. The function is unchanged.

``make ci`` at ``5e4beb3`` (a dry run of ``.ci/run`` in a clean clone,
2,126 s, passed): bench 17 of 17 (the runs took 126 s in all), coverage
99.03% of lines and 98.14% of branches, mutants 26 of 30 and 17 of 20 with
the same seven survivors, and the flow through placement with every
floorplan check and no TM2.bR marker.

Layout
------

``make gds`` at ``5e4beb3`` in a clean clone with an empty build folder,
at 8 threads, beside run r46's last ECO round, GDS and sign-off.

=========  =======  =======  ==============================================
stage      r48      r47      r48's result (flow reports); r47's in brackets
=========  =======  =======  ==============================================
synth        293 s    294 s  70,795 cells, 1,114,233 um^2 (71,018 cells,
                             1,116,577 um^2)
floorplan     13 s     18 s
pdn           12 s     16 s
place        595 s    585 s  2,440,963 um^2 (51%) (2,442,048 um^2, 51%)
cts        1,258 s  1,571 s  2,567,138 um^2 (54%), setup -0.22 ns,
                             TNS -1.25 ns, hold +0.07 ns, 3,122 hold
                             buffers (54%, -1.69 ns, TNS -28.10 ns,
                             +0.01 ns, 2,689)
=========  =======  =======  ==============================================

After the tree the worst path is the walk's coef_b[19] load at -0.22 ns
(r47: coef_c[19] at -1.69 ns), then the walk's anchor_delta and the BIST
compare of buf_ram1.

Global route
------------

The first route ended with no overflow in 526 s (the clock nets without
their non-default rules, 223 of them), and its estimate read setup
-3.35 ns and hold -0.73 ns. The setup repair started at -3.354 ns on the
walk's coef_b[19] (699 endpoints) and gave up at -2.955 ns on coef_c[20]
(257 endpoints, TNS -125.8 ns), against r47's -3.146 ns. The prefix adders
gained 1.47 ns after the clock tree and almost nothing at global route.

The path to coef_b[19] at the first route (slack -3.354 ns):

=====================================================  ========
part                                                   time
=====================================================  ========
launch clock at channel[2], through a wire buffer of   6.26 ns
1.18 ns; the capture clock at coef_b[19] arrives at
4.27 ns, both below the walk's clock gate
channel[2] to the kept-covariance select (decode,      2.69 ns
shadow compare, a buffer on 0.44 pF and a nor2 at
0.82 ns)
the select's buffer tree (one sg13g2_buf_16 at         2.11 ns
1.47 ns on a long wire)
the sum after the select                               4.94 ns
=====================================================  ========

The 2.0 ns between the launch and capture clocks of two registers below
the same clock gate is the clock tree's spread (the pending list's
clock_tree item), which no change of the RTL removes. The RTL builds the sum from the prefix adder, but the mapped path still
passes about 25 cells, which suggests that the synthesis mapping at its
delay target restructures the adder; this was not checked further. The
select and its long wire come before the sum. Commit ``3d0079e`` therefore
puts the kept covariance in place of word 1 as the table word is taken, one
cycle before the walk uses it, so that the sums start from a register. The
bench passes on it (17 of 17), and with the replacement held off it fails
(the spi run's dwell after a covariance write). Run r48 was stopped in the
grt stage's hold repair, and run r49 lays out that RTL.
