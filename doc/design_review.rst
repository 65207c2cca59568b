Sawfish-TR design review
========================

The plan was reviewed against the requirements by reading, in three passes: ordinary operation, limits and mode changes, and budgets. A second reading of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix in the specification (or the reason for none) and the test or run that covers it. Test names are the testbench's plusargs.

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
     - test=table_access (reload and read-back of every table), four-state reset simulation
   * - R2
     - An APB access that takes a tap table for one cycle reused the old coefficients with the new integer offset. At a wrap from 255/256 to 2/256 the rail's outputs land one sample late.
     - moderate
     - The stolen cycle reuses the offset that went with the coefficients (specification, Tap-table access from APB).
     - test=table_access, a write forced into a phase-wrap cycle
   * - R3
     - Capture wrote every cycle without the symbol valid bits, so a slip inside a capture left a duplicated or missing symbol.
     - moderate
     - Capture packs only valid symbols, two to a word.
     - test=capture, across a slip each way and a gap
   * - R4
     - apb_irq had no crossing, so a discard could not raise the interrupt without APB traffic.
     - moderate
     - A sticky pending bit in the core domain crosses as a level through a synchronizer.
     - test=slip_fast, interrupt with no APB traffic, cleared by a write
   * - R5
     - The slip was decided for a window that shifts two cycles later, and the NCO accumulated during chn_valid gaps.
     - moderate
     - The input valid reaches the NCO two cycles ahead of the window, and every loop stage is enabled by its word's valid bit.
     - test=gaps: one cycle, one cycle at a slip, 3,000 cycles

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
     - test=core_reset, test=apb_reset, test=both_resets
   * - R7
     - Flops behind a clock gate reset synchronously but got no edge during reset, so a correlator read strobe could stay high and hang the bus.
     - serious
     - Each gate's enable includes the domain's reset, and the minimum reset length covers two gated edges.
     - test=both_resets from a random start state, four-state reset simulation
   * - R8
     - The NCO kept adding the held loop step during chn_valid gaps.
     - moderate
     - Same fix as R5.
     - test=gaps
   * - R9
     - A reload of all four tables in traffic hits a wrap about 40% of the time.
     - moderate
     - Same fix as R2.
     - test=table_access
   * - R10
     - A discard inside a training window shifts the second half of the block by one lag and biases the result.
     - moderate
     - The correlator counts only valid symbols, and a discard inside the window sets TRAIN_STATUS.invalid.
     - test=training, with a discard mid-block and with an invalid slot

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
     - floorplan and scan check, scan shift simulation
   * - R12
     - The cells bar of the limits is twice the planned size, so a synthesis far above plan still passes the size check.
     - moderate
     - None. The bar is a ceiling against runaway synthesis. The planned size is held by TAPS and by the placed-cell figure reported against 50,000.
     - README results table
   * - R13
     - Under an own trunk the tree builder does not balance gated against free branches, and one gate stage alone is 40 to 56 ps at the slow corner.
     - moderate
     - Gates at the tree taps with an always-enabled gate on every free branch, or the stock builder below the trunk as fallback. The fallback is built, because with a list of tap nets the builder left the gated branches unbalanced (196 ps of skew at SS in a trial, against 27 ps with the fallback).
     - skew measured after the tree, before repair (``make check-clock``)
   * - R14
     - Back-to-back tap tables faced two tables away from their multipliers, adding 25 to 35 um to the tightest stage.
     - minor
     - Two columns, both with pins east, with the XI and XQ multiplier strips between them.
     - first placed timing report of the multiplier stage
   * - R15
     - The APB row counted 88 ports instead of 86.
     - minor
     - Corrected.
     - interface port table
   * - R16
     - The early tap-table clock was justified by the read path, which has ample slack.
     - minor
     - The offset is judged by the hold buffers it saves at the table inputs.
     - hold-buffer count with and without the offset
   * - R17
     - The register file was placed on clk_apb while the configuration must survive an APB reset.
     - minor
     - Only the APB slave and the bridge's APB side are on clk_apb.
     - test=apb_reset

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
     - test=training, component rotation
   * - S2
     - A peak search alone resolves skew only to one input sample (222 ps), so a residual skew of 0.4 sample reads as zero.
     - moderate
     - Every accumulator is readable, and the specification gives the fractional skew from the peak and its neighbours.
     - test=training, peak neighbours
   * - S3
     - A tap-table access in a slip cycle reused the offset from before the slip, so that rail ran one symbol out of line with the others.
     - moderate
     - The reused offset is corrected by the word's slip step.
     - test=table_access, accesses in insert and discard cycles
   * - S4
     - A core reset just after the APB side captured a read acknowledge cleared the read-data register, and the read returned zeros without an error.
     - moderate
     - The handshake payload registers have no reset and load only for a new transfer.
     - test=core_reset, reset just after a read acknowledge
   * - S5
     - The outcome of a capture-buffer read during a capture was not specified.
     - moderate
     - Capture writes first, and the read waits for a cycle without a capture write.
     - test=capture, reads during a capture
