Baseline of release 4.0: release 3.2's RTL at the grade's simulated period
==========================================================================

Before any retiming, release 3.2's RTL (``build/two_clock/source``) ran under every locked bench with
clk_core's simulated period near 750 ps, seeds 1 to 12, in the simulator and in Verilator
(``make grade-1333-baseline``, ``tests/grade_1333/baseline.mk``): the bench's twelve runs and the
slip_saturation run, release 3.2's five crossing tests with the port probe, release 3.1's extra bench as
release 3.2 patched it, the read-out bench and the loop-latency runs. A run passes when it ends in BENCH
PASS with no failed check, error or time-out, and the loop-latency runs also need their check's pass line.
Each summary is in ``build/grade_1333_baseline/build_two_clock_source/period_P/``.

.. list-table:: Failing runs of release 3.2's RTL (385 runs in each simulator, seeds 1 to 12)
   :header-rows: 1

   * - run
     - 0.749 ns, simulator
     - 0.749 ns, Verilator
     - 0.748 ns, simulator
     - 0.748 ns, Verilator
     - 0.746 ns, simulator
     - 0.746 ns, Verilator
   * - tables
     - 12
     - 12
     - 0
     - 0
     - 0
     - 0
   * - aligned_phases (crossing tests)
     - 12
     - 12
     - 0
     - 0
     - 0
     - 0
   * - aligned_meet
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - aligned_capture
     - 0
     - 1 (seed 4)
     - 1 (seed 6)
     - 2 (seeds 8, 10)
     - 1 (seed 12)
     - 4 (seeds 3, 5, 6, 10)
   * - every other run
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Every run that passed gave 2.000 symbols per cycle in the workload, a read-out of 1,536 clk_apb cycles and a
loop latency of 7 cycles.

Three causes, none of them in the design:

- **0.749 ns is not made (review row U6).** The bench toggles clk_core every half period on a 1 ps grid, and
  374.5 ps is placed at 375 ps, so 0.749 ns runs as 0.750 ns: at seed 1 the logs at 0.749 and 0.750 ns are
  equal but for the run's header line. clk_apb's edges then meet clk_core at three or four phases, and
  tables ("no tap-table access of rail 0 landed in a wrap cycle in 40 tries") and aligned_phases ("aligned
  arms met only 3 of 8 clk_core phases") fail on every seed. Both pass on every seed at 0.748 and 0.746 ns,
  whose half periods lie on the grid. The grade is simulated at 0.746 ns, which shares only the factor 2 with
  5 ns (``grade_1333/sawfish_tr_1333.json``).
- **aligned_meet assumes a slow clk_core (review row U7).** It reads CAPTURE_CONTROL after an APB reset pulse
  of four clk_apb periods during an aligned capture and expects the capture still running ("CAPTURE_CONTROL
  0000000a after an APB reset during an aligned capture"). The capture lasts a fixed number of clk_core
  cycles, so at seed 1 the run passes down to 0.805 ns and fails from 0.800 ns, and it fails on every seed
  at every period tried near 750 ps.
- **aligned_capture is seed-dependent at fast clocks (review row U8).** The test places the training block
  20 words after the arm starts; with clk_core faster the arm lands an edge later against the block, which
  can then start before the correlator's window, and the replay finds another component ("rail 1: the
  replay finds component 1, the leaf sent 0"). At 0.833 ns no seed of 12 in the simulator or 36 in Verilator
  fails; at 0.746 ns 12 of 36 seeds fail in Verilator.

The grade's RTL (``build/grade_1333/source``) at 0.746 ns in the simulator, seeds 1 to 12, gave the same 385
verdicts as release 3.2's, with the same failing runs (aligned_meet on every seed, aligned_capture at seed
12). The grade's RTL was not run in Verilator at seeds 1 to 12, since the three large bench builds took 76
to 81 minutes each on the loaded machine; the sign-off ran it there at its own seed (every run but
aligned_meet passed, ``runs/signoff_1333.rst``).

Notes on the runs:

- The read-out bench fixes clk_core at 0.833 ns in the file, so the target runs a copy with that one line
  set to the period; it draws from the simulator's own seed, so it runs once for each simulator.
- Release 3.1's extra bench places its edges from time zero and so runs at 0.749 ns as given; its handshake
  test sets its own period of 1.667 ns.
- The Verilator builds are the project's (``--assert``, the project's macro models), not the sign-off's.
- The seed of the locked benches moves only clk_apb's start offset; every other draw is the same at every
  seed.
