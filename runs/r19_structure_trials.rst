Run r19: the frozen outline, SRAM pin registers in the channels and the clock tree by branches, as trials through global route
==============================================================================================================================

Runs r19 to r19d tried the changes after the first full pass on the frozen
outline (4,556 sites by 579 rows) up to global routing, on the RTL of run r18
(commit ``6a92c3e``), and were stopped there. Run r20 builds the result.

Supply stubs
------------

pdngen ran stubs from the core ring only to the east and west pads. The
north and south supply pads now get stubs of their own in flow/pdn.tcl, and
``scripts/supply_sources.tcl`` writes one IR source at each of the twelve
pads. On run r18's grid the script fails as it should::

   error: u_pad_vdd_n0 meets no VDD wire
   ...
   error: u_pad_vss_s1 meets no VSS wire

and on r19's grid it gives six sources for each net, which signoff/kladno_chip.toml
now holds.

SRAM pin registers
------------------

The first trial (r19, on a working copy whose RTL was being changed, so its
timing is not comparable) fenced each SRAM's pin registers into a band of the
channel by an exclusive region. The global placer kept its members inside,
but it counted the core's fixed taps against the two small energy bands and
set their density below zero (GPL-0302), and the legaliser then refused 392
cells, ties and repair buffers on the SRAM pins among them, that stood in a
fence of which they were not members (DPL-0036). Made inclusive, the regions
still refused 307. The fences were dropped.

Run r19b moved each pin register beside its pin after global placement. Of
the 439 registers with an SRAM pin, 320 are the buffer banks' DOUT capture
registers, 9 the table's and 3 the energy SRAMs', and 107 serve several SRAMs
(the shared write word of the buffer banks among them) and stay where the
placer puts them. The floorplan check's new keep-out verdict, which admits in
a channel only its SRAMs' pin registers and the cells that serve their pins,
found three gates of another bank's address decode in channels A and B, so
the placement script now moves such cells to the nearer mouth and legalises
again.

Global routing of r19b did not converge. After 50 extra iterations it began
to drop the clock nets' non-default rules and was stopped. A route with five
iterations and a congestion report showed why::

   run      overflow   of it at capacity 0 (over or at the edge of an SRAM)
   r18      196        65
   r19b     947        698

Clock nets and the placer's repair buffers made most of the overflow at
capacity 0. The buffers had been built by the timing-driven global placer
for the pin registers' scan enable, reset and clock at their old places, and
after the move their wires crossed the SRAMs. In run r19c the pin registers
stand fixed beside their pins while the global placer runs, which brought
the overflow to 829, now at the channels' mouths, where every register's
output leaves its channel along Metal3 and Metal5::

   run      mouths    Metal3 / Metal5 adjustment    overflow after 5 iterations
   r19c     40 um     0.50 / 0.15                    829
   r19c     40 um     0.40 / 0.10                    361
   r19d     80 um     0.50 / 0.15                    290
   r19d     80 um     0.40 / 0.10                    123

The flow now keeps 80 um of each mouth free of the global placer's logic
and routes with 0.40 on Metal3 and 0.10 on Metal5.

Clock tree
----------

The tree is now built below branch cells: the clock gates, and one branch
buffer for the free-running flops and the SRAM clock pins. Each branch cell
gets a driver beside it after the tree, and the driver's size balances the
branch against the latest one (flow/clock_branches.tcl, flow/clock_balance.tcl).
The SRAM clock advance is gone. On r19b after the tree, with placement
parasitics::

   branch medians before balancing   2.21 to 3.64 ns
   branch medians after balancing    2.72 to 3.70 ns (24 clk_core branches:
                                     20 took sg13g2_dlygate4sd3_1, the
                                     slowest driver, about 0.52 ns, 3 took
                                     sg13g2_dlygate4sd2_1, one sg13g2_buf_4)
   spi_sck rising / falling branch   2.21 / 3.05 ns before, 2.80 / 3.05 ns
                                     after one sg13g2_dlygate4sd3_1
   scripts/clock_tree.tcl            insertion 4.246 ns, skew 1.563 ns
   setup / hold after the tree       +0.01 / +0.09 ns

Small branches (the BIST gate's 51 flops, the quadrant registers' 64) stay
about 0.5 ns ahead of the largest after their slowest driver, which sets
most of the remaining skew. The architecture asked for leaf clusters sized
by slew and capacitance, about 20 sinks, but sign-off holds clock buffers to
the kit's Liberty fanout of 8 whatever the SDC sets: a trial of the
electrical check on run r18 with ``set_max_fanout 20`` and ``max_fanout =
20`` still reported ``clkbuf_0_core_spi_sck/X 16 (at most 8)``. Leaves stay
at 8.

Not run
-------

None of the r19 trials was routed, extracted or judged by sign-off. The
trial of the ECO's new repair pass on the extraction ran on run r18's first
ECO database to the end of its repair and stopped before routing.
