=============
Design review
=============

The plan was reviewed against the requirements before design work. Every
finding is a concrete case that fails under the plan as first written, and
the plan was fixed before the RTL was started. A second reading of the fixed
plan found six more cases (S1 to S6). The changes after the first full pass
(run r17) were read a third time against the requirements and the changed
specification, which found nine cases (T1 to T9). A covering run marked
planned does not exist yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strong satellite on a grid point at N = 10 lifts the peak and all
       eight neighbours over the threshold. Nine confirmations give nine
       Kalman updates of one measurement, the other centres move by about 2.8
       innovations, P drops to about a tenth, and other satellites fall
       outside their ellipses.
     - critical
     - One candidate per channel per dwell, its strongest detection. A 3x3
       confirm group decides the peak, and the found channel leaves the walk,
       so a satellite gives one record, one interrupt and one update.
     - update run with one satellite on a grid point and one a quarter chip
       and 250 Hz off it, at N = 1 and N = 20 (planned)
   * - R2
     - At N = 20, a confirmation in step 12 at slot 40 re-walks the slots
       from 42 on while their energies hold 11 steps of the old cells. The
       energies mix cells, and a 35 dB-Hz signal ends at 85 to 90 against a
       threshold of 97.7.
     - critical
     - The slot mapping is fixed for a dwell. An update or an SPI change ends
       the dwell with its current step, and a new dwell starts at slot 0. The
       first step of a dwell writes. Candidates are kept in absolute code
       phase and Doppler.
     - update run with the confirmation in step 12 of 20 and a second
       satellite reached by the restarted walk, the model checking that each
       energy is N steps of one cell (planned)
   * - R3
     - Clocks exactly 6:1 with block m completing during slot 39: a
       candidate from slot 70 confirmed in slot 5 of the next dwell replays
       block m again, so at N = 1 every false alarm confirms.
     - critical
     - Every pass records its block, and a confirm step counts only on a
       block newer than the channel's last counted one.
     - workload at N = 1 and N = 2 with a low threshold, the model asserting
       a newer block for every counted confirm step, and clock ratio run
       (planned)
   * - R4
     - Scan shift with a 0011 flush loads the reset synchronizer stages, and
       the first 0 at their output clears every clk_core flop in mid-shift. A
       soft-reset bit in a chain does the same to the lanes.
     - critical
     - In test_mode every asynchronous reset comes from the rst_n pad through
       a mux, the search reset is gated off, and shift holds rst_n = 1 by case
       analysis.
     - scan shift script with 0011, all-ones and all-zeros patterns through
       all eight chains of the final netlist (planned)
   * - R5
     - BIST started while the buffer fills: bist mode had no clk_sample, so
       the sample registers were unclocked. The writer hits the cycle the SRAM
       forbids around an A_BIST_EN change in about 6% of starts. Afterwards
       the table holds March data with D = 0.
     - critical
     - clk_sample is defined in bist. BIST starts only with the search
       stopped, holds the writer, refuses SPI table access and keeps both MEN
       pins low a cycle around each A_BIST_EN change. Afterwards the ring is
       empty and every channel unloaded, and a channel with D <= 0 is skipped
       and flagged.
     - bist run started at each of the 96 phases of the buffer write and
       during an SPI table read, with a wrapper assertion for the MEN rule,
       a search after BIST without reload that searches nothing, and
       sign-off timing in bist mode (planned)
   * - R6
     - Metal5 straps that cross the Metal1 rails would run against Metal5's
       preferred direction, and over a macro they would run parallel to its
       upright Metal4 supply pins. VDDARRAY! spans only the upper 146 um of a
       512x64 placed R0.
     - critical
     - The core grid is Metal1 rails to TopMetal1 through via stacks, with
       TopMetal2 above. Each SRAM gets horizontal Metal5 straps across
       VDD!, VDDARRAY! and VSS!, placed by its orientation and joined to
       TopMetal1.
     - power grid check on each net at the first floorplan, sign-off grid and
       IR checks, and the CI check for unconnected supplies (planned)
   * - R7
     - In func the strobes had no output delay and scan_in no input delay,
       and bist had no clk_sample, so unconstrained endpoints fail the CI
       gate. A one-cycle strobe is also lost in the pad's 6 to 14 ns slew.
     - critical
     - Strobes toggle once per event and are bounded as asynchronous outputs
       by set_max_delay. scan_in is held by case analysis outside shift, and
       clk_sample is defined in bist.
     - signoff run --early in every mode and the per-mode check_setup in CI
       (planned)
   * - R8
     - Predictions never moved. A code phase drifts by its Doppler / 1,540
       chip per second (2.6 chip/s at 4 kHz), so once an update shrinks the
       ellipses a second satellite leaves its ellipse within about 0.4 s.
     - major
     - A block counter times everything. Each prediction holds at a stated
       block and moves with its code Doppler, the clock state is propagated
       to the measurement's block, and records carry their block.
     - ellipse run over 1.5 s with satellites at +3 and -2.5 kHz, the second
       reached only after the first update (planned)
   * - R9
     - After a short outage 16 channels confirm in one pass. Serial updates
       that also rewrite 15 table entries make the twelfth and later updates
       miss 1,200 cycles.
     - major
     - Predictions are stored relative to one shared correction, so an
       update writes only the correction and P. Each confirming channel has
       its own slot, so confirmations are at least one pass apart. Records
       sit in the found channel's table words and FOUND drives irq.
     - update and spi runs with eight channels confirming in one dwell step:
       update_cycles within limit for every confirmation and all eight
       records read intact (planned)
   * - R10
     - rst_n during an SPI write: the SPI logic was reset only by spi_cs_n,
       so the transfer ran on, its write was lost or performed after reset,
       and a read shifted out stale data.
     - major
     - The SPI frame logic is in reset while the core is in reset or
       spi_cs_n is high, and a transfer during core reset returns not ready
       and writes nothing. S3 and S5 refine this.
     - resets run with rst_n at each SCK edge of a write and a read, then an
       access on the first SCK after release (planned)
   * - R11
     - Enable registers clocked at the gates' early branch point sit 0.7 to
       0.9 ns ahead of the flops they exchange data with, which breaks the
       0.6 ns skew limit.
     - major
     - Enable registers are ordinary leaf flops. The gating check at a gate
       near the root still has about 5.5 ns.
     - skew script after clock tree synthesis, slow corner, every clk_core
       sink including SRAM clock pins (planned)
   * - R12
     - An outline sized at 52% from the synthesized area (about 0.75 mm^2)
       ends near 56% routed, because the tree, repair and about 1,100 SRAM
       hold cells add 15 to 20%.
     - major
     - The outline is fixed from the routed cell area of the first full
       pass (core about 1.94 mm, die about 2.56 mm). A_BM and A_BIST_BM are
       tied high and BIST data is one background bit per macro, which removes
       most hold cells.
     - utilization script in CI after global placement, against the routed
       figure (planned)
   * - R13
     - A 32-bit energy overflows near 55 dB-Hz over 20 steps. G1 and G2 have
       different feedback, so jump-ahead needs matrices for each. Partial load
       relies on the lanes drawing about 85% of full-load power against the
       80% needed.
     - minor
     - The energy scaling and saturation are specified, and with the 4-bit
       shift before squaring a 20-step sum stays below 2.6 x 10^9, so
       saturation cannot be reached. Each register has its own ten matrices.
       Partial load fills one quadrant and the rest of the fanout is gated.
     - workload run checking the largest energy against the bound, ellipse
       run checking start states against stepped registers for every chip
       index, power ratios script (planned)

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - S1
     - A thin tilted ellipse (a = 10.55 chip^2, b = 811.63 chip Hz,
       c = 62,500 Hz^2, so D = 625) on the half-chip by 500 Hz grid admits
       only three cells, the centre and +/-(6.5 chips, 500 Hz) at d^2 = 4. A
       satellite at +3.25 chips and +250 Hz (d^2 = 1) has no searched cell
       near it and is never found.
     - major
     - Fixed. Each channel's rows start at the chord centre rounded to a
       code unit, and a tilted ellipse gets a Doppler step of 8 to 1 units,
       so every point of the ellipse lies within 8 + s code and h + 4
       Doppler units of a searched cell, as the coverage sweep confirms.
     - ellipse run, thin tilted case, and the coverage sweep
       (scripts/search_coverage.py)
   * - S2
     - The shared clock correction was also added to predictions loaded
       after it was made, which moved their search by the correction.
     - major
     - Fixed in the specification. A prediction write stores the loaded
       value less the current correction (rounded), so its search is centred
       on the loaded value. The residual error is the drift correction times
       the time since the clock state's block.
     - update run loading a prediction after an update and checking its
       centre (planned)
   * - S3
     - Raising spi_cs_n before the core had taken a write lost the write or
       performed it twice.
     - major
     - Fixed. Request, address and data are held in SPI-domain registers
       that only the core reset clears, and spi_cs_n resets only the frame
       logic.
     - spi run raising spi_cs_n on the SCK fall after the 48th rise, and
       resets run (planned)
   * - S4
     - Reloading one channel ends every channel's dwell, so regular reloads
       stop all detection.
     - major
     - Fixed. A write to word 0 or 1 takes only its own channel out of the
       dwell, with its cells idle in their slots, and the channel rejoins
       the walk at the next dwell start while the other channels' dwells go
       on.
     - spi run, reload case
   * - S5
     - Releasing rst_n during an SPI frame made the rest of the frame decode
       as a new command.
     - major
     - Fixed. After reset the SPI frame logic stays in reset until the core
       is out of reset and has seen spi_cs_n high through a synchronizer.
     - resets run releasing rst_n at each SCK edge of a frame (planned)
   * - S6
     - The confirm neighbourhood could search cells outside the 3-sigma
       ellipse.
     - major
     - Fixed in the specification. Neighbours with d^2 > 9 are left out.
     - ellipse run with a candidate at the edge of its ellipse (planned)

Third reading
=============

The changes after the first full pass were read against the requirements by
working concrete cases through the changed sections of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - T1
     - Partial load with the demand gating of the replay path, lane bank and
       register file. On run r18's routed figures (70.25 mW full, 34.08 mW
       partial) a saving S that applies to both windows meets 40% only for
       S >= 9.96 mW, and those units draw about 6.5 mW in all. The
       scheduler draws 9.65 mW in partial load against 9.72 mW in full.
     - critical
     - Fixed. The scheduler's walk engine, cell builder and table read
       register got demand gates of their own, and the power targets take
       the lane share from the routed breakdown. Run r20: partial load
       39.0% of full load.
     - power ratios script on the final netlist
   * - T2
     - A word 1 write to a disabled channel and then to a walk channel in
       one dwell. The disabled channel takes the one saved covariance slot,
       so the second write ends the dwell, although the processor rule
       allows one walk channel's reload per dwell.
     - major
     - Fixed. Only a channel that was enabled, not found, not confirming
       and had D > 0 at the dwell start keeps the saved slot. The walk reads
       a written channel's word 0 and computes the sign of D from the saved
       covariance at once, and gives the slot back within 65 cycles.
     - spi run (a word 1 write early in a dwell to a disabled channel and
       to one with D <= 0, each followed by a walk channel's)
   * - T3
     - Two covariance writes to walk channels in the final step of a dwell.
       The second ends the dwell, but the rest of the final step can still
       load cells of the new walk, whose energies then add a different cell
       to the first steps' sums and can become candidates.
     - major
     - Fixed. After a dwell-ending write in the final step, the walk cells
       issued for the rest of that step stay idle.
     - spi run (two walk covariance writes in a dwell's final step)
   * - T4
     - A confirm group whose dwell ends early continues in the next dwell,
       while the next dwell rebuilds its slot mapping from the confirm
       reservations of its own start, so walk cells can add to the group's
       sums.
     - major
     - Met without an RTL change. The walk takes a dwell's confirm
       reservations at its start, and a group keeps counting across the
       restart with its own cells.
     - update run (a confirm group across a dwell ended by two covariance
       writes)
   * - T5
     - A confirm neighbour left out at step 1 (q > 9D) joins at step 2
       after a word 1 write widens the ellipse, and adds to whatever its
       cell held from an earlier dwell.
     - major
     - Fixed. A lane left out of a counted step is written with 0, and a
       lane whose cell moved writes rather than adds, so every group lane
       sums only the steps of the cell it holds.
     - ellipse run (neighbours that join after a widening write)
   * - T6
     - Balancing clk_core branches by the choice of one driver. A 3-level
       subtree is about 0.7 ns ahead of a 6-level one, and the slowest
       single cell, sg13g2_dlygate4sd3_1, adds about 0.5 ns on its wire,
       so small branches stay ahead and the skew target of 0.6 ns is not
       met by this alone.
     - major
     - Open. Run r19 measured the spread of branch medians at about 1.0 ns
       after balancing. Shallow subtrees need whole extra levels, which the
       tree builder does not make.
     - clock tree script on the final layout
   * - T7
     - At lane_limit = 3 a confirm slot puts its walk cells in lanes 9 to
       11, so a confirm pass opens all four quadrants, not three.
     - minor
     - Fixed in the specification's partial-load text and the integration
       notes. The design fills slots in walk order, so at lane_limit = 3 a
       confirm slot holds no walk cells and a confirm pass opens quadrants
       0 to 2.
     - power ratios script
   * - T8
     - The table of the spine and channels still used the plan's 1,940 um
       core, where the frozen core is 2,186.88 x 2,188.62 um, and channel B
       is not in the middle of the core.
     - minor
     - Fixed in the specification.
     - none needed
   * - T9
     - The coverage example in the search section named a point that lies
       well inside its ellipse.
     - minor
     - Fixed in the specification.
     - coverage sweep

Changes to the plan
===================

The specification changes the plan in two places. First, the scheduler's own
walk reads have priority over SPI at the table SRAM, where the plan gave SPI
priority. Every step of a dwell then sees the same cell timing, so the slot
mapping stays fixed however the processor's accesses fall, and SPI still waits
at most 16 cycles. Second, the slot mapping is count-based: the slots are
filled with walk cells in walk order, Lu to a slot, with a confirm group in
lanes 0 to 8 of its slot and that slot's walk cells in the lanes above. The
mapping then depends only on the walk order and never on how fast the walk
ran in a given step, and each step rebuilds it by walking again from the
dwell's first cell.
