Sawfish-TR design review
========================

The plan was reviewed against the requirements by reading, in three passes: ordinary operation, limits and mode changes, and budgets. A second reading of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix in the specification (or the reason for none) and the test or run that covers it. A run is named by its plusargs to the testbench (test=NAME), as the sign-off configuration lists the runs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's models of the 256-word macros OR a write into the old word and turn the whole array unknown on a read with an unknown address. A tap word written over unknown contents reads back with unknown bits and the loop goes unknown.
     - serious
     - The project models all three macros itself: plain write, no initial contents, read word held between reads.
     - test=tables (every table reloaded with other words and read back), and test=workload in four states in the loop-latency check, where all four tables are loaded over unknown contents and every output must be known and match the model. The four-state reset check writes no tap table.
   * - R2
     - An APB access that takes a tap table for one cycle reused the old coefficients with the new integer offset. At a wrap from 255/256 to 2/256 the rail's outputs land one sample late.
     - moderate
     - The stolen cycle reuses the offset that went with the coefficients (specification, Tap-table access from APB).
     - test=tables, an access placed in a wrap cycle of each rail
   * - R3
     - Capture wrote every cycle without the symbol valid bits, so a slip inside a capture left a duplicated or missing symbol.
     - moderate
     - Capture packs only valid symbols, two to a word.
     - test=capture, across inserts with a 60-cycle gap, across discards, and with 3% random gaps
   * - R4
     - apb_irq had no crossing, so a discard could not raise the interrupt without APB traffic.
     - moderate
     - A sticky pending bit in the core domain crosses as a level through a synchronizer.
     - test=slips, a discard raises apb_irq with no APB traffic, and a write of 1 to IRQ_STATUS.discard clears it
   * - R5
     - The slip was decided for a window that shifts two cycles later, and the NCO accumulated during chn_valid gaps.
     - moderate
     - The input valid reaches the NCO two cycles ahead of the window, and every loop stage is enabled by its word's valid bit.
     - test=gaps: 5% random one-cycle gaps, one-cycle gaps around six slip words each way, a 3,000-cycle gap

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - A core reset just after the acknowledge rose gave a 2.7 ns acknowledge pulse, which the APB synchronizer can miss. The released core then saw the held request as new and repeated a write.
     - serious
     - The core accepts a request only after seeing it low since its reset. The APB side learns of a core reset through a synchronized flag, ends the access with an error and drops the request. After an APB reset it raises a request only once the acknowledge is low.
     - test=reset_core (80 core resets swept across writes and reads, with FREQ_OVERRIDE read as zero after each, so a repeated write shows), test=reset_apb (60 APB resets swept alike), test=reset_both +seed=3 (24 of both)
   * - R7
     - Flops behind a clock gate reset synchronously but got no edge during reset, so a correlator read strobe could stay high and hang the bus.
     - serious
     - Each gate's enable includes the domain's reset, and the minimum reset length covers two gated edges.
     - test=reset_both +seed=3 in gate-level simulation from three random starts and from all ones (sign-off, gatesim), with a reference-bank read after each of its resets, and the four-state reset check (``make reset-xcheck``)
   * - R8
     - The NCO kept adding the held loop step during chn_valid gaps.
     - moderate
     - Same fix as R5.
     - test=gaps, PHASE and FREQUENCY unchanged across a 3,000-cycle gap in closed loop
   * - R9
     - A reload of all four tables in traffic hits a wrap about 40% of the time.
     - moderate
     - Same fix as R2.
     - test=tables, 12 unplaced accesses in traffic and an access placed in a wrap cycle of each rail
   * - R10
     - A discard inside a training window shifts the second half of the block by one lag and biases the result.
     - moderate
     - The correlator counts only valid symbols, and a discard inside the window sets TRAIN_STATUS.invalid.
     - test=training, a block with a discard inside sets TRAIN_STATUS.invalid, and one with an insert's invalid slot matches the model

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Eight chains within 10% of each other can't avoid mixing the clock trees, because the clk_apb domain holds far fewer flops than a chain.
     - moderate
     - Seven clk_core chains within 10%, and one shorter chain for the clk_apb flops.
     - floorplan check (``make check-floorplan``: seven clk_core chains within 10%, the clk_apb chain shortest, none mixing the trees), scan shift simulation (``make scan-shift``)
   * - R12
     - The cells bar of the limits is twice the planned size, so a synthesis far above plan still passes the size check.
     - moderate
     - None. The bar is a ceiling against runaway synthesis. The planned size is held by TAPS and by the placed-cell figure reported against 50,000.
     - README results table
   * - R13
     - Under an own trunk the tree builder does not balance gated against free branches, and one gate stage alone is 40 to 56 ps at the slow corner.
     - moderate
     - The plan's fallback is built: the stock builder below the trunk. The H-tree with gates at its taps was not tried. Its always-enabled gate on every free branch is an ICG cell with its enable tied to 1, and on ASAP7 the flow's timer (OpenSTA) passes no clock edge through such a cell, so every register behind it would go untimed. With the tap nets listed to the builder under the own trunk, which was tried, the gated branches came about 170 ps late (196 ps of skew at SS on placement estimates, against 27 ps with the fallback).
     - clock tree trials (runs, Clock tree trials), and skew after the tree, before repair and on the final layout (``make check-clock``, 20.9 ps at SS)
   * - R14
     - Back-to-back tap tables faced two tables away from their multipliers, adding 25 to 35 um to the tightest stage.
     - minor
     - Two columns, both with pins east, with the XI and XQ multiplier strips between them.
     - floorplan check (``make check-floorplan``), which rejects a tap table facing west (``make test-floorplan-check``). The repository keeps no timing report of the multiplier stage.
   * - R15
     - The APB row counted 88 ports instead of 86.
     - minor
     - Corrected.
     - interface port table
   * - R16
     - The early tap-table clock was justified by the read path, which has ample slack.
     - minor
     - The offset is judged by the hold buffers it saves at the table inputs.
     - hold buffers after the tree with the tables on the leaf level and one level up, 2,862 against 2,711 (Sawfish-TR clock offsets, Reason)
   * - R17
     - The register file was placed on clk_apb while the configuration must survive an APB reset.
     - minor
     - Only the APB slave and the bridge's APB side are on clk_apb.
     - test=reset_apb, IRQ_STATUS and IRQ_ENABLE read back after APB resets in traffic and in shift mode

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each rail was correlated with one fixed reference component. A leaf arriving with a 90 degree carrier phase or polarization rotation gives no peak at any lag.
     - serious
     - A reference component is selected for each rail, and firmware rotates the selection over up to four training blocks, keeping the largest absolute peak.
     - test=training, selections rotated over four blocks
   * - S2
     - A peak search alone resolves skew only to one input sample (222 ps), so a residual skew of 0.4 sample reads as zero.
     - moderate
     - Every accumulator is readable, and the specification gives the fractional skew from the peak and its neighbours.
     - test=training, skew from the peak and its neighbours within 0.3 sample of the leaf's timing on every rail
   * - S3
     - A tap-table access in a slip cycle reused the offset from before the slip, so that rail ran one symbol out of line with the others.
     - moderate
     - The reused offset is corrected by the word's slip step.
     - test=tables, an access placed in an insert and in a discard cycle of each rail
   * - S4
     - A core reset just after the APB side captured a read acknowledge cleared the read-data register, and the read returned zeros without an error.
     - moderate
     - The handshake payload registers have no reset and load only for a new transfer.
     - test=reset_core, core resets swept across reads, each read's data matched against the model
   * - S5
     - The outcome of a capture-buffer read during a capture was not specified.
     - moderate
     - Capture writes first, and the read waits for a cycle without a capture write.
     - test=capture, buffer reads during a capture

Hand-off review
---------------

The routed repository was reviewed again before hand-off, against the same requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The pin placer put the pins where the netlist pulled them, so they moved with every rebuild, and nothing held the final DEF to a plan.
     - serious
     - Every signal pin is fixed by a pin plan from the data flow, and a check holds the DEF to the plan and rejects a pin moved by one track.
     - ``make check-pins`` (350 pins as planned on the final DEF) and ``make test-pins-check`` (a pin moved by one track), closure layout run (worst port paths before and after)
   * - H2
     - Global routing ended with 7 gcell edges over the router's reserve on M6, because register-file logic was placed on both sides of the east tap-table column.
     - moderate
     - The register file and the bridge are placed in a region by the APB pins, so their nets leave the column.
     - closure layout run: no gcell edge over the router's reserve at the platform's 25%, and ``make route`` stops on any
   * - H3
     - The README and R13 said that the H-tree with clock gates at its taps was tried and left 196 ps of skew. It was never run, and the 196 ps came from the own trunk with the tap nets listed to the tree builder. Several rows also named runs that the bench does not have (test=table_access, test=core_reset, test=apb_reset, test=both_resets, test=slip_fast).
     - serious
     - R13 and the README state what was run and why the fallback stands. Every row names a run that exists and checks its case, or says what no run checks.
     - clock tree trials (runs, Clock tree trials), the bench's runs in the sign-off configuration
   * - H4
     - Sign-off reports ``clock_skew_ns`` at 142 ps, and the README said only that the limits give it no bar.
     - moderate
     - The figure was traced to scan_clk in shift at SS, from the clk_apb tree's earliest register pin (131.5 ps) to the clk_core tree's latest (273.3 ps). No chain crosses between the trees, and every path between them meets hold in shift. The README and the integration notes say so beside the clk_core skew.
     - fourth whole sign-off, 164.6 ps in shift at SS, cross-tree hold in shift at least +21.2 ps at FF, and ``make check-clock`` (20.9 ps at SS)
   * - H5
     - The README gave the loop latency as 11 cycles read to read, while the specification's limit of 11 cycles runs from the interpolator sample register to the next tap-table read.
     - minor
     - The README reports the specified interval of 7 cycles, and an assertion bound into the RTL counts it.
     - loop-latency check, 7 cycles in the eight closed-loop runs in Verilator and in the simulator, failing on an allowed interval of 6 (``tb/loop_latency.mk``)
   * - H6
     - The worst setup and hold paths in the documents come from the layout before the new pin plan.
     - \-
     - Report them again from the new layout.
     - closure layout run (ten worst setup endpoints at SS by unit, +16.7 to +23.3 ps in the flow, and hold endpoints at FF) and fourth whole sign-off (+25.2 ps setup at SS)
   * - H7
     - Both delivered SDCs source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so they can't be read where that command is not installed.
     - serious
     - The delivered SDCs stand alone, and a check reads each in a plain timer session.
     - ``make handoff`` (six plain ``sta`` sessions pass on the final layout) and ``make test-handoff-check`` (an SDC with the ``source`` line put back)
   * - H8
     - The timing models cover the functional mode only, so the top can't time the block in shift from them.
     - moderate
     - A timing model of the shift mode for each corner.
     - ``make handoff`` (shift models hold scan_clk and the scan arcs) and ``make test-handoff-check`` (a shift model whose scan_clk is no clock)

Release 1.1 review
------------------

The release 1.1 section of the plan (training-aligned capture as an ECO) was reviewed against the requirements, the release 1.0 specification, interface and RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan delayed the correlator's accepted arm by one register. The correlator takes its arm at edge A and counts the slots driven at A+2, so capture would take its arm at A+1, and capture word 0 would hold two symbols that the correlator never counts (one after an insert, none after a gap at A+1), which firmware can't correct.
     - serious
     - Capture takes the arm from training two edges after the correlator (specification, Capture with training), and capture symbol n is correlator symbol n whatever the word at the boundary is.
     - test=aligned_capture (both slots valid, an insert and a gap at the boundary, capture word m against the correlator's symbols 2m and 2m+1, and a replay against all four components)
   * - E2
     - New flops hung on the nearest leaf could land behind the capture clock gate, whose enable is low while capture is idle, so the delay register and the new field would miss the arm and the write. A copy of register cones alone would also miss the gate's widened enable.
     - moderate
     - The ECO hangs new flops only on leaves of the ungated clk_core tree, and copies every cone that reads a new register, the gate's enable included.
     - ECO record (four flops on ungated leaves, 18 changed endpoints with the gate's enable), equivalence of the ECO netlist with the patched RTL, and the patched bench on the ECO netlist in its sign-off
   * - E3
     - Firmware was to read capture busy before arming, but a capture can end while the TRAIN_CONTROL write crosses from APB (30 clk_core cycles or more), so the capture part is taken or ignored depending on the words left, and both outcomes end with capture done.
     - moderate
     - CAPTURE_CONTROL.from_training is set when capture takes an arm from training and cleared by an arm through CAPTURE_CONTROL, and firmware reads it with done.
     - test=aligned_meet (capture ending just before, at and just after the edge at which it would take the arm)
   * - E4
     - The shift check took its chain lengths from the release 1.0 stitch log, so on the ECO netlist, with new flops in three chains, it fails.
     - minor
     - The ECO's stitch traces and logs every chain's length, and the shift check of the ECO netlist reads that log.
     - ``make eco-checks`` (scan shift of the ECO netlist on the logged lengths) and ``make eco-test-checks`` (the same netlist fails on the release 1.0 lengths)

Release 2.0 review
------------------

The release 2.0 section of the plan (the 1,200 MHz grade, implemented again from synthesis) was reviewed
against the requirements, the release 1.1 layout and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The crossings between clk_core and clk_apb are bound at one clk_core period, so the bound falls by 56 ps at 833 ps. The worst path of the release 1.1 layout is such a crossing at +21 ps, so it becomes about -35 ps, as deep as the register paths, and the budget table gave it no row.
     - serious
     - The row states -35 ps, the bound is derived from the period and given to synthesis, the read multiplexer is built fresh at 833 ps, and the crossing is a closure target of its own, reported in every trial.
     - grade trials (``runs/grade_trials.rst``: the worst crossing at global route in each), the grade's sign-off (``runs/signoff_1200.rst``)
   * - G2
     - The plan said that an offset which helps setup moves hold onto the next stage, which holds only for an early clock. A late offset on a capture flop takes hold from every path into it, its scan-in link included, and setup from every path out of it, and no offset helps the NCO phase or the accumulators, which launch and capture on the same flops.
     - serious
     - The offset rule states both directions, each offset is checked for setup at SS on the paths it takes from and for hold at SS and FF in both modes, offsets are set before scan links are repaired for hold, and the NCO and accumulators close on cell speed and placement alone.
     - ``make grade-offsets`` (setup and hold into and out of each offset pin, SS and FF, both modes), the grade's offset table (release notes, Release 2.0)
   * - G3
     - The budget table said every ps of insertion is lost at the equalizer outputs, but their delays count from the mean clk_core arrival, so insertion cancels and only the lateness of the east output registers against the mean counts.
     - minor
     - The row names that lateness.
     - the worst ``eq_`` path at SS and the output registers' clock against the mean (``runs/signoff_1200.rst``)
   * - G4
     - The table's figures were off: the register paths go from +17 to +23 ps to about -39 to -33 ps, the NCO to about -33 ps, and the scaled SRAM powers sum to 16.02 mW.
     - minor
     - Corrected.
     - specification (The 1,200 MHz grade)
   * - G5
     - The hold-buffer row said 8% of cell area, where the requirement is 8% of standard-cell area, and with the macros counted the bar would be about half as loose again.
     - minor
     - The bar is 8% of standard-cell area, scan-link hold buffers included.
     - ``make check-cells`` on the grade's layout (``make grade-checks``)

Release 2.1 review
------------------

The release 2.1 section of the plan (spare cells in the grade, and the insert interrupt as a metal-only
change on them) was reviewed against the requirements, the grade's layout and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The read-data splices (IRQ_STATUS and IRQ_ENABLE bit 3, ID bit 1) sit on the APB-to-core crossing, bound at one clk_core period, the grade's worst crossing. core_read_data loads only when a request completes, so a term spliced at its D would change a held response when an insert lands, and an OR of two spare gates costs about 35 to 50 ps at SS with no resizing afterwards. With QN-only flops and tie-low inputs the change takes about 18 gates, not a dozen.
     - serious
     - The read-data terms join at the register-map inputs of each bit's state-selection gate, before state selection and the load enable. The LVT group beside the read multiplexer takes them. ID bit 0 loses its term by moving a decode input to the tie net, with one gate to keep CONTROL bit 0. Each spliced endpoint's slack at SS is taken from the spare database before the ECO is run.
     - the spliced-endpoint table (``make insert-endpoints``, ``runs/eco_insert.rst``), the ECO's sign-off
   * - N2
     - A configuration that includes a locked limits file of another name passes the lock check, so a new configuration could include the 889 ps limits by mistake.
     - minor
     - Each release 2.1 configuration includes its own locked limits file, the grade's limits under its name.
     - the lock check of both configurations (``runs/signoff_spare.rst``, ``runs/signoff_insert.rst``)
   * - N3
     - "The nearest scan chain" can be the clk_apb chain near the APB slave, which mixes trees and fails hold at FF in shift on the link.
     - minor
     - Spare flops join only clk_core chains, at their tails, so no grade flop's scan input changes.
     - scan shift of every chain on both layouts (``make spare-checks``, ``make insert-checks``), hold at FF in shift in both sign-offs
   * - N4
     - The nearest ungated leaf beside the NCO can be the branch that clocks the tap tables early, so a spare flop there would carry an unlisted offset.
     - minor
     - A spare flop takes the nearest balanced leaf that drives register clock pins only, never the tap-table branch, a macro clock pin or a gated branch, within 40 um. Each flop's leaf is logged, and skew is measured with the spares in.
     - ``spare_flops.txt`` of the spare stage, the clock check on both layouts (``make spare-checks``), the sign-off's clock check
   * - N5
     - At 100 ppm an insert comes about every 5,000 cycles, so an enabled IRQ_STATUS.insert raises the interrupt every few microseconds.
     - minor
     - The specification states that the bit is a wake-up, which firmware disables in its handler before it reads SLIP_COUNT.
     - the bench's insert tests at the 100 ppm rate, enabled and then disabled (run ``slips`` of the release 2.1 bench)
   * - N6
     - The plan rerouted on M1 to M7, but signals route on M2 to M7, and M1 holds the rails and cell pins.
     - minor
     - The ECO routes on M2 to M7, and the frozen table keeps M1, M8, M9 and the grid's V7 and V8.
     - the frozen check of the ECO configuration, and the GDS layer comparison (``make insert-gds-layers``). The sign-off's M1 item counts the ECO's new VIA12 cuts as M1 changes and stays open (release notes, Release 2.1)

Release 3.0 review
------------------

The release 3.0 section of the plan (the compact derivative) was reviewed against the requirements, the
released flow scripts and documents, and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The 65% outline ends near 70% final utilization as the cell check counts it, against the 65% bound that the check holds release 1.0 to, and the floorplan check read 53% from release 1.0's settings, so both would fail the derivative as planned. The die was to be fixed before any trial route.
     - serious
     - A placed and globally routed trial on the 65% outline comes first, read with its congestion map and worst paths. The derivative's utilization bound is 70%, the figure at which its global route was seen clean, and the floorplan check reads the derivative's own settings (65%). The locked die bound is 16,800 um2.
     - the trial and its attempts (``make compact-trial``, ``runs/compact_trials.rst``), the cell and floorplan checks on the derivative (``make compact-checks``), the sign-off's size check
   * - P2
     - Spares placed before global placement can't be centred on the NCO, loop filter, capture control or core_read_data registers, which have no place yet.
     - serious
     - Spares go in right after global placement, from its positions, and are fixed before the stitch, detailed placement and the tree. The spare log gives each dense square's offsets from its unit's placed centre and the LVT group's distance to the read multiplexer.
     - ``spare_cells.txt`` of the derivative (``runs/compact_layout.rst``), scan shift through every chain with the spare flops in (``make compact-checks``)
   * - P3
     - At fixed x positions the last 17 APB pins fall in the west capture buffer's halo or under it on the smaller die, and the pin check compared with the plan only.
     - moderate
     - The south groups are packed west in the same order. The pin check holds every pin clear of each macro near its edge, the macro's halo and the M5 straps, and fails on a pin placed under a macro.
     - the pin check and its bad cases (``make compact-checks``, ``make compact-test-checks``), the pin order check against release 2.0 (``make compact-handoff``)
   * - P4
     - With release 1.0's band and gap the channel between reference bank X and the YI table is 7.5 um, under the 10 um that the floorplan check requires.
     - moderate
     - West band 16.4 um and gap 28.4 um (44.8 um, at most 45.5 um), east band 16.4 um, derived at the new density. The floorplan check holds that channel to at least 12 um.
     - the floorplan check (12.86 um) and its bad case at 11 um (``make compact-checks``, ``make compact-test-checks``)
   * - P5
     - The IR estimate scaled the drop by die area, though the cell current sits on a standard-cell region that shrinks to about 75% and the worst drop is at the west capture buffer. The crossing's baseline was the spare database's, not the 2.1 ECO's.
     - minor
     - The plan expects about 2.7% of drop and a crossing near the grade's +53.8 ps, since the insert function is synthesized.
     - the sign-off's IR figure and the worst crossing path at SS (``runs/signoff_compact.rst``)

Release 3.1 review
------------------

The release 3.1 section of the plan (gated SRAM clocks and tap-table read suppression) was reviewed against
the requirements, the released RTL and flow scripts, the kit's and the macros' Liberty, and the sign-off
command's help, with no run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The macro loads its output only on a read, so after an APB write the output still holds the rail's previous read. If the access edge loaded the last-read address with valid set, the gate would stay shut and the coefficients would take the old word for as long as the phase holds.
     - serious
     - The last-read address and valid bit load only on an edge that reads for the rail (no APB access of the table on it), and every access edge clears valid. The clear wins over any load.
     - the extra bench's writes of a new word at the held address for each table, and its bad patches in which the access no longer clears valid and in which the load wins (``make test-gated-bench``)
   * - L2
     - Nothing at a release would catch a lost clear: every tap-table write that the locked bench makes in traffic rewrites the word already stored.
     - serious
     - An extra bench in new files writes a different word at the held address in traffic at a step of 0 for each table, reads another address over APB, and asserts in every cycle outside a stolen one that each table's output equals the model's word at the registered address. Bad patches cover each term of the enable and of the clear. The configuration carries a fault checked with --release, which drops the write's clear of the valid bit.
     - the extra bench (``[[extra_bench]]`` of the gated configuration, coverage and mutants), ``make test-gated-bench``, the fault entry in the release run (``runs/release.rst``)
   * - L3
     - The 3.0 flow disconnects every macro clock pin before the tree and reconnects it to a new leaf-buffer copy, which on the 3.1 netlist would leave all eight gates driving nothing. A gate below the copy would be a second stage that the builder leaves unbalanced.
     - serious
     - Each gate takes the place of the copy: its clock input comes off the tree before it is built and is connected afterwards where the copy was, the gate-to-macro net is kept from the builder, and the step stops unless each gate drives exactly one macro clock pin.
     - the clock-tree trial (``runs/gated_trials.rst``), the equivalence proof of the final netlist (``make gated-checks``), the hold at FF of each macro's inputs before and after (``runs/gated_layout.rst``)
   * - L4
     - The 1.0 wrapper's ICGx1 gives about 360 ps of slew at SS into a macro clock pin against the macro's 227 ps limit, and about 190 ps of delay.
     - serious
     - A gate wrapper of its own for the macros with an ICGx5, swapped in the layout to its SLVT twin (the tree's leaf buffers' threshold), since the RVT cell brought the latest macro pin to 350 ps in the trial.
     - the clock slew and insertion at each macro pin (``runs/gated_trials.rst``, ``runs/gated_layout.rst``, the sign-off's clock and electrical checks)
   * - L5
     - The whole workload run is about 89% table load with the channel idle, so a compare that never skips a read would still meet a target on the whole run.
     - moderate
     - The power window of the gated configuration starts at the end of the table load, release 3.0 is measured again on the same window, and the goal is at most 70% of that. The tap-table read rate was counted in an RTL simulation before the layout, and the record gives each table's gate edges per 1,000 cycles at 0 and 100 ppm.
     - the power record (``runs/power_gated.rst``), the sign-off's goals check
   * - L6
     - Shift loads the valid bits and last-read addresses from the scan chains while the tables read or write on every scan_clk edge, so functional use without a core reset could suppress the first read.
     - minor
     - The specification requires a core reset and a table reload after shift. Core reset clears every valid bit.
     - the four-state reset check, which holds every valid bit low under core reset, and its bad case (``make gated-checks``, ``make gated-test-checks``)
   * - L7
     - The loop latency is specified to the next table read, and with suppression the table may take no edge there.
     - minor
     - The specification defines the endpoint as the edge at which the table output equals a fresh read of the address that the loop formed.
     - the loop-latency check (``make gated-checks``, 7 cycles) and the extra bench's per-cycle assertion

Release 3.2 review
------------------

The release 3.2 section of the plan (two-clock capture buffers on register files) was read against the
requirements, with the register file's pins, size and Liberty and the bridge's RTL, with no run. The macro
area, the read path's and gate enables' timing on 5 ns, the hold at the macro pins, the power window, the IR
figure and the utilization held. No floorplan misfit could be shown from the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A hold-off counter after an arm write would change no outcome, so a release fault planted on it could never be caught. The core raises the acknowledge at the edge that takes the arm, and the write completes only after the acknowledge's synchronizer and the registered ``apb_pready``, so the quiet level, crossing through a synchronizer of the same depth, is already seen at the next transfer's setup-phase edge.
     - serious
     - No counter. The specification derives the margin from the synchronizer depths and the bridge's registered response (Two-clock capture buffers, Crossing). The release fault drops the arm's clear of ``capture_quiet`` instead, which changes an outcome, and the bench asserts in every run, independent of the address, that no capture write falls within one clk_core period of an accepted read's ``rclk`` edge.
     - the crossing tests' reads in each clk_apb cycle from 0 to 8 after each kind of arm (test=buffer_after_arm) and the port assertion in every run of them (``make two-clock-bench``), the fault ``drop_quiet_arm_clear`` in the release run (``runs/signoff_two_clock.rst``)
   * - T2
     - With a fully registered response the planned pipeline gives two wait states, 2,048 cycles for the read-out.
     - moderate
     - The read strobe and address are registered at the setup-phase edge, the register file reads and ``apb_pready`` rises at the next, and ``apb_prdata`` comes from the macro output through the read multiplexer, whose select is a register: one wait state, 1,536 cycles.
     - the read-out, 1,536 clk_apb cycles against release 3.1's 4,095 (``make two-clock-readout``, ``runs/two_clock_readout.rst``), and ``apb_prdata`` at +1,729 ps of its 2.5 ns budget at SS (``runs/two_clock_layout.rst``)
   * - T3
     - A quiet level formed as an OR of unit states can show quiet for about two clk_core edges when an aligned capture starts, and behind the capture clock gate it would stop with that clock.
     - moderate
     - One set/clear register, ``capture_quiet``, on the free clk_core tree, low from the edge that takes an arm (either register) until the last buffer write, with an arm from training still on its way holding it low, or core reset.
     - 24 aligned captures at all eight clk_core phases under a read loop (test=aligned_phases), and the bad patches with the register behind the capture gate and with an OR of states (``make test-two-clock-bench``). The OR that T3 describes shows no gap in this RTL, since capture takes a training arm exactly two edges after the correlator and the correlator stays busy meanwhile, so the OR patch also takes the correlator's busy state and is caught only where a busy capture ignores a training arm
   * - T4
     - In scan shift both ports take every scan_clk edge with shift data on their strobes and addresses, so the model's collision check would fire in the shift simulation.
     - minor
     - The shift simulation turns the collision check off by a plusarg, since the contents are undefined after shift, and fails on any other model message.
     - the scan shift check on the release 3.2 netlist with the plusarg, no model message, and its bad case without it, which stops on 33 collision messages (``make two-clock-checks``, ``make two-clock-test-checks``)
   * - T5
     - The synchronizer resets to "not quiet", so a buffer read right after an APB reset alone would fail with no capture anywhere.
     - minor
     - Such a read waits until the synchronizer has taken two edges since the reset, and is then answered by the level.
     - the reads in the first cycles after an APB reset alone, with and without a capture (test=buffer_resets). The synchronizer's reset value itself is never used, since the wait covers the two edges in which it could be, so the bad patch that resets it to quiet passes every run and is listed as unreached


The release 4.0 section of the plan (the 1,333 MHz grade of the compact derivative) was read against the
requirements, with release 3.2's RTL, benches and sign-off record. Its rows U1 to U5 follow, with three cases
that the baseline runs of the benches added (U6 to U8).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - At 750.000 ps against the benches' fixed 5.000 ns clk_apb, clk_apb's edges fall at only three clk_core phases (5,000 = 6 x 750 + 500), so the crossing test that needs aligned arms at six of eight phases stops on every seed and the crossings are simulated at three phases.
     - serious
     - The design description gives clk_core a simulated period apart from the 0.750 ns of the constraints, the limits and the timing target. The plan's 0.749 ns did not serve (U6), so it is 0.746 ns, whose half period lies on the benches' grid and which shares only the factor 2 with 5 ns. Release 3.2's RTL was run under every locked bench at 0.749, 0.748 and 0.746 ns before any retiming.
     - the baseline runs (``make grade-1333-baseline``, ``runs/grade_1333_baseline.rst``), the sign-off's bench and extra-bench items (``runs/signoff_1333.rst``)
   * - U2
     - Recoding the coefficient shortens only the coefficient side of the product stage, and handing the tap-sum stage carry-save products lengthens a stage that is already short.
     - serious
     - One multiply-add tree per output sample: the taps recoded into radix-4 digits ahead of the coefficient registers with the rounding constant and the rows' bias in a 9-bit correction, the product stage compressing sixteen rows and the correction to three carry-save rows, the final add in the tap-sum stage, saturation after it. 768 flops between the coefficient registers and ``interpolated`` against release 3.2's 1,232.
     - the placed trials' register classes before and after (``runs/grade_1333_trials.rst``), the locked bench and the retiming bench's table_steals
   * - U3
     - The correlator's accumulate forms both window terms and a three-operand 16-bit add in one cycle on a same-flop loop, and carry-save accumulators would cost 2,048 flops and leave ACCUMULATOR reads during a run unresolved.
     - serious
     - Each rail's and phase's two-symbol sum and difference are registered one stage earlier, so the accumulate is a one-hot choice of a registered term, negated by carry-in, and a two-operand add. No carry-save accumulator.
     - the trials' accumulator class (``runs/grade_1333_trials.rst``), the locked training and peak tests, and ACCUMULATOR reads during runs (test=accumulator_reads of the retiming bench)
   * - U4
     - The core leaves 170 um2 under 70% over release 3.2, and the plan's own estimate of the additions would pass 70%.
     - moderate
     - Every addition held to that budget in the synthesized and placed trial before any routed run. The interpolator's re-cut tree frees more than all the other moves cost.
     - the trials' areas and the final cell check's utilization (``runs/grade_1333_trials.rst``, ``runs/grade_1333_layout.rst``)
   * - U5
     - The plan summed the scaled SRAM powers to 18.74 mW; they are 17.82 mW.
     - minor
     - Corrected; the limits hold the per-macro figures only.
     - the IR record lists the powers that the sign-off used (``runs/grade_1333_layout.rst``)
   * - U6
     - The benches toggle clk_core every half period on a 1 ps grid, so 0.749 ns (half period 374.5 ps) is not made exactly. On release 3.2's RTL at 0.749 ns the crossing test aligned_phases met only four of eight phases and the locked tables test found no table access in a wrap cycle of rail 0, on every seed.
     - serious
     - The simulated period is 0.746 ns (above). At 0.746 and 0.748 ns both tests pass on every seed.
     - the baseline runs at 0.749, 0.748 and 0.746 ns (``runs/grade_1333_baseline.rst``)
   * - U7
     - The locked test aligned_meet reads CAPTURE_CONTROL after an APB reset pulse of fixed length during an aligned capture and expects the capture still running. The capture's length is a number of clk_core cycles, so below about 0.81 ns it has ended by the read, and the test fails at any period near 0.750 ns on release 3.2's RTL as on the grade's.
     - serious
     - None in the design, since the function must stay release 3.2's cycle for cycle, and the locked bench is not changed. The test stays in the grade's runs and fails, and the item stays open.
     - the baseline runs at 0.746 to 0.820 ns (``runs/grade_1333_baseline.rst``), the open item of the sign-off (``runs/signoff_1333.rst``)
   * - U8
     - The locked test aligned_capture places its training block 20 words after the arm starts. With clk_core near 750 ps the arm lands an edge later against the block, which can then start before the correlator's window, and the replay finds another component on some seeds: on release 3.2's RTL one seed of 12 in the simulator and four in Verilator at 0.746 ns, none at 0.833 ns.
     - moderate
     - None in the design or the locked bench. The sign-off's own run of the test passes; the seeds that fail are listed.
     - the baseline runs (``runs/grade_1333_baseline.rst``)

Release 4.0 as built (its patch, benches, layout, sign-off records and README) was read again before its
sign-off. Rows V1 to V4 follow. V2 replaces the handling of U7 and U8 for the grade and later releases:
their failures at the old expectations stay recorded in the baseline runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The fifth patch created ``rtl/register_file.sv.orig`` and ``rtl/sawfish_tr.sv.orig`` in the grade's source copy, 1,068 of its 2,121 lines. They were backups that an inexact hunk had left in the tree the patch was taken from. Synthesis reads ``rtl/*.sv`` only, so no netlist took them in.
     - serious
     - The patch is made again without them (1,045 lines, rtl/ only). Every release's source copy is made by one rule that applies the patch with no backups and no reject file, and fails when a hunk does not apply or when the copy holds a ``.orig`` or ``.rej`` file.
     - the grade's synthesized netlist, final DEF and final netlist rebuilt with the new patch equal release 4.0's (``runs/grade_1333_source.rst``); the rule's bad cases, a planted backup and a rejected hunk (``make test-source-copy``)
   * - V2
     - aligned_meet and aligned_capture (U7, U8) hold an order between a clk_core event and a clk_apb event that the interface leaves to the clock ratio: a capture that lasts a fixed number of clk_core cycles against an APB reset and reads of fixed clk_apb length, and a training block placed from a clk_apb edge against an arm that lands a number of clk_core edges later. At 0.833 and 0.889 ns the order happens to hold, and near 750 ps it does not, on release 3.2's RTL as on the grade's. The design is not at fault.
     - serious
     - The interface states the outcomes that the ratio decides (a read of CAPTURE_CONTROL after an APB reset during an aligned capture finds it running or ended, with from_training set, and the captured words do not depend on the reset) and the arm's landing against the channelizer's words (interface, Aligned arm against the channelizer's words). A patch over the locked bench, for the grade and later releases only, holds both tests to them: aligned_meet asserts that the APB reset falls while the aligned capture runs, expects the model's CAPTURE_CONTROL value at the read's sampling edge and the arm at edge 5, and replays the captured block; aligned_capture places the block from the arm's predicted request edge and checks its landing and lag. The locked files and the configurations of releases 1.0 to 3.2 stay as they were.
     - the 96 corrected runs in the simulator and the seed runs in both simulators (``runs/grade_1333_aligned_bench.rst``, ``runs/grade_1333_seeds.rst``); four bad patches that fail at 0.746 and 0.833 ns (``make test-grade-1333-aligned-bench``); the grade's sign-off (``runs/signoff_1333.rst``)
   * - V3
     - The README held five layout pictures and a ten-column targets table, where a block's README opens with what it is, one small picture and one table of targets against results.
     - moderate
     - The README gives the design, release 4.0's picture, one table of release 1.0 and release 4.0 against their limits with the run behind each figure, and one line per release. The other releases' columns and pictures are in the release notes (Every release against its targets).
     - reading of the README against the release notes and ``runs/signoff.csv``
   * - V4
     - The detector's recoding and the correlator's registered terms gave no placed slack beyond the trials' spread of about 40 ps. The correlator's move costs about 100 um2 and makes the worst placed path (-78.5 ps on 719 endpoints, repaired to +9.9 ps), and SLVT cells rose from release 3.2's 9.50% to 14.50%.
     - moderate
     - Not changed in this release, since the netlist and layout stay release 4.0's. Listed among the known weaknesses of release 4.0.
     - the trials with and without both moves (``runs/grade_1333_trials.rst``)
