Release runs
============

Release 4.0
-----------

The whole ``make signoff`` ran from a fresh clone of commit 59a7e3e (release 4.0 with the clock check
taking each release's offset pins from its own offset table), with an empty build folder, an empty HOME and
the machine's environment otherwise. It passed (exit 0) in 305 minutes 28 seconds. It was not alone for all
of it: two CI runs of ``runs/ci_checks.rst`` ran beside it for 21 and 36 minutes. It rebuilt every release
byte for byte, each final DEF and netlist equal to its record (602f7b9e.../198678ce..., 112866a7.../aa88ef4d...,
795ea19e.../b8fbff9c..., 38f3745f.../17969d5f..., 486afc74.../3603ba16..., 578a004e.../7af5b31f...,
e1932476.../c7400689..., e500039f.../7413dab8..., 6aa3bd0b.../952f26d7...). Release 4.0's synthesized netlist
is fc31ef75..., and its hand-off views equal those of ``runs/grade_1333_source.rst`` by MD5, the GDS
after its 262 library and structure time records are set to zero (9f61d5d8...). Every check and bad case of
every release passed, and the sign-offs ended::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_two_clock: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1333: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release 2.1 ECO is open on its one 'tool:' row, the frozen check's count of the same 40 VIA12 cuts as M1
changes (sign-off 1.6d). The commits after 59a7e3e change CI's lanes, the documents and the records, and
none of the steps that ``make signoff`` runs but ``two-clock-gated-bench``, whose copy of release 3.1's
extra bench became a file target of its own (commit 004b3e9) with the same content.

The earlier attempt follows.

With the bench correction and the fifth patch made again, ``signoff run signoff/sawfish_tr_1333.toml
--release`` ran in the working checkout, with the locked limits beside it, on the rebuilt layout (byte for
byte release 4.0's, ``runs/grade_1333_source.rst``) and the recorded row of commit 817617d. It took 22
minutes 10 seconds and ended SIGNOFF PASS, 31 passed, with the fault caught and the record's 16 figures equal
(``runs/signoff_1333.rst``).

``.ci/run`` in a fresh clone of commit 817617d with an empty HOME passed in 17 minutes 48 seconds, with
release 4.0's lane now applying the bench correction in the source copy and running the corrected aligned
tests with their four bad patches at 0.746 and 0.833 ns and the source-copy rule's two bad cases. It was not
alone: four Verilator builds at low priority and the first 3.5 minutes of a sign-off run shared the
machine. The earlier alone figure is 11 minutes 19 seconds at commit 8524f0a (below).

The whole ``make signoff`` with release 4.0 in it was started from a fresh clone of commit abb8c0f (every
change of the release but its records), with an empty build folder and an empty HOME, and with the
environment cut to PATH, HOME and TERM. It rebuilt releases 1.0, 1.1, 2.0 and 2.1's spare base, each final
DEF and netlist equal to its record (602f7b9e.../198678ce..., 112866a7.../aa88ef4d..., 795ea19e.../b8fbff9c...,
38f3745f.../17969d5f...), with their checks, views and sign-offs::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

It then stopped after 99 minutes 44 seconds in release 2.1's GDS layer comparison::

   /bin/sh: 1: scripts/gds_layer_diff.py: Permission denied
   make[1]: *** [eco/insert.mk:104: insert-gds-layers] Error 1

The rule ran the script through ``$(PYTHON_EXE)``, which the machine's environment sets and the cut
environment did not, so the shell tried to run the script itself. The main make file now defaults
``PYTHON_EXE`` to ``python3``, which has the klayout module (commit b20d9a8). Release 3.2's whole run had
kept the machine's environment, so it never met this.

The rest of the recipe then ran in the same clone, from the step that stopped, with ``PYTHON_EXE=python3``
and a new empty HOME. It gave SIGNOFF OPEN for the release 2.1 ECO on its
M1 'tool:' row alone (the same 40 VIA12 cuts, with the sign-off at 1.6d) and SIGNOFF PASS for release 3.0,
each final DEF and netlist equal to its record (486afc74.../3603ba16..., 578a004e.../7af5b31f...), with every
check and bad case of both releases passing::

   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

It was in release 3.1's checks when these records were written, and it ends with the session, so releases
3.1, 3.2 and 4.0 were not reached. That is not the whole clean run that the release needs: the whole ``make
signoff`` from a fresh clone of the final commit is the first run of the next session.

The first sign-off runs of release 4.0, before the correction, follow.

``signoff run signoff/sawfish_tr_1333.toml --release`` ran in the working checkout, with the locked limits
beside it, on the layout of ``runs/grade_1333_layout.rst`` and the recorded row of commit eb2b143. It took 15
minutes 27 seconds and ended SIGNOFF FAIL, 27 passed, failed on bench, coverage, mutants and gatesim, each on
the one locked run aligned_meet, with the fault caught and the record's 16 figures equal
(``runs/signoff_1333.rst``).

``.ci/run`` in a fresh clone of commit 8524f0a with an empty HOME, alone on the machine, passed in 11 minutes
19 seconds, with release 4.0's lane (its synthesis, flow through global placement with the floorplan check,
early sign-off, the pin check with its bad cases, and the retiming bench with its bad patches) beside the
eight earlier lanes, four at a time. The lane alone, in a fresh clone of commit 0715ede, took 3 minutes 29
seconds.

The whole ``make signoff`` from a clean checkout with release 4.0 in it, nine sign-offs, was not run in this
release's session: release 3.2's whole run took its first 216 minutes, and release 4.0's sign-offs had to
follow it one at a time. It is the first run of the next session.

Release 3.2
-----------

``make signoff`` in a fresh clone of commit dda90b1, with an empty build folder and an empty HOME, rebuilt
releases 1.0 to 3.1 with their checks, views and sign-offs, then built release 3.2 from synthesis of the
fourth patch's source with its checks and bad cases, offset paths, hand-off views, crossing tests with their
bad patches, release 3.1's extra bench on release 3.2 and the frozen start, its sign-off, and the hold count
of every release. It took 216 minutes 12 seconds, exited 0 and gave::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_two_clock: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every final DEF and netlist equals its release's record: 602f7b9e.../198678ce... (1.0), 112866a7.../aa88ef4d...
(1.1), 795ea19e.../b8fbff9c... (2.0), 38f3745f.../17969d5f... (2.1 base), 486afc74.../3603ba16... (2.1),
578a004e.../7af5b31f... (3.0), e1932476.../c7400689... (3.1) and e500039f.../7413dab8... (3.2). The eight
equivalence proofs ended EQUIVALENT, every release's own checks passed and failed their bad cases, and the
hold count gave 4.25%, 4.29%, 2.92%, 2.88%, 2.88%, 2.75%, 2.98% and 3.05% for releases 1.0 to 3.2. The 2.1
ECO's open item is the M1 row of ``tb/pending`` (a fault of the frozen check, tried again in this run with
the same result). The run was not alone on the machine: release 4.0's trials, layout, benches and partial
sign-off runs shared it, so its wall time is longer than the machine needs (release 3.1's, alone but for
four power-only runs, took 173 minutes).

When release 3.2 was closed, before this run, two fresh-clone runs stood in for the rebuild, each with an empty build folder and an empty HOME, and the working checkout's
recorded and release sign-offs for the sign-offs of release 3.2; the sign-offs of releases 1.0 to 3.1 were
last run in release 3.1's clean run below.

- A clone of commit a584a79 rebuilt the layouts of releases 1.0 to 3.0 in 9 minutes 23 seconds (``make
  layout``, ``eco-synth``, ``eco-layout``, ``grade-layout``, ``spare-layout``, ``insert-synth``,
  ``insert-layout``, ``compact-layout``), with no check or sign-off. Every final DEF and netlist equals its
  release's record: 602f7b9e.../198678ce... (1.0), 112866a7.../aa88ef4d... (1.1), 795ea19e.../b8fbff9c...
  (2.0), 38f3745f.../17969d5f... (2.1 base), 486afc74.../3603ba16... (2.1) and 578a004e.../7af5b31f...
  (3.0). Commit a584a79 holds every change that release 3.2 made to the shared flow, scripts, constraints
  and synthesis settings.
- A clone of commit a584a79 ran the tail of ``make signoff`` for releases 3.1 and 3.2: ``make
  gated-layout`` (release 3.1 from synthesis, e1932476.../c7400689..., its release's), ``grade-layout`` (for
  the pin order that the hand-off compares), ``two-clock-layout`` (e500039f1a4fc4b7768cd60bf1c3644b and
  7413dab83afa94d6a1bf871ad2f77d73, equal to the working build's), ``two-clock-checks``,
  ``two-clock-test-checks``, ``two-clock-offsets``, ``two-clock-handoff``, the crossing tests with their
  bad patches, release 3.1's extra bench on release 3.2, the frozen start and ``signoff run
  signoff/sawfish_tr_1200_two_clock.toml``. It took 43 minutes, exited 0, and ended with SIGNOFF PASS, 29
  passed (lock not applicable outside the working checkout), with the record check passing against the
  committed row and the same figures. The equivalence proof ended EQUIVALENT, and every
  own check passed and failed its bad case.

A first run of the second clone stopped in ``two-clock-test-checks``: its case of wrong chain lengths read
the grade's stitch log, which a clone of release 3.2 alone had not built, so the case now takes the
release's own log with one length changed (commit a584a79).

``signoff run signoff/sawfish_tr_1200_two_clock.toml --release`` ran in the working checkout, with the
locked limits beside it, on the layout of ``runs/two_clock_layout.rst`` and the configuration of commit
bf0ccee. It took 18 minutes 49 seconds and ended in SIGNOFF PASS, 31 passed, with the fault caught
(``runs/signoff_two_clock.rst``). At a release coverage and mutants count the design's own bench alone:
97.5% of lines and 96.4% of branches, the general draw caught 28 of 30 (one proved equivalent) and the
control draw 15 of 20 (one proved equivalent). The survivors are release 3.1's read filter and gate test
enable (12, 16 and 109 of this draw), which the extra benches catch, the insert counter's saturation (90)
and the correlator's unreachable word-end flag (92), the bridge's acknowledge (95), which the handshake
test of release 3.1's extra bench holds to the transfer-timing rule, and the write-address load (94),
which is equivalent at the register files' pins. None is in the release's new logic but 94.

``.ci/run`` in a fresh clone of commit d95f1f9 with an empty HOME, alone on the machine, passed in 13 minutes
42 seconds, with release 3.2's lane (its synthesis, flow through global placement, floorplan and pin checks,
early sign-off, the crossing tests with their bad patches, release 3.1's extra bench on release 3.2 and the
reset check's valid bits) beside the seven earlier lanes, four at a time.

Release 3.1
-----------

``make signoff`` in a fresh clone of commit a79cc49, with an empty build folder and an empty HOME, rebuilt
releases 1.0 to 3.0 with their checks, views and sign-offs, then built release 3.1 from synthesis of the
third patch's source with its checks and bad cases, offset paths and hand-off views, its sign-off, and the
hold count of every release. It took 173 minutes 9 seconds, exited 0 and gave::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The final DEF and netlist of releases 1.0, 1.1, 2.0, the spare base, 2.1 and 3.0 equal those of the release
3.0 clean run (602f7b9e.../198678ce..., 112866a7.../aa88ef4d..., 795ea19e.../b8fbff9c...,
38f3745f.../17969d5f..., 486afc74.../3603ba16..., 578a004e.../7af5b31f...), and release 3.1's equal the
working build's (e1932476.../c7400689...), with the same synthesized netlist (ad006344...). The seven
equivalence proofs ended EQUIVALENT, every release's own checks passed and failed their bad cases, release
3.1's included, and the hold count gave 4.25%, 4.29%, 2.92%, 2.88%, 2.88%, 2.75% and 2.98% for releases 1.0
to 3.1. For its first 45 minutes four power-only runs of the sign-off (``make power-runs``, training and
capture on releases 3.0 and 3.1) ran beside it; no other whole sign-off did.

``signoff run signoff/sawfish_tr_1200_gated.toml --release`` ran in the working checkout, with the locked
limits beside it, on the layout of ``runs/gated_layout.rst`` and the configuration of commit 104b3c1. It
took 17 minutes 55 seconds and ended::

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1200_gated: 31 passed; not applicable: antenna, rebuilt, levels

The fault check rebuilt the patched copy without the write's clear of the valid bit, and the extra bench
failed on it (``gated bench: FAIL``, exit 2). At a release coverage and mutants count the design's own bench
alone: 97.5% of lines and 96.4% of branches, the general draw caught 28 of 30 (one proved equivalent, one set
aside) and the control draw 16 of 20 (one proved equivalent; survivors 13, 16 and 107 of the new logic,
which only the extra bench catches, and 90, 92 and 94 as in the earlier releases).

``.ci/run`` in a fresh clone of commit 104b3c1 with an empty HOME, alone on the machine, passed in 12 minutes
42 seconds, with release 3.1's lane (its synthesis, flow through global placement, floorplan and pin checks,
early sign-off, the extra bench with its bad patches and the reset check's valid bits) beside the six
earlier lanes, four at a time.

Release 3.0
-----------

``make signoff`` in a fresh clone of commit 1d56730, with an empty build folder and an empty HOME, alone on
the machine, rebuilt releases 1.0, 1.1, 2.0, the spare base and release 2.1 with their checks, views and
sign-offs, then laid out the compact derivative from the release 2.1 netlist with its checks and bad cases,
offset paths and hand-off views. It took 129 minutes 33 seconds, exited 0 and gave::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The final DEF and netlist of releases 1.0, 1.1, 2.0, the spare base and 2.1 equal those of the release 2.1
clean run below (602f7b9e.../198678ce..., 112866a7.../aa88ef4d..., 795ea19e.../b8fbff9c...,
38f3745f.../17969d5f..., 486afc74.../3603ba16...), and the derivative's equal the working build's
(578a004e929625f0377f0da59708933a/7af5b31fd09f100ef13bddf6d101c29d). The six equivalence proofs ended
EQUIVALENT, the derivative's own checks passed and each failed its bad case, its pin order kept release
2.0's edges and order, release 2.1's delivered clk_core reference is ``u_apb_bridge.result_data[19]`` and
the derivative's ``u_interpolator_yi.product[3][1][5]``, and the grade's draw caught mutant 18 in
test=training. The clean run started once before, beside the release run, and was stopped after 11
minutes so that the two whole sign-offs would not overlap; this is the second start.

``signoff run signoff/sawfish_tr_1200_compact.toml --release`` ran in the working checkout, with the locked
limits beside it, on the derivative's layout of ``runs/compact_layout.rst`` and the configuration of commit
1d56730. It took 17 minutes 18 seconds and ended::

   PASS  lock         3 of 3 items passed
   PASS  frozen       1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the rows that the recorded sign-off wrote (``runs/signoff_compact.rst``).
At a release coverage and mutants count the bench alone: 97.4% of lines and 96.4% of branches, the general
draw caught 30 of 30 (two proved equivalent) and the control draw 17 of 20 (survivors 90, 92 and 94, as in
release 2.0's release run, where 90 is the insert counter's saturation that only the extra bench reaches).

``.ci/run`` in a fresh clone of commit 1d56730 with an empty HOME, alone on the machine, passed in 10
minutes 24 seconds. It adds the compact derivative's lane (its flow through global placement with the
spares and the stitch, the floorplan check against its own settings, the early sign-off and the pin check
with its bad cases) to the five lanes of release 2.1. A first run, of commit 05c977d, failed that lane
after 650 seconds, because the pin check ran before the early sign-off had written the placed DEF. One
before it, of commit ec1a450, failed the lane's floorplan check on the first build's scan enable
(``runs/compact_layout.rst``).


Release 2.1
-----------

``signoff run signoff/sawfish_tr_1200_insert_eco.toml --release`` ran in the working checkout, with the
locked limits beside it, on the ECO layout of ``runs/eco_insert.rst`` and the configuration of commit
2b77cde. It took 20 minutes 58 seconds and ended::

   FAIL  frozen       10 of 11 items passed
           fail layer/M1: 40 changes: _02279_ (VIA12 new at 49.761 19.791), ... [open: tool: ...]
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL sawfish_tr_1200_insert_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

A release run takes no pending row, so the frozen check's M1 item, open as a tool fault in the recorded
run (``runs/signoff_insert.rst``), fails it. Every other check passed, the record check included.

``.ci/run`` in a fresh clone of commit acf7bf9 with an empty HOME, alone on the machine, passed in 9 minutes
16 seconds. It adds the release 2.1 configuration's function checks (design, bench, coverage and mutants on
the doubly patched source) as a fifth lane to the four of release 2.0.

``make signoff`` in a fresh clone of commit 2b77cde, with an empty build folder and an empty HOME, rebuilt
releases 1.0, 1.1 and 2.0 with their checks, views and sign-offs, then built the spare database from the
routed grade and the ECO from the routed spare database, each with its own checks and bad cases, the ECO's
offset paths, hand-off views and GDS layer comparison. It took 117 minutes 42 seconds, exited 0 and gave::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

The five record checks passed against ``runs/signoff.csv``, and the lock check was not applicable in a
clone outside the working tree. The final DEF and netlist of each layout equal the working build's: release
1.0 602f7b9e.../198678ce..., the release 1.1 ECO 112866a7.../aa88ef4d..., the grade
795ea19e.../b8fbff9c..., the spare database 38f3745f0ad78c1dc45d1157a82a95fc/17969d5fa9e9b175da4ca262f6f253ad
and the release 2.1 ECO 486afc74491725d2fe52f36ad2b37348/3603ba1664350900aa7bea0865b08e46. The grade's draw
caught mutant 18 in test=training. The route gate of release 2.0's fix wrote both global-route totals
(``0 / 0 / 0``) to the run's stderr file, and its make log of 7,000 lines ran to the end.

Release 2.0
-----------

``signoff run signoff/sawfish_tr_1200.toml --release`` ran alone in the working checkout, with the locked
limits beside it, on the grade's layout of ``runs/grade_trials.rst`` and the configuration of commit
c9e2b99. It took 15 minutes 35 seconds and ended::

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the rows of ``runs/signoff.csv`` that the recorded sign-off wrote
(``runs/signoff_1200.rst``). At a release coverage and mutants count the bench alone: coverage was 97.4% of
lines and 96.4% of branches, the general draw caught 29 of 30 (survivor 18, mutant 28 set aside by rule)
and the control draw 17 of 20 (survivors 90, 92 and 94, as for release 1.1).

``.ci/run`` in a fresh clone of commit a2a5543 with an empty HOME, alone on the machine, passed in 7 minutes
36 seconds. The function checks of release 1.0's source and of the patched source, and the release 1.0 and
grade flows through global placement with their equivalence proofs, early sign-offs and own checks, ran as
four lanes side by side. An earlier clone of commit 80b908f failed there, since the grade's lock check ran on
its own and judges nothing in a clone without the lock; the early sign-off, which includes the lock check,
now covers it.

``make signoff`` in a fresh clone of commit a2a5543, with an empty build folder and an empty HOME, rebuilt
release 1.0 with its checks and whole sign-off, the release 1.1 ECO with its checks, views and sign-off,
and then the grade from synthesis to GDS with its own checks and bad cases, offset paths, hand-off views and
whole sign-off. It took 74 minutes 18 seconds and gave::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The three record checks passed against ``runs/signoff.csv``, and the lock check was not applicable in a
clone outside the working tree. The final DEF and netlist of release 1.0 (MD5
602f7b9e76b31c56c64b380cfd021581 and 198678ce9eba9e42b85c8fca1713f17c), of the ECO (MD5
112866a7c4e51bd3d2154e5584cc787c and aa88ef4dba42f86107153b5ed6a914aa) and of the grade (MD5
795ea19e9dbab77734ad7c70178651c8 and b8fbff9cb8165fe5754b24e5cd728322) are byte for byte those of the
working build. The grade's pins equal release 1.1's, its abstract and pin order equal release 1.1's views,
and every bad case of its own checks failed for its own reason.

The make log of that run lost its first part when the grade's global-route gate reopened ``/dev/stderr``
(the log), which truncated it, so the verdicts of the first two sign-offs above are read from their own
``report.json`` files in the same build folder. The gate now writes to the open stderr (commit 5048e3e);
the run itself was not affected.

Release 1.1
-----------

``signoff run signoff/sawfish_tr_capture_eco.toml --release`` ran in the working checkout, with the locked
limits beside it, on the ECO layout of ``runs/eco_capture.rst`` and the configuration, patch and bench of
commit 5b32391. It ran beside the CI run below, took 27 minutes, and ended::

   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_capture_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the rows of ``runs/signoff.csv`` that the recorded ECO sign-off wrote
(``runs/signoff_eco.rst``). At a release the mutant draw counts the bench alone, without the insert
counter's saturation run, and mutant 90 (that saturation) survives there as it does for release 1.0,
beside 92 and 94; 28 were set aside by the check's rule.

``.ci/run`` in a fresh clone of commit 5b32391 with an empty HOME passed in 24 minutes 54 seconds, beside
the release run above. It now runs the function checks of both configurations, so it is longer than
release 1.0's 6 minutes 42 seconds on an idle machine, and its time alone was not measured.

``make signoff`` in a fresh clone of commit c380ac6, with an empty build folder and an empty HOME, rebuilt
release 1.0 from synthesis to GDS with its checks and whole sign-off, then synthesized the patched copy,
applied the ECO, ran the ECO's own checks with their bad cases and its hand-off views, and the ECO
configuration's whole sign-off. It took 44 minutes 45 seconds and ended::

   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv``. The lock check was not applicable, since a clone
outside the working tree has no locked copy beside it. The release 1.0 final DEF and netlist are byte for
byte those above (MD5 602f7b9e76b31c56c64b380cfd021581 and 198678ce9eba9e42b85c8fca1713f17c), and the ECO's
final DEF and netlist are byte for byte those of the working build (MD5 112866a7c4e51bd3d2154e5584cc787c and
aa88ef4dba42f86107153b5ed6a914aa).

Release 1.0
-----------

Release run
~~~~~~~~~~~

``signoff run signoff/sawfish_tr.toml --release`` ran in the working checkout, with the locked limits
beside it, on the closure layout (layout flow at commit 3bdd571, RTL frozen at commit 9d12fac) and the
configuration and bench of commit e1abcb8. It took 13 minutes and ended in SIGNOFF PASS, with the record
check passing against ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_symbols_per_cycle=2 synth_cells=39829 die_area_um2=20017 core_area_um2=18813
   cell_area_um2=6947.9 wire_length_um=3.3632e+05 power_mw=49.162 period_ns=0.889
   setup_slack_ns=0.02522 hold_slack_ns=0.010742
   SIGNOFF PASS sawfish_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts for coverage and mutants, without the extra bench of the
insert counter's saturation. Coverage was then 96.9% of lines and 96.0% of branches (bars 90%), and the
control draw of the mutants caught 17 of 20 (bar 70%). Its survivors are 92 and 94, which survive every
run (README), and 90, the insert counter's saturation (``insert_count != 16'hFFFF`` stuck at 1), which only
the extra bench reaches. Mutant 28 was set aside by rule and redrawn.

From a clean checkout
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit e1abcb8, with an empty build folder and an empty HOME, rebuilt
everything from synthesis to GDS, ran the layout checks, the equivalence of the final netlist, the project's
own checks with their bad cases and the hand-off views with theirs, and then the whole sign-off. It took
17 minutes 49 seconds and ended in SIGNOFF PASS, 28 passed, with the record check passing against
``runs/signoff.csv``. The lock check was not applicable there, since a clone outside the working tree has
no locked copy beside it.

The rebuilt final DEF and netlist are byte for byte those of the working build (MD5
602f7b9e76b31c56c64b380cfd021581 and 198678ce9eba9e42b85c8fca1713f17c), so the delivered SDCs carry the
same reference pins. The pin check (350 pins as planned), the floorplan, clock and cell checks, the
equivalence proof, scan shift, the four-state reset check, the loop-latency check (7 cycles in all eight
runs) and the hand-off checks (13 views, six plain ``sta`` sessions) passed, and every bad case failed for
its own reason.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a fresh clone of commit a4e109a with an empty HOME ran ``make ci`` and passed in 6 minutes
42 seconds: the bench with coverage and mutants, the flow through global placement with the floorplan,
pin-plan and scan checks, the equivalence of the placed and stitched netlist, the early sign-off on the
placed DEF, and the project's own checks with their bad cases.
