Runs x34 and r35: a clock leaf for each SRAM
============================================

Runs r31 to x33 (runs/r31_lean_t5.rst) stopped in the grt stage's hold
repair, because the tree builder's macro tree had one sg13g2_buf_4 leaf for
the clock pins of buf_ram2, buf_ram3, buf_ram4 and table_ram. Its log shows
the default behind that leaf::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 5.

Each SRAM has A_CLK and A_BIST_CLK 1.5 um apart on its pin edge, so the
clock tree stage now asks for macro clusters of two within 20 um
(``-macro_clustering_size 2 -macro_clustering_max_diameter 20``). The
builder then made 14 macro clusters of the 18 SRAM clock pins, none of
which spans two SRAMs.

Trial x34
---------

Trial x34 took run r31's placement (branch ``lean-t5`` with the clock tree
change, so the same synthesis and placement) and was judged at global
route. The tree stage inserted 2,418 hold buffers (r31: 2,595), with setup
at -0.46 ns as in r31. The grt stage's hold repair started at -0.738 ns
(TNS -268.7 ns, buf_ram0 A_DIN[11]), against -1.554 ns in r31 and
-0.774 ns in r29, which confirms the leaf as the cause of r31's hold. The
trial was then stopped, since run r35 carries the same change.

Run r35
-------

Run r35 builds branch ``gn-t5``: ``lean-t5`` with the grid-noise change
(R_D = h^2/3 in the clock update) and the clock tree change, in a clean
clone whose build folder started from r31's stages (content stamps, so
every stage from synthesis on was rebuilt). Its grt stage needed three
more fixes before it ended, each found on its own try:

- The first global route read setup at -2.18 ns (r29: -1.46 ns). The worst
  path is a clock gate enable, SPI's req_addr[4] to the energy unit's gate,
  over nets of 0.43, 0.50 and 0.32 pF; the walk's coefficient logic follows
  at -1.46 ns. The stage now repairs setup on the global routes for the
  worst 5% of failing endpoints, at no margin and within 52% utilization.
  That took 285 s and reached -0.614 ns (TNS -16.1 ns) with 274 buffers,
  163 clones, 117 pin swaps and 28 sizings, 17 of the buffers in chains of
  four or more.
- The antenna repair ran four iterations, and estimate_parasitics then
  stopped on EST-0005. ``repair_antennas`` without ``-allow_congestion``
  resets the router's leave to pass through congestion, and the repairs'
  incremental route had left three gcells one track over, so the router
  held its routes as unusable. The antenna repair now takes the flag.
- The router writes a congestion report only when a gcell is over
  capacity, and an incremental route writes it to the file named at the
  first route. The stage's overflow count had looked for a file of its own
  name and so would have printed 0 after r35's first try, which had three
  such gcells. It now reads the file when the route's log has GRT-0115 and
  fails if the file is then missing or empty.

=====================  ===============  ===============  ===============
stage                  r29              r31              r35
=====================  ===============  ===============  ===============
synthesized cells      62,442           63,444           63,410
placed area            2,299,759 um^2   2,306,855 um^2   2,307,652 um^2
hold buffers, cts      2,300            2,595            2,201
after the tree         +0.06 ns         -0.46 ns         +0.03 ns
hold before grt repair -0.774 ns        -1.554 ns        -0.635 ns, TNS -30.2
after the grt stage    -1.21 ns         stopped          -0.62 ns, TNS -16.9
area after grt         2,458,869 um^2   stopped          2,458,503 um^2
=====================  ===============  ===============  ===============

The ECO rounds then work on extracted parasitics as in r29. At the start of
the first round setup read -2.04 ns (TNS -34.6 ns) against r29's -2.56 ns
(TNS -48.85 ns), and after its repair -0.20 ns (TNS -0.60 ns) against
-0.23 ns (TNS -1.38 ns)::

   tns max -34.60
   worst slack max -2.04
   worst slack min -0.26
   ...
   registers under 0.15 ns of setup slack after the repair: 30 data pins, 30 registers taken
   tns max -0.60
   worst slack max -0.20
   worst slack min 0.10

The second round started at -0.12 ns and ended its repair at +0.02 ns on
the estimate (r29: -0.11 and +0.06 ns). Its routing then left the third round at
-0.43 ns (TNS -0.86 ns), on the collar compare registers of buf_ram1
(r29's third round started at +0.03 ns). The third round's sizing and
useful skew took that to -0.09 ns, and its routing ended the final stage
at::

   tns max -0.18
   worst slack max -0.11
   worst slack min 0.10

Two endpoints fail, both buf_ram1's DOUT into its collar's group_mismatch
registers. On the worst, an sg13g2_a21oi_2 drives 0.157 pF with 1.025 ns of
slew (0.839 ns of delay) after 6.840 ns of clock to DOUT::

   1  0.157  1.025  0.839  11.538 ^ _068806_/Y (sg13g2_a21oi_2)
   ...
                                  -0.114   slack (VIOLATED)

=====================  ===============  ===============
stage                  r29              r35
=====================  ===============  ===============
route                  2,288 s          1,789 s
first ECO round        3,328 s          1,926 s
second round           3,005 s          1,244 s
third round            2,009 s          1,099 s
third round's start    +0.03 ns         -0.43 ns
final setup            +0.08 ns         -0.11 ns, TNS -0.18 ns
final hold             +0.09 ns         +0.10 ns
final area             2,474,437 um^2   2,473,535 um^2
=====================  ===============  ===============

The layout picture is runs/r35_final.png.

Sign-off of r35
---------------

``make signoff`` on r35's layout (6 jobs, started at 19:01 UTC beside the
runs below) fails two checks, as far as it had come when this record was
written::

   FAIL  electrical   19 of 28 items passed, 805 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_buffer.u_buf_ram0.u_macro/A_CLK 0.6912 ns (at most 0.5952), ...
   FAIL  slack        55 of 57 items passed, 817 s
         fail setup/func/slow_1p08V_125C: -0.11386 ns (at least 0), u_core.u_buffer.u_buf_ram1.u_macro/A_DOUT[29] to u_core.u_buffer.u_buf_ram1.u_collar.group_mismatch[7]$_DFF_P_/D; 2 of 22942 endpoints miss, by 0.1751 ns in all

The slew misses are buf_ram0's two clock pins at every corner and mode.
Lock, design, size, structure, bench, placement, antenna, equiv,
crossings, coverage, grid, parasitics, corners, constrained, clocks,
exceptions, sdc, power, routing, ir, drc (main deck and density), lvs (27
of 27) and macros passed by 3,741 s. Gatesim, mutants and rtl were still
running when this record was written, so the run has no verdict here.

The project's checks beside it (``make checks``) give:

=====================  ===============  ===============
check                  r29              r35
=====================  ===============  ===============
utilization            51.70%           51.68% (85,935 cells)
idle, partial power    8.35%, 39.12%    7.63%, 38.98%
gated flops            94.5%            94.5%
clk_core insertion     4.953 ns         5.010 ns
clk_core skew          2.081 ns         2.388 ns
scan shift, resets     pass             pass
BIST faults            pass             pass
=====================  ===============  ===============

The macro clusters did not give every SRAM a leaf. A probe of the final
database shows that an SRAM whose two clock pins form a cluster of their
own hangs straight on a net of the macro tree: buf_ram0's pins share
net34270 (an sg13g2_buf_16 from repair_clock_nets at y = 1,176 um) with
buf_ram1's leaf buffer 320 um further up, and wire34267 (sg13g2_buf_16)
drives the pins of buf_ram3, buf_ram4 and table_ram over 520 um. Only
buf_ram1, buf_ram2, energy_ram0 and energy_ram2 have leaf buffers of
their own.

Trials x37 and x38
------------------

A fourth ECO round (``0276232``) that repairs what the third round's
routing moved was started as run x37 on r35's routed layout and stopped
in its second round once the change below was ready.

Trial x38 ran a fourth round by hand on r35's third-round layout, with a
change in the ECO's SRAM clock pass (``d3975be``): the clock pins of an
SRAM over the round's slew limit on a net that also clocks other sinks
(antenna diodes aside) get an sg13g2_buf_8 of their own just outside the
macro's halo. It buffered buf_ram0 (0.691 ns), buf_ram4 (0.327 ns) and
table_ram (0.334 ns), and the final stage, also run by hand, then read::

   Design area 2473706 um^2 52% utilization.
   tns max 0.00
   worst slack max 0.12
   worst slack min 0.06

with buf_ram4's collar (+0.123 ns) as the worst setup path. Trial x38 is
not a flow run: its first three rounds are r35's, made without the change.

Run r39 is ``make gds`` on ``gn-t5`` at ``d3975be`` from r35's routed layout
(content stamps, so all four ECO rounds run with the change). Its first
round inserted the three SRAM clock buffers and ended its repair at
-0.20 ns on the estimate, as r35's did, in 2,702 s beside the sign-off
run; it was in its second round when this record was written.
