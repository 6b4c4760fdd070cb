Run r45: Metal2 fill to the density minimum
===========================================

Run r45 is run r44's layout with the GDS stage that fills each layer to the
kit's global density minimum. ``make final`` ran at commit ``5b69012`` in a
clean clone with an empty build folder, at 8 threads. The clone then moved
to commit ``afc20be``, whose RTL, constraints and flow scripts up to the
final stage are the same, and ``make gds`` there built the GDS. The RTL and
bench are those of run r44, which hold every repair of the README but the
walk's row bands. The sign-off command was not run on this layout.

Layout
------

The flow is deterministic at a fixed thread count, and each stage gave run
r44's figures (runs/r44_layout.rst):

=========  ========  =======  ==============================================
stage      r45       r44      result (flow reports, the same in both)
=========  ========  =======  ==============================================
synth        219 s    176 s   68,944 cells, 1,079,063 um^2
floorplan     12 s     11 s
pdn           12 s      9 s
place        481 s    398 s
cts          774 s    610 s
grt        5,196 s  3,787 s   after the repairs -1.24 ns (TNS -41.54 ns),
                              hold -0.19 ns; 0 overflow after the antenna
                              repair
route      4,173 s  2,129 s   no DRC violation; extracted: setup -2.25 ns
                              (TNS -385.09 ns), hold -0.07 ns
eco        6,445 s  3,435 s   estimate +0.06 ns, hold +0.10 ns
eco2       2,830 s  1,595 s   estimate +0.07 ns
eco3       2,630 s  1,604 s   estimate +0.17 ns
eco4       1,609 s    867 s   estimate +0.20 ns
final        168 s    101 s   Design area 2559572 um^2 53% utilization,
                              tns 0.00, worst slack max 0.20, min 0.10
gds        1,192 s    536 s   see below
=========  ========  =======  ==============================================

Every stage took longer than in r44. Other jobs shared the machine during
synthesis, global and detailed routing; the ECO rounds ran mostly alone and
still took 1.7 to 1.9 times as long. The GDS stage also filled Metal2 three
times.

Metal fill
----------

In r44 the GDS stage placed Metal2's coarse fill squares at a fixed 5.8 um
pitch, chosen on run r20's layout, and nothing in the stage compared the
die with the rule. r44's layout has more cells than r20's, the same fill
gave 34.70% of the die, and the shortfall (M2.j, at least 35%) showed only
in sign-off. The stage now reads the global limits of the kit's density
deck and fills each metal layer again with its coarse squares 0.1 um closer
while the layer is under its minimum plus half a point and its densest
800 um window leaves a point of room under 75%. The stage fails, without
writing the GDS, when a layer stays under its minimum plus the margin or
goes over a global maximum or the window maximum.

The stage's own figures on this layout, with each layer's first pitch
(``-rd densify=0``, which then fails) and as ``make gds`` ran it::

   density Metal2    34.70% over the die,  23.6% to  69.2% in 400 um tiles,  25.8% to  46.2% in 800 um windows
   Metal2 at 34.70%, under 35.5%: coarse pitch 5.80 um to 5.70 um
   density Metal2    35.19% over the die,  23.6% to  71.1% in 400 um tiles,  25.7% to  47.2% in 800 um windows
   Metal2 at 35.19%, under 35.5%: coarse pitch 5.70 um to 5.60 um
   density Metal2    35.77% over the die,  23.7% to  74.9% in 400 um tiles,  25.8% to  48.5% in 800 um windows

   error: Metal2 at 34.70% of the die, under 35% plus the stage's margin   (densify=0, exit 1, no GDS)

.. list-table:: Global density of the die, GDS stage's figures on r45's layout
   :header-rows: 1

   * - layer
     - first pitch (r44's fill)
     - this stage
     - kit's limits
   * - Activ
     - 39.48%
     - 39.48%
     - 35% to 55%
   * - GatPoly
     - 17.31%
     - 17.31%
     - at least 15%
   * - Metal1
     - 45.97%
     - 45.97%
     - 35% to 60%
   * - Metal2
     - 34.70% (5.8 um)
     - 35.77% (5.6 um)
     - 35% to 60%
   * - Metal3
     - 45.97%
     - 45.97%
     - 35% to 60%
   * - Metal4
     - 49.80%
     - 49.80%
     - 35% to 60%
   * - Metal5
     - 49.74%
     - 49.74%
     - 35% to 60%
   * - TopMetal1
     - 42.02%
     - 42.02%
     - 25% to 70%
   * - TopMetal2
     - 42.14%
     - 42.14%
     - 25% to 70%

With the first pitch the stage gives Metal2 34.70%, the figure of r44's
sign-off density table, so the stage's Metal2 figure agrees with the kit's
deck on this layout. The densest 800 um Metal2 window rises from 46.2% to
48.5% (75% allowed), and the densest 400 um tile from 69.2% to 74.9%.
The other layers are filled as before.

The kit's density deck (``run_drc.py --density_only``) was started on the
new GDS and had not ended when this record was written, so the 35.77% rests
on the stage's own figures.

Sign-off and hand-off views
---------------------------

The sign-off command was not run on this layout: the flow took 25,745 s
(7.2 hours) to the GDS on this machine, and the whole command about two
hours more. ``signoff run signoff/kladno_chip.toml -D build=build/flow
--only parasitics`` extracted the layout for the views (SIGNOFF PARTIAL, the
one check passed), and ``make views SIGNOFF_OUT`` from that run wrote the
hand-off views, and every view was read back by its tool (VIEWS PASS)::

   ok gds build/flow/views/kladno_chip.gds: top kladno_chip, 2912.640 x 2914.380 um, 58 layers, 329 cells
   ok netlist build/flow/views/kladno_chip.v: linked, 688638 instances, 90283 nets
   ok liberty build/flow/views/kladno_chip_slow.lib: library kladno_chip_slow_1p08V_125C, cell kladno_chip, 37 timing arc sets

Not run
-------

The sign-off command's whole run, ``make checks`` and the kit's extra DRC
rules were not run on r45, so its GDS has been through no DRC or LVS run
of the sign-off command. The figures above are the GDS stage's own, and
its Metal2 figure at the old pitch equals r44's sign-off figure on the same
layout. ``make spi-timing`` on the views passed with every SPI slack of r44's
final netlist (the integration notes' table), and ``make power`` passed with
r44's figures (idle 7.27% and partial load 38.77% of 63.407 mW).
