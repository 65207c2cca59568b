Release 4.0: seed runs with the corrected aligned tests
=======================================================

With the bench correction in the grade's source copy (``runs/grade_1333_aligned_bench.rst``), the grade's
RTL ran under every bench of its configuration at 0.746 ns, seeds 1 to 12, in the simulator and in
Verilator: the bench's twelve runs and the slip_saturation run, release 3.2's five crossing tests with the
port probe, release 3.1's extra bench as release 3.2 patched it, the read-out bench, the loop-latency runs
and the retiming bench. Release 3.2's RTL ran the two corrected tests at 0.833 and 0.746 ns, seeds 1 to 12,
in both simulators, from a copy of its source with the same patch (``make
grade-1333-corrected-3-2-source``). The runs use the rules of the baseline (``make grade-1333-baseline``,
``tests/grade_1333/baseline.mk``), with the retiming bench added; a run passes when it ends in BENCH PASS
with no failed check, error or time-out. The commands were::

   make grade-1333-baseline GRADE_1333_BASELINE_SOURCE=build/grade_1333/source GRADE_1333_BASELINE_PERIOD=0.746 \
     GRADE_1333_BASELINE_BENCHES="bench saturation crossing gated readout loop_latency retiming" \
     GRADE_1333_BASELINE_SIMULATORS=simulator (then verilator) GRADE_1333_BASELINE_RUNS=...
   make grade-1333-baseline GRADE_1333_BASELINE_SOURCE=build/grade_1333_baseline/corrected_3_2 \
     GRADE_1333_BASELINE_PERIOD=0.833 (and 0.746) GRADE_1333_BASELINE_BENCHES=bench \
     GRADE_1333_BASELINE_TESTS_bench="aligned_meet aligned_capture" GRADE_1333_BASELINE_SIMULATORS=...

.. list-table:: Passing runs of release 4.0's RTL at 0.746 ns, seeds 1 to 12
   :header-rows: 1

   * - bench
     - runs
     - simulator
     - Verilator
   * - bench (twelve tests)
     - 144
     - 144
     - 144
   * - slip_saturation
     - 12
     - 12
     - 12
   * - crossing tests
     - 60
     - 60
     - 60
   * - release 3.1's extra bench
     - 72
     - 72
     - 72
   * - read-out
     - 1
     - 1
     - 1
   * - loop latency
     - 96
     - 96
     - 96
   * - retiming bench
     - 48
     - 48
     - 48

.. list-table:: Passing runs of the corrected tests on release 3.2's RTL, seeds 1 to 12
   :header-rows: 1

   * - test
     - 0.833 ns, simulator
     - 0.833 ns, Verilator
     - 0.746 ns, simulator
     - 0.746 ns, Verilator
   * - aligned_meet
     - 12
     - 12
     - 12
     - 12
   * - aligned_capture
     - 12
     - 12
     - 12
     - 12

Every workload run gave 2.000 symbols per cycle, the read-out 1,536 clk_apb cycles and the loop-latency
runs 7 cycles.Every run passed: 433 of 433 for the grade in each
simulator, and 48 of 48 for release 3.2's RTL in each simulator.

The Verilator builds take -O1, as the sign-off's own do, one per bench top and file list. The three large
ones (the bench, the crossing tests' top and the loop-latency top) took 73 to 74 minutes each at low priority
beside the sign-off runs, and release 3.2's bench 74 minutes; the first crossing build was stopped by the
kernel's out-of-memory killer and built again in 48 minutes. The crossing runs therefore have a summary of
their own (``period_0.746_verilator_crossing``).

Not run: the corrected tests on the gate-level netlists outside the sign-off, and release 3.2's RTL under the
benches other than the two corrected tests. Those ran at 0.746 ns in the baseline, where every run but the
two old tests passed (``runs/grade_1333_baseline.rst``).
