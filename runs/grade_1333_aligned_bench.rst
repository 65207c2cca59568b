Release 4.0: aligned_meet and aligned_capture corrected for the clock ratio
===========================================================================

Release 4.0 is release 3.2's function cycle for cycle with clk_core at 750 ps, simulated at 0.746 ns against
clk_apb at 5 ns. Two locked runs of the main bench failed near 750 ps on release 3.2's RTL as on the grade's
(Sawfish-TR design review, rows U7 and U8). Each held an order between a clk_core event and a clk_apb event
that the interface leaves to the clock ratio. The design does not change. The correction is a patch over the
locked bench, ``tests/grade_1333/aligned_bench.patch`` (194 lines, ``tb/sawfish_tr_aligned_tests.svh``
only), which the grade's source copy now carries. ``make grade-1333-aligned-bench`` runs both tests on a
copy of a source folder that carries the patch (``tests/grade_1333/aligned_bench.mk``).

Causes and fixes
----------------

**aligned_meet.** The test pulsed the APB reset after an aligned arm and then expected the capture still
running (``data[3] == 1 && data[0] == 1``). The capture takes 256 valid symbols, 128 clk_core cycles, and
ends before the read at any period below about 0.81 ns::

   57875.913 ns edge 77582: CHECK FAILED: CAPTURE_CONTROL 0000000a after an APB reset during an aligned capture

We kept the sequence and changed what it holds:

- The arm and the read are each set up three idle clk_apb cycles after the transfer before, so their
  request rises at the access-phase edge, and an access-phase edge within 5 ps of a clk_core edge is
  passed over. The bench predicts the request edge from the clk_core edges that it has seen.
- At the reset's assertion every model copy must have the aligned capture running (capture busy,
  from_training set).
- The read must return the model's CAPTURE_CONTROL value at its own sampling edge (edge 4 after the
  request), in the copies that took the arm at its edge 5, and from_training must be set.
- After the training the copies must agree that the arm landed at edge 5, and once the capture is done
  ``replay_block`` reads the buffers against the model and replays them.

**aligned_capture.** The test placed the training block 20 symbols past the leaf's last symbol at the
falling clk_apb edge before the arm. Between that edge and the arm's first counted word lie about 15 words
at 833 ps and 17 at 746 ps, less the gaps, so at 746 ps the block could start before the window::

   54281.739 ns edge 72764: CHECK FAILED: rail 1: the replay finds component 1, the leaf sent 0

The block is now placed from the arm's landing. The test predicts the request edge as above, and just
before the leaf makes the first valid word taken at or after edge -1, it starts the block six symbols
after that word's first symbol (symbol 0 of word F+3). The test checks that the leaf had made no symbol of
the block yet, that the arm landed at edge 5, and that every rail's block peaks at lag 8 to 12. The
replay's component check is unchanged.

A gap at the first counted word makes landings at edges 4 and 5 alike, and the scoreboard merges the two
copies. The landing checks therefore accept a copy whose merged landings include edge 5. This was seen at
0.889 ns, seed 1, where the first version of the patch reported "landed 4 edges after its request edge".
aligned_meet runs without gaps, so its landing check is exact.

Interface figures used
----------------------

From the Sawfish-TR interface, sections Release 4.0 and Aligned arm against the channelizer's words:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register read, sampling edge
     - 4 after the request edge
   * - TRAIN_CONTROL arm (A)
     - 5 after the request edge
   * - capture takes its part, first counted slots
     - A+2, edge 7
   * - first counted word F
     - first valid chn_* word taken at or after edge -1 (port latency 8)
   * - lag of a block starting at symbol e of valid word F+d
     - 2d + 4 + e - p/2, read point p from -4 to +4 samples
   * - placement inside the window at any read point
     - first symbol in F-1 to F+4
   * - the bench's placement (d = 3, e = 0)
     - lag 8 to 12, measured 10 on every rail in every run

clk_core at 0.833 ns is made as 0.834 ns, because the bench toggles it every half period on a 1 ps grid.
The bench measures the period from its own edges for these predictions.

Runs
----

The simulator, seeds 1 to 12, ``make grade-1333-aligned-bench`` with ``GRADE_1333_ALIGNED_PERIOD`` and
``GRADE_1333_ALIGNED_SEED``. Before the patch, the locked tests on the same sources:

.. list-table:: Passing runs of 12 (the failing seeds in parentheses)
   :header-rows: 1

   * - RTL, period
     - aligned_meet before
     - aligned_meet after
     - aligned_capture before
     - aligned_capture after
   * - release 4.0, 0.746 ns
     - 0 (all)
     - 12
     - 11 (12)
     - 12
   * - release 4.0, 0.833 ns
     - 12
     - 12
     - 12
     - 12
   * - release 3.2, 0.746 ns
     - 0 (all)
     - 12
     - 11 (12)
     - 12
   * - release 3.2, 0.833 ns
     - 12
     - 12
     - 12
     - 12

All 96 corrected runs pass. Every aligned_meet run read 0x0000000A after the reset (the capture had ended),
and every aligned_capture run found the block at lag 10 on all four rails. A run takes 2 to 4 s (mean
3.1 s for aligned_meet and 3.6 s for aligned_capture, release 4.0 at 0.746 ns seed 1: 2.62 s and 3.30 s).

At seed 1 on release 4.0's RTL, both tests also pass at 0.760, 0.800, 0.850 and 0.889 ns, with the read
finding the capture ended. aligned_meet passes at 1.100, 1.250 and 1.500 ns as well, where the read finds
it running (0x00000009). So the running branch of the read was exercised only outside the grades' periods,
because the three idle cycles before the read place it after the capture's end at every period from 0.746
to 0.889 ns.

The other ten tests of the main bench pass at 0.746 ns, seed 1, on release 4.0's RTL with the patch
applied (workload, slips, gaps, tables, training, capture, reset_core, reset_apb, reset_both and
apb_errors), and reset_both passes at seed 3 as in the design description. Release 3.2's five crossing
tests, whose top includes the patched file, pass there too with the port probe.

Bad cases
---------

``make test-grade-1333-aligned-bench`` applies each bad patch to a copy of the grade's source and runs the
aimed test at 0.746 and 0.833 ns, seed 1. The whole bench was also run on each copy at 0.746 ns to see
which tests catch it.

.. list-table::
   :header-rows: 1

   * - bad patch
     - aimed test
     - check that fails at 0.746 ns and at 0.833 ns
     - tests of the bench that fail
   * - ``grade_1333_aligned_reset_clears_from_training``: the APB reset level, taken into clk_core, clears
       from_training
     - aligned_meet
     - the read after the reset returns 0x00000002, which no model copy gives ("access to 0060 ... no
       model copy agrees")
     - aligned_meet
   * - ``grade_1333_aligned_reset_ends_capture``: the APB reset ends a running capture with done
     - aligned_meet
     - the replay's buffer read returns a word of the previous capture ("access to 30c0 ... no model copy
       agrees" at 0.746 ns, 30a8 at 0.833 ns)
     - aligned_meet
   * - ``grade_1333_aligned_arm_late``: a TRAIN_CONTROL arm with capture at 1 reaches both units one edge
       late
     - aligned_capture
     - "the aligned arm in traffic landed 6 to 6 edges after its request edge, not at 5"
     - aligned_capture, aligned_meet (its landing check)
   * - ``grade_1333_aligned_capture_late``: capture takes its part at A+3
     - aligned_capture
     - the replay's first buffer read returns a word one symbol off ("access to 3000 ... no model copy
       agrees")
     - aligned_capture, aligned_meet

The locked reset_apb test passes on both APB-reset cases, and no locked test catches the late arm, since the
bench lets a write land at any edge of its transfer.

Each new check was seen to fail once on a bad input. Besides the cases above, a copy of the test that waits
400 cycles before the reset gives "the APB reset fell outside the aligned capture in some model copy", one
that places the block two symbols after the first counted word gives "the leaf has made symbol 4144, past
the block's start at 4142" and "rail 0: ... peaks at lag 6, not 8 to 12", and one that looks for the arm 20
edges late gives "CAPTURE_CONTROL 0000000a after an APB reset during an aligned capture, the model gives
nothing at edge 4".

Not run
-------

- Verilator, for either test or RTL.
- The gate-level netlists.
- The bad cases on release 3.2's RTL, and at seeds other than 1.
- The other ten tests and the crossing tests on release 3.2's RTL, and the crossing tests at other seeds.
  Release 3.1's extra bench and the retiming bench read no file that the patch changes.
