Sign-off of release 4.0
=======================

Sign-off with the corrected aligned tests
-----------------------------------------

``signoff run signoff/sawfish_tr_1333.toml --record --out build/signoff_1333_rec`` ran in the working
checkout with the locked limits beside it, on the layout of ``runs/grade_1333_layout.rst`` rebuilt with the
remade fifth patch (``runs/grade_1333_source.rst``) and the grade's source copy carrying the bench
correction (commit 6c42151), with the grade's rows removed from ``tb/pending``. It took 33 minutes 39
seconds beside the Verilator builds and simulator runs of ``runs/grade_1333_seeds.rst``, and ended::

   PASS  design       14 of 14 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS sawfish_tr_1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other item (lock, placement, grid, size, structure, crossings, parasitics, electrical, macros, lvs,
routing, constrained, clocks, exceptions, sdc, drc) passed as well. The twelve runs of the bench pass on the
RTL, aligned_meet and aligned_capture among them, and the gate-level runs of the synthesized and final
netlists pass from every start state. The sign-off measured coverage and mutants itself:

- lines 98.66% (811 of 822) and branches 98.05% (352 of 359) with the extra benches, 97.9% and 96.9% by the
  design's own bench alone;
- the general draw 30 of 30 caught (one proved equivalent), 28 by the design's own bench alone; the control
  draw 18 of 20, 16 by the design's own bench alone.

The two survivors are 92, release 3.1's unreachable word-end flag of the correlator, and 95, capture's
write-address load taken at every edge, which the register files sample only after a write strobe, where
both give the same address (release 3.2's mutant 94). The draw's mutants caught only by the extra benches
are 12 (read filter), 17 (a macro gate's test enable), 90 (the insert counter's saturation) and 97 (the
bridge's acknowledge). None of the six is in logic that the fifth patch changed, so the retiming bench
needed no new test, and ``signoff/sawfish_tr_1333_measure.toml``, which had measured the same figures and
survivors without aligned_meet, is removed. The 14 figures written to ``runs/signoff.csv`` are those of
the first run below, unchanged: setup +11.6 ps and hold +10.3 ps, power 42.00 mW, 40,255 synthesized cells.

``signoff run signoff/sawfish_tr_1333.toml --release --out build/signoff_1333_rel`` then ran on the same
layout and configuration, with the recorded row of commit 817617d. A first attempt was stopped 3.5 minutes
in by the kernel's out-of-memory killer while ``.ci/run`` and four Verilator builds shared the machine; the
builds were then marked as the first to go, and the second attempt took 22 minutes 10 seconds::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1333: 31 passed; not applicable: antenna, rebuilt, levels

At a release the design's own bench alone counts: lines 97.9% (805 of 822), branches 96.9% (348 of 359),
the general draw 28 of 30 (one proved equivalent) and the control draw 16 of 20, with the six survivors
listed above. The fault slip_step_register was caught ("the command exited with 2 and printed 'retiming
bench: FAIL'"), and the record's 16 figures equal the committed row.

First sign-off, before the correction
-------------------------------------

``signoff run signoff/sawfish_tr_1333.toml --record`` on the layout of ``runs/grade_1333_layout.rst``
(``make grade-1333-layout``, in the working checkout with the locked limits beside it, the fifth patch and
configuration of commit 0715ede) took 24 minutes 17 seconds, alone among whole sign-offs on the machine, and
ended::

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   OPEN  bench        16 of 17 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  coverage     1 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40255 die_area_um2=16517 cell_area_um2=7106.4 power_mw=42 period_ns=0.75 setup_slack_ns=0.011625 hold_slack_ns=0.010294 ...
   SIGNOFF FAIL sawfish_tr_1333 (not signed off): 25 passed; failed: gatesim; open: bench, coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record

Every open and failed item is the one locked run aligned_meet (review row U7): the bench's run fails
("CAPTURE_CONTROL 0000000a after an APB reset during an aligned capture"), the gate-level runs of the
synthesized and final netlists fail the same way from every start state, and coverage and mutants can't be
measured while a run of the bench fails. The bench, coverage and mutants rows of ``tb/pending`` were in place
for this run; the two gate-level rows were added during it, so the recorded run ends FAIL where the release
run below, with all of them, ends OPEN. The test stays in the grade's bench. Every other check passed, with
the figures of ``runs/signoff.csv``: setup +11.6 ps and hold +10.3 ps over both modes and all corners at
750 ps, power 42.00 mW on the traffic window (goal 46.0 mW), die 16,517 um2 (goal 16,800 um2) and 2.000
symbols per cycle (goal 2).

``signoff run signoff/sawfish_tr_1333.toml --release --out build/signoff_1333_release`` then ran on the same
layout with the recorded row (commit eb2b143) in 15 minutes 27 seconds and ended::

   FAIL  bench        16 of 17 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL sawfish_tr_1333 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

A release run takes no open item, so the four items of aligned_meet fail there. Every other check passed, with
the recorded figures. The fault ``slip_step_register`` (``tests/faults/slip_step_register.sh``) rebuilt the
project copy's release 4.0 source and made the NCO's step register one edge late: ``make grade-1333-bench``
passed on the copy before the plant and failed after it (``retiming bench: FAIL in gaps_slips table_steals
loop_writes accumulator_reads``).

Coverage and mutants without that run
-------------------------------------

``signoff run signoff/sawfish_tr_1333_measure.toml --only coverage,mutants`` measured the grade's own bench
without aligned_meet and without the extra benches, as a release counts it (a configuration for that
measurement only, never a sign-off). It passed: 97.9% of lines and 96.9% of branches, the general draw
caught 28 of 30 and the control draw 16 of 20. The survivors are the tap-table read filter's address (12)
and a read gate's test enable (17) of the earlier releases, which release 3.1's extra bench catches, the
insert counter's saturation (90), which the slip_saturation run reaches, the correlator's unreachable
word-end flag (92), capture's write strobe held on in the buffer-address logic (95) and the bridge's
acknowledge condition (97), which the handshake test of release 3.1's extra bench holds to the transfer
rule. None lies in the retimed logic, so the retiming bench has no test added for a survivor.

The configuration
-----------------

It includes its own locked limits (release 3.2's at 0.750 ns, with the scaled macro powers). Its design is the
RTL with all five patches and the bench and model with the four patches, with the simulated clk_core period
of 0.746 ns (``grade_1333/sawfish_tr_1333.json``), and four extra benches: the insert counter's saturation,
release 3.2's crossing tests, release 3.1's extra bench as release 3.2 patched it, and the retiming bench.
The frozen check holds the outline, the pins and the pin order to release 3.2's routed DEF, with no change.
The goals hold the die to 16,800 um2, the throughput to 2 symbols per cycle and power on the traffic window to
46.0 mW.
