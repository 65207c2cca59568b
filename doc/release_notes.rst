Sawfish-TR release notes
========================

Release 4.0
-----------

Release 4.0 is the 1,333 MHz grade of release 3.2 (specification, The 1,333 MHz grade): the same function at
the ports, cycle for cycle, with clk_core at 0.750 ns, on release 3.2's outline, pins and pin order. The ID
stays 0x53540003, the port latency 8 cycles and the loop latency 7 cycles, and every access of core-side
state acts at release 3.2's clk_core edge (interface, Release 4.0). The benches run clk_core at 0.746 ns.
``make`` still rebuilds releases 1.0 to 3.2 as before, since their flow settings and scripts are unchanged.

The change is a fifth patch, ``eco/grade_1333_retiming.patch``, over the four, in rtl/ only. It retimes the
RTL within its stages: the interpolators' taps recoded into radix-4 digits ahead of the coefficient
registers and the products, tap sums and rounding cut again as one multiply-add tree per output sample; the
detector's differences recoded; the gain shifts taken in the error stage from LOOP_GAIN's next value;
``step_used`` a register of the next values of CONTROL.loop_open, FREQ_OVERRIDE and the loop step; the
correlator's two-symbol sum and difference registered a stage earlier; and the APB-to-core read taken from
clk_core registers loaded at the edge that accepts the request. The flow's settings are
``grade_1333/config.mk`` and its rules ``grade_1333/grade_1333.mk``: release 3.2's at 0.750 ns, with the
register files' M4 and V4 obstructions made in the floorplan database after the power grid
(``flow/register_file_obstruction.tcl``) so that the router reads the kit's abstract. The retiming bench is
``tests/grade_1333`` (``make grade-1333-bench``, four tests, each failing on a bad patch aimed at it), and
the release fault makes the step register one edge late.

Commits: the lock at 17e205b, the groundwork (constraints, configuration, trial rules, obstruction, its
check) at d0a2d3f, the obstruction after the power grid at 9c57933, the fifth patch with the retiming bench,
bad patches, fault and configuration at 0715ede, the records and documents at 7fc24ff and 639b637, the
first recorded sign-off row at eb2b143 and its record at 8524f0a. The fifth patch was made again without the
two backup files that it created in the source copy at 722bc6e (``runs/grade_1333_source.rst``), and the
bench correction came at 6c42151 (``runs/grade_1333_aligned_bench.rst``). The
sign-off with the corrected tests was recorded at 817617d (``runs/signoff_1333.rst``).

===================  ======================================  ======================
Item                 Release 4.0 (``signoff_1333``)          Limit
===================  ======================================  ======================
Setup at SS          +11.6 ps (func), +6.70 ns (shift)       0 at 750 ps
Hold at SS and FF    +28.3 ps at SS, +10.3 ps at FF          0
Port budgets         channelizer +126.8 ps, equalizer        0
                     +101.8 ps, ``apb_prdata`` +1,853 ps
                     at SS (layout extraction)
APB-to-core          +36.4 ps (``table_select``);            0, one clk_core period
crossing at SS       core_read_data +335.5 ps
Gating checks        113.5 ps setup at SS, 78.1 ps hold at   0
                     FF, worst of the ten gates
clk_core insertion   281.1 ps latest, 261.8 ps mean          350 ps
clk_core skew        27.7 ps at SS                           80 ps
clk_apb insertion    299.2 ps latest, 272.4 ps mean, skew    no limit
                     30.9 ps at SS
Shift-mode hold      +30.1 ps (clk_apb to clk_core), +20.6   0
between the trees    ps (clk_core to clk_apb) at FF
Offsets              none; tap tables 13.1 to 17.3 ps late   each under 100 ps
Hold buffers         3.16% of standard-cell area             under 8%
SLVT cells           14.50% of cells                         at most 28%
Utilization          68.6% after routing                     70% (the derivative's)
Static IR drop       1.29% on VSS, 1.26% on VDD (estimate)   3%
Power in traffic     42.00 mW (3.2: 39.24 mW, estimate)      46.0 mW
Die area             16,517 um2                              16,800 um2
Cells                47,897 placed                           about 50,000
Global route         no edge over the reserve, M6 31.0%      no overflow
===================  ======================================  ======================

The hold-buffer share is the count from the databases (2,841 buffers, 224.6 um2). Hold at FF into the
register files is 26.9 and 25.5 ps on the write ports and 35.9 and 31.1 ps on the read ports. No offset is
set, so the offset table lists only the paths into and out of the tap-table clock pins (``make
grade-1333-offsets``). No ECO stage was needed on the routed layout.

Tests:

- The locked benches judge the grade at 0.746 ns: the bench and model with the four patches, release 3.1's
  extra bench as release 3.2 patched it, release 3.2's crossing tests and read-out (1,536 clk_apb cycles).
  Two of the bench's runs, aligned_meet and aligned_capture, held an order between a clk_core and a clk_apb
  event that the interface leaves to the clock ratio, and failed near 750 ps on release 3.2's RTL as on the
  grade's (review rows U7, U8, V2). The interface now states what the ratio decides: a CAPTURE_CONTROL read
  after an APB reset during an aligned capture finds it running or ended, with from_training set, the words
  that the capture takes do not depend on the reset, and a TRAIN_CONTROL arm lands at edge 5 after the
  request edge, which fixes the first chn_* word that the correlator counts (interface, Aligned arm against
  the channelizer's words). A patch over the locked bench, ``tests/grade_1333/aligned_bench.patch``, holds
  the two tests to these rules in the grade's source copy: aligned_meet asserts that the APB reset falls
  while the aligned capture runs, expects the model's value at the read's sampling edge and the arm at edge
  5, and replays the block; aligned_capture places its block from the predicted request edge and checks the
  landing and the lag. Four bad patches fail the tests at 0.746 and 0.833 ns (``make
  test-grade-1333-aligned-bench``). The locked files and the configurations of releases 1.0 to 3.2 are
  unchanged. With the correction the grade's RTL passes every bench of its configuration at 0.746 ns, seeds
  1 to 12, 433 runs in the simulator and 433 in Verilator, and release 3.2's RTL passes the two corrected
  tests at 0.833 and 0.746 ns in both (``runs/grade_1333_seeds.rst``).
- The retiming bench (new files) holds every access to its clk_core edge and reaches gaps and slips at the
  edges where a retimed register loads, table accesses on those edges and in a recoded coefficient's read
  stage, the loop's settings written at each of the seven positions of the loop, and ACCUMULATOR reads
  during runs. Its four bad patches (the step register loaded on accumulate edges only, the gain shifts from
  the current LOOP_GAIN, a recoded coefficient's correction loaded while APB takes the read, the
  accumulator read one edge late) each fail the test aimed at them (``make test-grade-1333-bench``).

Open items and weaknesses:

- Release 4.0 is signed off. Its recorded sign-off with the corrected aligned tests gives SIGNOFF PASS, 29
  passed, and its ``--release`` run SIGNOFF PASS, 31 passed, with the fault caught and the record's 16
  figures equal (``runs/signoff_1333.rst``). At the release the design's own bench covers 97.9% of lines and
  96.9% of branches and catches 28 of 30 and 16 of 20 mutants. The survivors are 12, 17, 90 and 97, which
  the extra benches catch, 92, release 3.1's unreachable word-end flag, and 95, capture's write-address
  load taken at every edge, equivalent at the register files' pins. None is in logic that the fifth patch
  changed.
- The whole ``make signoff`` from a fresh clone of commit 59a7e3e rebuilt releases 1.0 to 4.0 byte for byte
  and gave eight SIGNOFF PASS and release 2.1's ECO OPEN on its one item, in 305 minutes 28 seconds with CI
  beside it for part of the time (``runs/release.rst``). An earlier attempt, from commit abb8c0f, had
  stopped on an environment fault and ended before release 3.1.
- CI now proves every placed netlist equal to its RTL and runs release 4.0's function group. That lane runs
  for the whole of CI, which took 35 minutes 45 seconds alone, over its 20-minute aim
  (``runs/ci_checks.rst``).
- The corrected aligned tests ran on the gate-level netlists only in the sign-off's own gate-level runs,
  which pass on both netlists from each of their four start states.
- The detector's recoding and the correlator's registered terms are in the patch because the plan calls for
  them, though neither gave placed slack beyond the trials' spread of about 40 ps (review row V4). The
  correlator's move costs about 100 um2 and makes the worst placed path (-78.5 ps on 719 endpoints, closed
  to +9.9 ps by the post-tree repair), and SLVT cells rose from release 3.2's 9.50% to 14.50%.
- From 0.746 to 0.889 ns the corrected aligned_meet always reads CAPTURE_CONTROL after the capture has
  ended (0x0000000A). The running outcome of that read was reached only at 1.10 to 1.50 ns, outside every
  release's period.

Release 3.2
-----------

Release 3.2 is release 3.1 with each capture buffer on a two-port register file (fakeregfile_128x64),
written on clk_core by capture and read on clk_apb by the APB slave itself (specification, Two-clock capture
buffers), laid out again from synthesis at 0.833 ns on release 3.1's outline, pins and pin order. The ID is
0x53540003. A buffer read takes three clk_apb cycles and fails at once with ``apb_pslverr`` while a capture
is armed or running (interface, Release 3.2). The tap tables, the reference banks and their gates, the
datapath and the loop latency of 7 cycles are release 3.1's. ``make`` still rebuilds releases 1.0 to 3.1
byte for byte.

The change is a fourth patch, ``eco/two_clock_capture.patch``, that make applies after the other three:
``capture_buffer`` with the register file, a write gate on clk_core and a read gate on clk_apb; capture's
registered write strobes and the ``capture_quiet`` register on the free clk_core tree; the APB slave's
buffer-read pipeline with the quiet level's synchronizer (``sync_cell_clear``); the core-side read port
removed. The same patch carries the bench and model changes. The register-file model is
``macros/fakeregfile_128x64.sv``. The flow's settings are ``two_clock/config.mk`` and its rules
``two_clock/two_clock.mk`` (flow notes, Two-clock release): the files stand at the ends of the capture
slot facing each other, every macro clock pin has its own gate on its own clock's tree, and the router reads
a copy of the register file's abstract with M4 obstructed over the macro.

Commits: the lock at 348c513, the tool settings at 4a9093c, the register-file model and derate at 1d7a2a9,
the scripts' memory list at adb1164, the flow and floorplan check at d27412d, the fourth patch with the
bench at 45f2c16, the configuration and CI lane at 622aab6, and the recorded sign-off in
``runs/signoff.csv`` at 2b4e1c9 (``runs/signoff_two_clock.rst``). ``--release`` on release 3.2
gave SIGNOFF PASS (31 passed, with the fault) at commit bf0ccee. Fresh
clones of a584a79 rebuilt the layouts of releases 1.0 to 3.1 byte for byte and built release 3.2 with its
checks, bad cases, views and sign-off (``runs/release.rst``). The whole ``make signoff`` with all eight
sign-offs was not repeated from a clean checkout when this release was closed; it ran from a clean checkout
of dda90b1 at the start of release 4.0's work, rebuilt releases 1.0 to 3.2 byte for byte and gave seven PASS
and the 2.1 ECO OPEN on its M1 item, in 216 minutes (``runs/release.rst``).

===================  ======================================  ======================
Item                 Release 3.2 (``signoff_two_clock``)     Limit
===================  ======================================  ======================
Capture read-out     1,536 clk_apb cycles, 3 a transfer      1,536 (one wait state)
                     (3.1: 4,095, ``two-clock-readout``)
Setup at SS          +18.0 ps (func), +6.82 ns (shift)       0 at 833 ps
Hold at SS and FF    +28.5 ps at SS, +11.7 ps at FF          0
``apb_prdata``       +1,729 ps of the 2.5 ns output budget   0
                     at SS (flow report)
APB-to-core          +63.8 ps on core_read_data[4]           0, one clk_core period
crossing at SS       (``make two-clock-crossing``)
Gating checks        226 ps setup at SS, 85.5 ps hold at     0
                     FF, worst of the ten gates
clk_core insertion   294.4 ps latest, 269.5 ps mean          350 ps
clk_core skew        30.6 ps at SS, every sink               80 ps
clk_apb insertion    305.6 ps latest, 278.8 ps mean, skew    no limit
                     30.0 ps at SS
Shift-mode hold      +34.0 ps (clk_apb to clk_core), +26.6   0
between the trees    ps (clk_core to clk_apb) at FF
Offsets              none; tap tables 9.4 to 25.0 ps late    each under 100 ps
Hold buffers         3.05% of standard-cell area             under 8%
SLVT cells           9.50% of cells                          at most 28%
Utilization          68.9% after routing                     70% (the derivative's)
Static IR drop       1.34% on VSS, 1.22% on VDD (estimate)   3%
Power in traffic     39.24 mW (3.1: 39.76 mW)                43.0 mW
Die area             16,517 um2                              16,800 um2
Cells                47,634 placed (40,601 synthesized)      about 50,000
Global route         no edge over the reserve, M6 32.6%      no overflow
===================  ======================================  ======================

Hold at FF into the register files is 33.2 and 32.3 ps on the write ports and 37.2 and 35.2 ps on the read
ports (``make two-clock-macro-inputs``). The clk_core skew is taken over every sink, the tap tables
included, whose YQ clock pin is the latest at SS (``make two-clock-checks`` in the whole ``make signoff`` of
commit 59a7e3e, ``runs/release.rst``). The hold-buffer share is the count from the databases (2,789
buffers, 218.2 um2), which takes the whole post-tree repair stage, its setup pass included. Power on release 3.1's traffic window is 39.24 mW
against 39.76 mW, and 27.32, 28.87 and 26.33 mW on the whole workload, training and capture runs
(``runs/power_two_clock.rst``).

The bench changes, all inside the fourth patch and written from the specification's change:

- Removed or changed: the ID check (0x53540003); the model's fault on a read of a capture word not yet
  written (a read refused during a capture is now legal, and a read answered with data for such a word
  still fails, since no model copy agrees); the rule that a buffer read lands at an edge without a capture
  write; the "unexpected ``apb_pslverr``" check, which no longer applies to buffer reads; and the two reads
  that the capture test makes during a capture, which must now be refused at once with data 0.
- Added: every buffer read in every run is judged against the model copies (refused in two clk_apb cycles
  with data 0 while a capture is armed or running, answered in three with the model's word when quiet), a
  chained transfer, and five crossing tests (a read in each clk_apb cycle from 0 to 8 after each kind of
  arm, 24 aligned captures at all eight clk_core phases under a read loop, each reset alone during a
  capture, a training arm whose block never comes, and the full read-out), whose runs carry a port
  assertion at the register files: no capture write within one clk_core period of an accepted read.
- Fixed for this release's bench only: aligned_capture's training block is placed after the arm's clk_apb
  edge, and every reset edge is moved clear of the clock edges. aligned_capture failed at seeds 1, 4, 11 and
  12 and reset_core at seeds 1 and 9 in the simulator before; both pass seeds 1 to 12 in the simulator and
  in Verilator after.
- Four bad patches are caught (the arm's clear of ``capture_quiet`` dropped, the register behind the capture
  gate, an OR of unit states, a read answered during core reset), and the release fault drops the arm's
  clear.

Release 3.1
-----------

Release 3.1 is the release 3.0 function with each SRAM clock gated and the tap-table reads suppressed while
the address holds (specification, Gated SRAM clocks and tap-table reads), laid out again from synthesis at
0.833 ns on release 3.0's outline, pins and pin order. The function at the ports, the ID 0x53540002 and the
loop latency of 7 cycles are release 3.0's, and the locked bench passes on it unchanged. ``make`` still
rebuilds releases 1.0 to 3.0 byte for byte.

The change is a third patch, ``eco/gated_clocks.patch``, that make applies after the capture and insert
patches: a gate wrapper of its own for the macros (``macro_clock_gate``, ICGx5) in each macro wrapper, the
banks and buffers gated on their registered chip enables, and ``tap_read_filter`` with a last-read address
and valid bit per table. The flow's settings are ``gated/config.mk`` and its rules ``gated/gated.mk`` (flow
notes, Gated release). Each gate takes the place of release 3.0's leaf-buffer copy, swapped to its SLVT
twin after the tree trial (``runs/gated_trials.rst``). The tap-table offsets were derived afresh from that
trial and none is needed, while release 3.0's offsets were kept from the grade and were not derived again.
The read suppression is tested by an extra bench in ``tests/gated`` with eight bad patches, and a release
fault drops the write's clear of the valid bit (``runs/signoff_gated.rst``).

Commits: the lock at 00140bf, the open-item list at 93663d1, the third patch with the specification and
interface at 79e2693, the hold count from the databases at 82d0a9a (tool include 9da763a), the valid-bit
reset check at 9b5a4fc, the flow, trial and configuration at 1ab30a2, the extra bench at 146a028, the power
window, goal and fault at e6923c8, the checks and CI lane at ec870b5, the layout record at 4ae0a47 and the
recorded sign-off in ``runs/signoff.csv`` at 104b3c1. ``--release`` on release 3.1 gave SIGNOFF PASS (31
passed, with the fault). ``make signoff`` from a clean checkout of a79cc49 rebuilt releases 1.0 to 3.0 byte
for byte and release 3.1 equal to the working build, and gave SIGNOFF PASS for six configurations and OPEN
for the release 2.1 ECO on its M1 item alone in 173 minutes 9 seconds (``runs/release.rst``).

===================  ======================================  ======================
Item                 Release 3.1 (``signoff_gated``)         Limit
===================  ======================================  ======================
Setup at SS          +17.6 ps (func), +6.93 ns (shift)       0 at 833 ps
Hold at SS and FF    +30.9 ps at SS, +11.0 ps at FF          0
APB-to-core          +63.1 ps on core_read_data[6]           0, one clk_core period
crossing at SS       (``make gated-crossing``)
Gating checks        161.8 ps setup at SS, 94.8 ps hold      0
                     at FF, worst of the eight gates
clk_core insertion   283.9 ps latest, 261.3 ps mean          350 ps
clk_core skew        29.9 ps at SS                           80 ps
Offsets              none; tap tables 10.7 to 17.9 ps late   each under 100 ps
Hold buffers         2.98% of standard-cell area             under 8%
SLVT cells           11.10% of cells                         at most 28%
Utilization          68.9% after routing                     70% (the derivative's)
Static IR drop       1.38% on VSS, 1.24% on VDD (estimate)   3%
Power in traffic     39.76 mW, 64.7% of 3.0's 61.43 mW       70% of 3.0's
Power, whole run     27.50 mW against 3.0's 52.61 mW         no limit
Power, training and  29.05 and 26.40 mW against 3.0's        no limit
capture runs         53.57 and 51.74 mW
Die area             16,517 um2                              16,800 um2
Cells                45,948 placed (39,809 synthesized)      about 50,000
Global route         no edge over the reserve, M6 30.9%      no overflow
===================  ======================================  ======================

The hold-buffer share is the count from the databases (``make hold-count``): 2,590 buffers, 209.0 um2,
which takes the whole post-tree repair stage, its setup pass included. The hold pass alone, read from the
database that release 3.1 saves between the two passes, added 1,537 buffers, and with the global-route
stage that gives 2.68%. The same count on every release's layout, with no layout change, gives 4.25%
(1.0), 4.29% (1.1), 2.92% (2.0), 2.88% (2.1 base and 2.1) and 2.75% (3.0).

Power in traffic is measured from 41,020 ns, the end of the tap-table load, to the end of the workload
(``runs/power_gated.rst``). Of the 21.67 mW saved on that window, 22.28 mW is in the SRAMs and the
standard cells draw 0.61 mW more:

- 9.38 mW is the skipped tap-table reads (the tables take 273 edges per 1,000 cycles in the workload's
  traffic at 0 ppm and 330 at a 100 ppm leaf), which a real macro would also save.
- 12.90 mW is the deselected reference banks and capture buffers, which rests on the abstract Liberty's
  charge of 1.345 pJ for an edge with ce_in low, so it is model-only.

Release 3.0
-----------

Release 3.0 is the compact derivative (specification, The compact derivative): the release 2.1 function
and ID laid out again from synthesis at 0.833 ns on a die of 128.52 um square, 16,517 um2, 17.5% under the
20,017 um2 of releases 1.0 to 2.1. The outline comes from a starting utilization of 65%, the data flow and
macro order are release 1.0's, and the pins keep their edges and order. ``make`` still rebuilds releases
1.0, 1.1, 2.0 and 2.1 byte for byte, and builds the derivative from the release 2.1 netlist.

The derivative's settings are ``compact/config.mk`` and its rules ``compact/compact.mk`` (flow notes,
Compact derivative). The first trial on the outline overflowed M6 over the east tap-table column, and the
column gap held at half density during global placement cleared it (``runs/compact_trials.rst``). The full
layout then needed M6's routing reserve at 20% to end global routing with no overflow.

Commits: the derivative's flow, trials and configuration at a16eb4b, the project's own checks (hold buffers
by connection, functional reference pins, pins clear of macros, the bank channel) at 48b8059, the
derivative's checks, hand-off, CI lane and clock settings at e2ab2ae, the trial record at ca70b48, the spare
flops' scan enable at 387d7dc, the recorded sign-off in ``runs/signoff.csv`` at 05c977d and the CI lane's
order at 1d56730 (``runs/signoff_compact.rst``, ``runs/release.rst``). ``make signoff`` from a clean checkout
of 1d56730 gave SIGNOFF PASS for five configurations and OPEN for the release 2.1 ECO on its M1 item alone in
129 minutes 33 seconds, and ``--release`` on the derivative gave SIGNOFF PASS.

===================  ======================================  ======================
Item                 Release 3.0 (``signoff_compact``)       Limit
===================  ======================================  ======================
Setup at SS          +13.4 ps (func), +6.94 ns (shift)       0 at 833 ps
Hold at SS and FF    +28.8 ps at SS, +13.2 ps at FF          0
APB-to-core          +61.0 ps on core_read_data[11]          0, one clk_core period
crossing at SS       (``make compact-crossing``)
clk_core insertion   276.9 ps latest, 264.8 ps mean          350 ps
clk_core skew        17.3 ps at SS                           80 ps
Offsets              15.4 to 25.5 ps early at SS             each under 100 ps
Hold buffers         2.53% of standard-cell area             under 8%
SLVT cells           9.44% of cells                          at most 28%
Utilization          69.1% after routing                     70% (the derivative's)
Static IR drop       2.72% on VSS, 2.58% on VDD (estimate)   3%
Power                52.61 mW (estimate)                     no limit
Die area             16,517 um2                              16,800 um2
Cells                46,389 placed (40,389 synthesized)      about 50,000
Global route         no edge over the reserve                no overflow
===================  ======================================  ======================

The worst setup path at SS is a YQ interpolator tap sum, the worst hold at FF a scan link from a spare flop
into the correlator. The worst IR drop lies at capture buffer Y, the east one of the pair on the south edge, where the grade's lay at buffer X.
The hold-buffer share counts every hold buffer by its connections (2,232 cells, 178.1 um2). The spare cells
are 1.96% of the final standard-cell area.

Intentional clock offsets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four tap-table clock pins, one tree level early as in the grade, from ``make compact-checks`` on the
final layout, negative for an early clock:

======================  ========  ========  ========
Clock pin               SS (ps)   TT (ps)   FF (ps)
======================  ========  ========  ========
u_tap_table_xi.u_ram    -25.5     -19.2     -16.1
u_tap_table_xq.u_ram    -20.2     -16.8     -15.6
u_tap_table_yi.u_ram    -15.4     -12.0     -10.8
u_tap_table_yq.u_ram    -22.4     -16.0     -13.0
======================  ========  ========  ========

Each offset is checked in both modes by ``make compact-offsets``: the worst hold into a table is +22.5 ps
(XQ, func and shift, FF) and out of a table +164.0 ps (XI, SS), the worst setup into a table +191.7 ps (XI)
and out of one +230.6 ps (XQ, func, SS), so every offset path has room.

Release 2.1
-----------

Release 2.1 is the grade with the insert interrupt (specification, The insert interrupt): IRQ_STATUS[3],
IRQ_ENABLE[3] and ID 0x53540002, made as a metal-only change. Its base is the routed grade with spare
cells in free sites (``runs/spare_cells.rst``), which no later all-layer change had. The change rewires
19 spares of that base, and no cell is added, removed, moved or resized (``runs/eco_insert.rst``). ``make``
still rebuilds releases 1.0, 1.1 and 2.0 byte for byte, and builds the spare database from the routed grade
and the ECO from the routed spare database.

The RTL, model and bench of the change are a second patch, ``eco/insert_interrupt.patch``, that make
applies after the capture patch. The spare stage is ``spare/spare_cells.tcl`` with ``spare/config.mk``
(flow notes, Spare cells and the metal-only ECO), and the ECO is ``eco/insert_eco.tcl``, with their rules
in ``spare/spare.mk`` and ``eco/insert.mk``.

Commits: the spare stage and its configuration at 7efcb53, the ECO, the patch's RTL and model part and the
ECO's configuration at 2854547, the checks at 93f51d3, the bench part of the patch at 1e0d3a2, the base
bench's peak-search test at 015dcad, and the recorded sign-offs in ``runs/signoff.csv`` at 2b77cde
(``runs/signoff_spare.rst``, ``runs/signoff_insert.rst``).

===================  ==================================  ==================================  ======================
Item                 Spare base (``signoff_spare``)      Release 2.1 (``signoff_insert``)    Limit
===================  ==================================  ==================================  ======================
Setup at SS          +22.0 ps (func), +6.88 ns (shift)   +22.0 ps (func), +6.88 ns (shift)   0 at 833 ps
Hold at SS and FF    +32.1 ps at SS, +11.1 ps at FF      +32.1 ps at SS, +11.1 ps at FF      0
APB-to-core          +53.5 ps on core_read_data[0]       +23.0 ps on core_read_data[3]       0, one clk_core period
crossing at SS       (``make insert-endpoints``)         (``make insert-endpoints``)
clk_core insertion   284.7 ps latest, 262.6 ps mean      284.9 ps latest, 262.7 ps mean      350 ps
clk_core skew        29.9 ps at SS                       30.0 ps at SS                       80 ps
Hold buffers         2.87% of standard-cell area         2.87% of standard-cell area         under 8%
SLVT cells           9.49% of cells                      9.49% of cells                      at most 28%
Static IR drop       2.06% (estimate)                    2.06% (estimate)                    3%
Power                52.64 mW (estimate)                 52.64 mW (estimate)                 no limit
Cells                47,251 placed                       47,251 placed, 0 added              ECO: none added,
                                                                                             moved or resized
Nets routed again    357 by the stage (459 in the        42 by the ECO, 50 in the layout     53 (42 and a quarter)
                     sign-off's count)
Sign-off verdict     SIGNOFF PASS, 29 passed             SIGNOFF OPEN, 28 passed, the        SIGNOFF PASS
                                                         frozen check's M1 item open
===================  ==================================  ==================================  ======================

The hold-buffer share was first recorded as 2,626 cells and 204.0 um2 of 7,111.8 um2, the grade's hold
buffers named ``hold*`` by the repair, which left out the 12 ``spare_link_*`` buffers on the spare flops'
scan links. ``check-cells`` now counts hold buffers by their connections, whatever stage added them, and on
the same two layouts it gives 2,630 buffers, 205.1 um2 and 2.88% for both (the 12 link buffers included),
with no layout change.

The GDS layers that differ between the spare database and release 2.1 (``make insert-gds-layers``) are M2
to M7 and V1 to V6. M1, M8, M9, V7, V8 and every base layer are equal; M1 has 17 more shapes, the M1
enclosures of new VIA12 cuts, which lie inside the cell pins and leave the M1 region unchanged.

Intentional clock offsets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same four tap-table clock pins as in the grade, from ``make insert-checks`` on the ECO's layout, negative
for an early clock. The spare flops take no offset and no offset branch.

======================  ========  ========  ========
Clock pin               SS (ps)   TT (ps)   FF (ps)
======================  ========  ========  ========
u_tap_table_xi.u_ram    -24.0     -18.1     -15.4
u_tap_table_xq.u_ram    -20.6     -16.2     -14.2
u_tap_table_yi.u_ram    -33.2     -22.7     -17.0
u_tap_table_yq.u_ram    -20.9     -15.3     -12.9
======================  ========  ========  ========

The slack of every path that these offsets touch, from ``make insert-offsets``, stays within 4.9 ps of the
grade's table in func mode at SS and FF. The worst hold is +25.8 ps into the YQ table at FF and the worst
hold out of a table +157.6 ps, both as in the grade.

Release 2.0
-----------

Release 2.0 is the 1,200 MHz grade of the release 1.1 function (specification, The 1,200 MHz grade): the
same RTL (the frozen RTL with the capture patch), bench and model, synthesized and laid out again with
clk_core at 833 ps, on the outline, pins and pin order of release 1.1, so that it drops into the same hub
slot. ``make`` still rebuilds release 1.0 and the release 1.1 ECO byte for byte.

The grade's settings are in ``grade/config.mk``, its period in ``constraints/sawfish_tr_1200.sdc``, and
its make rules in ``grade/grade.mk``. Two changes against release 1.0's flow made the period
(``runs/grade_trials.rst``): synthesis at 833 ps at high effort, and six buffers after the clk_apb mux that
bring the clk_apb tree's insertion up to the clk_core tree's, so that shift mode needs no hold padding on
the crossings. At global route that took the hold buffers from 3,322 to 2,626 (those around the register
file and the bridge from 1,054 to 407) and the APB-to-core crossing from +7.1 to +21.7 ps. Density, repair margins, Vt use, the register-file region and the tap-table offsets
are release 1.0's.

Commits: the period variable and the grade's constraints at 4865074, the grade's synthesis setting at
e15f3bb, the grade's flow, checks, views and sign-off configuration at a4c9d98, and the recorded sign-off in
``runs/signoff.csv`` at c9e2b99 (``runs/signoff_1200.rst``). The release run passed on commit c9e2b99
(``runs/release.rst``).

===================  ==================================  =================================
Item                 Grade sign-off (``signoff_1200``)   Limit
===================  ==================================  =================================
Setup at SS          +23.0 ps (func), +6.89 ns (shift)   0, at 833 ps with 5% OCV and 25 ps
Hold at SS and FF    +27.4 ps at SS, +13.9 ps at FF      0, with 8 ps of uncertainty
Crossings            +53.8 ps at SS (APB to core)        0, bound at one clk_core period
Equalizer outputs    +162.7 ps at SS                     0, with 355 ps outside
clk_core insertion   284.5 ps latest, 262.0 ps mean      350 ps (``make grade-checks``)
clk_core skew        30.1 ps at SS                       80 ps (``make grade-checks``)
Hold buffers         2.92% of standard-cell area         under 8%
SLVT cells           9.72% of cells                      at most 28%
Static IR drop       2.06% (estimate)                    3%
Power                52.38 mW on test=workload at TT     (estimate, no limit)
Router and DRC       0 violations                        no error beyond a stock block's
===================  ==================================  =================================

The hold-buffer share is 2.92% of the standard-cell area (2,626 cells, 204.0 um2 of 6,983.1 um2), scan-link
hold buffers included (``make grade-checks``, ``check-cells``).

Intentional clock offsets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offsets are on the same four tap-table clock pins as in release 1.0, each fed from one tree level above
the leaf of the registers beside it. An early table clock takes setup from the paths into the table (the
NCO's table address and the register file's write data and enables) and hold from the read into the
coefficient registers, and gives hold to the first and setup to the second. No other clock pin carries an
offset, and the NCO phase and the correlator accumulators met with none. Offsets from ``make check-clock``
on the final layout, negative for an early clock:

======================  ===================================================  ========  ========  ========
Clock pin               Path that needs it                                   SS (ps)   TT (ps)   FF (ps)
======================  ===================================================  ========  ========  ========
u_tap_table_xi.u_ram    hold (50 ps) at the table's address, write enable    -23.6     -17.8     -15.1
                        and write data, from ``u_nco`` and
                        ``u_register_file``
u_tap_table_xq.u_ram    the same at the XQ table                             -20.2     -15.9     -13.9
u_tap_table_yi.u_ram    the same at the YI table                             -32.8     -22.3     -16.7
u_tap_table_yq.u_ram    the same at the YQ table                             -20.5     -14.9     -12.7
======================  ===================================================  ========  ========  ========

Slack in ps of every path that each offset touches, into the table and out of it to the coefficient
registers, from ``make grade-offsets`` on the final layout with its extracted parasitics (shift setup is
against the 10 ns scan_clk period):

======================  ======  ======  ========  =========  =======  ========
Clock pin               Mode    Corner  Setup in  Setup out  Hold in  Hold out
======================  ======  ======  ========  =========  =======  ========
u_tap_table_xi.u_ram    func    SS      +220.3    +253.2     +113.9   +166.1
u_tap_table_xq.u_ram    func    SS      +216.6    +248.6     +115.0   +185.1
u_tap_table_yi.u_ram    func    SS      +223.2    +272.0     +131.8   +157.3
u_tap_table_yq.u_ram    func    SS      +260.2    +283.1     +115.1   +170.7
u_tap_table_xi.u_ram    func    FF      +511.2    +392.9     +26.7    +174.6
u_tap_table_xq.u_ram    func    FF      +522.9    +400.9     +26.7    +181.8
u_tap_table_yi.u_ram    func    FF      +514.0    +417.8     +30.8    +171.3
u_tap_table_yq.u_ram    func    FF      +540.2    +417.6     +25.8    +174.2
u_tap_table_xi.u_ram    shift   SS      +9311.6   +9420.2    +113.9   +166.1
u_tap_table_xq.u_ram    shift   SS      +9311.9   +9415.6    +115.0   +185.1
u_tap_table_yi.u_ram    shift   SS      +9306.0   +9439.0    +131.8   +157.3
u_tap_table_yq.u_ram    shift   SS      +9354.7   +9450.1    +115.1   +170.7
u_tap_table_xi.u_ram    shift   FF      +9640.7   +9559.9    +26.7    +174.6
u_tap_table_xq.u_ram    shift   FF      +9654.7   +9567.9    +26.7    +181.8
u_tap_table_yi.u_ram    shift   FF      +9641.9   +9584.8    +30.8    +171.3
u_tap_table_yq.u_ram    shift   FF      +9672.2   +9584.6    +25.8    +174.2
======================  ======  ======  ========  =========  =======  ========

In shift the hold slack of every touched path equals that of func at the same corner, since the same tree
carries scan_clk. Every offset is under the specification's limit of 100 ps, and the offsets were in place
before the repair of the scan links for hold.

The clk_apb tree is not offset against itself. Its six delay buffers raise its insertion at SS from 111.7 ps
(release 1.0) to 254.4 ps, and its 95 sinks stay within 1.8 ps of each other. The integration notes
(Release 2.0) say what that changes for a top.

The grade's views are made from its final layout by ``make grade-handoff`` into ``build/grade_1200/handoff``,
by the rules and checks of release 1.0. The abstract and the pin order are byte for byte those of release
1.1.

Release 1.1
-----------

Release 1.1 adds training-aligned capture (specification, Capture with training): a training arm with
TRAIN_CONTROL.capture at 1 also arms capture two clk_core edges after the correlator, so the capture
buffers hold exactly the symbols that the correlator counts, and CAPTURE_CONTROL.from_training tells
firmware which arm capture took. Firmware can then correlate one training block against all four
components in software, where release 1.0 needs up to four blocks.

The change is an ECO on the routed release 1.0 layout, which ``make`` still rebuilds byte for byte. The RTL,
model and bench changes are the patch ``eco/capture_training.patch``, applied to a copy, and
``eco/capture_eco.tcl`` edits the release 1.0 database (``runs/eco_capture.rst``).

Commits: RTL frozen at 9d12fac (release 1.0), the patch's RTL part at 827aad8 and its model and bench part at
5b32391, the ECO script at 1e73e39 (its make rules completed at 662540e), and the recorded ECO sign-off in
``runs/signoff.csv`` at 5b32391. The ECO added 583 cells and removed 123, moved or resized no release 1.0
cell, and routed 1,414 nets again. Pins, pin order, outline, placement and the clock tree are those of
release 1.0 apart from the four new flops on the ungated clk_core tree and the removed cells.

===================  ==================================  =================================
Item                 ECO sign-off (``signoff_eco``)      Limit
===================  ==================================  =================================
Setup at SS          +20.7 ps (func), +4.63 ns (shift)   0, at 889 ps with 5% OCV and 25 ps
Hold at SS and FF    +24.1 ps at SS, +11.0 ps at FF      0, with 8 ps of uncertainty
clk_core insertion   274.3 ps latest, 261.3 ps mean      350 ps (``make eco-checks``)
clk_core skew        20.8 ps at SS                       80 ps (``make eco-checks``)
Hold buffers         4.21% of cell area                  under 8%
SLVT cells           10.75% of cells                     at most 28%
Static IR drop       1.93% (estimate)                    3%
Router and DRC       0 violations                        no error beyond a stock block's
===================  ==================================  =================================

The intentional clock offsets are those of release 1.0, on the same tap-table clock pins, at 14.0, 21.1, 16.0
and 9.0 ps early at SS for XI, XQ, YI and YQ. The hold-buffer share is 4.21% of the standard-cell area.

The hand-off views of release 1.1 are made from the ECO database by ``make eco-handoff`` into
``build/eco/handoff``. The abstract and the pin order are byte for byte those of release 1.0. The integration
notes (Release 1.1) say what changed in each view.

SRAM power
~~~~~~~~~~

The power check gives 49.17 mW on test=workload at TT, of which 40.2 mW is in the eight SRAMs. Its table
of instances gives each SRAM 3.15 mW from the abstract Liberty models at the workload's activity (the same
for all three macro types), 25.2 mW in all. The specification's SRAM powers for IR analysis (1.5 mW per 256x32, 2.5 mW per 256x64 and 2.0 mW per
128x64, 15 mW in all) are added to each instance, as the sign-off command's description of
``power.macro_mw`` says, which makes the 40.2 mW. By the same description the IR check works at the power
of the power check, so both count both parts, and the drop of 1.93% rests on 40.2 mW of SRAM power. No run
took the IR drop on the specification's figures alone. Both parts rest on the abstract SRAM models, so power
and drop are estimates.

Release 1.0
-----------

Release 1.0 of Sawfish-TR is the flat ASAP7 block ``sawfish_tr`` on the RTL of commit 9d12fac, laid out by
the layout flow of commit 3bdd571 on the outline fixed at RTL freeze (141.48 um square die). Its recorded
whole sign-off is ``signoff_fourth`` (``runs/signoff_fourth.rst``), whose figures were committed to
``runs/signoff.csv`` in commit 319b8ee, and which gave SIGNOFF PASS in both modes at every corner. The release run with the release bars passed in the working
checkout, and ``make signoff`` from a clean checkout rebuilt the same layout byte for byte and passed in 18
minutes (``runs/release.rst``).

Delivered
~~~~~~~~~

``make handoff`` builds every view from the final layout into ``build/handoff/`` and checks them. The
integration notes give the outline, the pin plan, supplies, clocks, budgets, resets and modes, and how each
view is made.

- ``sawfish_tr.gds``, the merged layout, with empty SRAM cells
- ``sawfish_tr.lef``, the abstract, with signal pins on M4 and M5 and supply pins on M9
- ``sawfish_tr_ss.lib``, ``sawfish_tr_tt.lib`` and ``sawfish_tr_ff.lib``, functional-mode timing models
- ``sawfish_tr_shift_ss.lib``, ``sawfish_tr_shift_tt.lib`` and ``sawfish_tr_shift_ff.lib``, shift-mode
  timing models on scan_clk
- ``sawfish_tr.v``, the final netlist with the scan chains stitched
- ``sawfish_tr.spef``, the final extracted parasitics
- ``sawfish_tr.func.sdc`` and ``sawfish_tr.shift.sdc``, the constraints of both modes, generated for this
  layout with explicit port reference pins, so that they read without the sign-off procedures
- ``sawfish_tr.pins``, the pin order by edge, with layer and centre

Figures through the SRAMs rest on their typical-only views and are estimates: the arcs through the SRAMs
in the timing models, setup and hold at their pins, power (40.2 of 49.2 mW) and IR drop (1.93%).

Layout
~~~~~~

===========================================  ==========================  =====================
Item                                         Final layout                Limit
===========================================  ==========================  =====================
Standard cells (without fill, decap, taps)   46,493
Standard-cell area                           6,947.9 um2
Utilization                                  56.2%                       65% (routability)
Hold buffers                                 3,572 cells, 293.1 um2,     under 8% of cell area
                                             4.22% of cell area
SLVT cells                                   5,002, 10.76% of cells      at most 28%
Die area                                     20,016.6 um2                at most 20,017 um2
===========================================  ==========================  =====================

These are from ``make check-cells`` on the final DEF and from the fourth whole sign-off (die area).

Intentional clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_core tree is balanced, and only the four tap-table clock pins are offset. Each is fed from one tree
level above the leaf of the registers beside it, which moves hold margin into the paths to the table inputs.
An offset counts from the mean arrival at the balanced registers and SRAM pins, and a negative one is early.

======================  ===============================================  =========  =========  =========
Clock pin               Path that needs it                               SS (ps)    TT (ps)    FF (ps)
======================  ===============================================  =========  =========  =========
u_tap_table_xi.u_ram    hold (50 ps) at the table's address, write       -13.8      -12.0      -11.5
                        enable and write data, from ``u_nco`` and
                        ``u_register_file``
u_tap_table_xq.u_ram    the same at the XQ table                         -20.9      -15.9      -13.6
u_tap_table_yi.u_ram    the same at the YI table                         -15.8      -11.8      -10.5
u_tap_table_yq.u_ram    the same at the YQ table                         -8.8       -7.0       -6.6
======================  ===============================================  =========  =========  =========

Every offset is under the specification's limit of 100 ps. The figures are from ``make check-clock`` on the
final layout with its extracted parasitics, and the reason for each offset is in the notes on intentional
clock offsets.

Sign-off
~~~~~~~~

===================  ==================================  =================================
Item                 Fourth whole sign-off               Limit
===================  ==================================  =================================
Setup at SS          +25.2 ps (func), +4.64 ns (shift)   0, at 889 ps with 5% OCV and 25 ps
Hold at SS and FF    +23.5 ps at SS, +10.7 ps at FF      0, with 8 ps of uncertainty
clk_core insertion   274.2 ps latest, 261.0 ps mean      350 ps (``make check-clock``)
clk_core skew        20.9 ps at SS                       80 ps (``make check-clock``)
Static IR drop       1.93% (estimate)                    3%
Router and DRC       0 violations                        no error beyond a stock block's
===================  ==================================  =================================

Every release against its targets
---------------------------------

The layouts of release 2.1 (141.48 um), release 3.0 (128.52 um) and releases 3.1, 3.2 and 4.0 (the same
slot), left to right at the same scale:

.. image:: layout_1200_spare.png
   :width: 300

.. image:: layout_compact.png
   :width: 272

.. image:: layout_gated.png
   :width: 272

.. image:: layout_two_clock.png
   :width: 272

.. image:: layout_1333.png
   :width: 272

Each column gives the release's recorded whole sign-off (``runs/signoff_fourth.rst``,
``runs/signoff_eco.rst``, ``runs/signoff_1200.rst``, ``runs/signoff_spare.rst``,
``runs/signoff_insert.rst``, ``runs/signoff_compact.rst``, ``runs/signoff_gated.rst``,
``runs/signoff_two_clock.rst``, ``runs/signoff_1333.rst``), unless the row
names the project's own check or run on the same layout. The hold-buffer row is the count from the
databases (``make hold-count-releases``): the buffers that each hold-repair stage added, whatever their
names, where a stage that also repairs setup counts its setup buffers too. The utilization row comes from
``check-cells``. The traffic-power row is a power-only run of the sign-off from the end of the tap-table
load (``runs/power_gated.rst``, ``runs/power_1333.rst``), which the earlier releases did not have. Figures through the SRAMs (IR
drop, power) rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 (``signoff_fourth``)
     - 1.1 (``signoff_eco``)
     - 2.0 (``signoff_1200``)
     - 2.1 base (``signoff_spare``)
     - 2.1 (``signoff_insert``)
     - 3.0 (``signoff_compact``)
     - 3.1 (``signoff_gated``)
     - 3.2 (``signoff_two_clock``)
     - 4.0 (``signoff_1333``)
   * - clk_core period
     - 0.889 ns, 0.833 ns from 2.0, 0.750 ns for 4.0
     - 0.889 ns
     - 0.889 ns
     - 0.833 ns
     - 0.833 ns
     - 0.833 ns
     - 0.833 ns
     - 0.833 ns
     - 0.833 ns
     - 0.750 ns
   * - setup slack at SS (5% OCV, 25 ps)
     - 0
     - +25.2 ps
     - +20.7 ps
     - +23.0 ps
     - +22.0 ps
     - +22.0 ps
     - +13.4 ps
     - +17.6 ps
     - +18.0 ps
     - +11.6 ps
   * - hold slack at SS and FF (8 ps)
     - 0
     - +23.5, +10.7 ps
     - +24.1, +11.0 ps
     - +27.4, +13.9 ps
     - +32.1, +11.1 ps
     - +32.1, +11.1 ps
     - +28.8, +13.2 ps
     - +30.9, +11.0 ps
     - +28.5, +11.7 ps
     - +28.3, +10.3 ps
   * - port budgets, crossings, skew at port registers
     - 320 ps, 355 ps, 2.5 ns
     - met
     - met
     - met
     - met
     - met
     - met (crossing +61.0 ps, ``compact-crossing``)
     - met (crossing +63.1 ps, ``gated-crossing``)
     - met (crossing +63.8 ps, ``two-clock-crossing``; ``apb_prdata`` +1.73 ns)
     - met (crossing +36.4 ps; ``apb_prdata`` +1.85 ns)
   * - clk_core insertion, latest sink at SS (``check-clock``)
     - 350 ps
     - 274.2 ps
     - 274.3 ps
     - 284.5 ps
     - 284.7 ps
     - 284.9 ps
     - 276.9 ps
     - 283.9 ps (a macro pin behind its gate)
     - 294.4 ps (a macro pin behind its gate)
     - 281.1 ps (a macro pin behind its gate)
   * - clk_core skew at SS (``check-clock``)
     - 80 ps
     - 20.9 ps
     - 20.8 ps
     - 30.1 ps
     - 29.9 ps
     - 30.0 ps
     - 17.3 ps
     - 29.9 ps
     - 30.6 ps
     - 27.7 ps
   * - intentional offsets, early at SS (``check-clock``)
     - each under 100 ps
     - 8.8 to 20.9 ps
     - 9.0 to 21.1 ps
     - 20.2 to 32.8 ps
     - 20.6 to 33.2 ps
     - 20.6 to 33.2 ps
     - 15.4 to 25.5 ps
     - none (tap tables 10.7 to 17.9 ps late)
     - none (tap tables 9.4 to 25.0 ps late)
     - none (tap tables 13.1 to 17.3 ps late)
   * - loop latency (``loop-latency-check``)
     - 11 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
   * - hold buffers, share of standard-cell area (``hold-count``)
     - under 8%
     - 4.25%
     - 4.29%
     - 2.92%
     - 2.88%
     - 2.88%
     - 2.75%
     - 2.98%
     - 3.05%
     - 3.16%
   * - SLVT cells (``check-cells``)
     - at most 28%
     - 10.76%
     - 10.75%
     - 9.72%
     - 9.49%
     - 9.49%
     - 9.44%
     - 11.10%
     - 9.50%
     - 14.50%
   * - static IR drop (estimate)
     - 3% per rail
     - 1.93%
     - 1.93%
     - 2.06%
     - 2.06%
     - 2.06%
     - 2.72%
     - 1.38%
     - 1.34%
     - 1.29%
   * - power on test=workload at TT, whole run (estimate)
     - none
     - 49.16 mW
     - 49.17 mW
     - 52.38 mW
     - 52.64 mW
     - 52.64 mW
     - 52.61 mW
     - 27.50 mW (``power-runs``)
     - 27.32 mW (``power-runs``)
     - not measured
   * - power in traffic, from the end of the table load (estimate)
     - 70% of 3.0's for 3.1, 43.0 mW for 3.2, 46.0 mW for 4.0
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 61.43 mW (``power_gated``)
     - 39.76 mW, 64.7% of 3.0's
     - 39.24 mW
     - 42.00 mW
   * - capture read-out of both buffers in clk_apb cycles (bench)
     - 1,536 for 3.2
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 4,095 (``two-clock-readout``)
     - 1,536
     - 1,536 (crossing tests)
   * - utilization after routing (``check-cells``)
     - 65%, 70% for 3.0
     - 56.2%
     - 56.5%
     - 56.4%
     - 57.1%
     - 57.1%
     - 69.1%
     - 68.9%
     - 68.9%
     - 68.6%
   * - die area
     - 20,017 um2, 16,800 um2 for 3.0
     - 20,016.6 um2
     - 20,016.6 um2
     - 20,016.6 um2
     - 20,016.6 um2
     - 20,016.6 um2
     - 16,517.4 um2
     - 16,517.4 um2
     - 16,517.4 um2
     - 16,517.4 um2
   * - throughput (test=workload)
     - 2 symbols per polarization per cycle
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - routed cells (plan about 50,000)
     - none
     - 46,493
     - 46,953
     - 46,122
     - 47,251
     - 47,251
     - 46,389
     - 45,948
     - 47,634
     - 47,897
   * - signals on M1 to M7, DRC and LVS
     - no error beyond a stock block's
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
     - 0 violations, clean
   * - frozen layout
     - per configuration
     - none
     - ECO goals met, nothing moved or resized
     - pins, pin order and outline of 1.1
     - nothing of 2.0 moved, resized or removed; spare flops and chain outputs listed
     - open: M1 item (tool); no cell added, removed, moved or resized, 50 nets rerouted
     - pin order of 2.1 (edges and order)
     - outline, pins and pin order of 3.0
     - outline, pins and pin order of 3.1
     - outline, pins and pin order of 3.2

Open items and known weaknesses
-------------------------------

These stand for every release unless an item names one.

- Releases 1.1 to 3.2: the locked tests aligned_meet and aligned_capture hold only down to a clk_core
  period of about 0.81 ns. aligned_meet expects the aligned capture still running after an APB reset and a
  register read of fixed clk_apb length, and aligned_capture places its training block from a clk_apb edge,
  so that near 750 ps the capture has ended and the block can start ahead of the correlator's window. Both
  pass at every release's own period, so these releases keep them as they are; release 4.0 and later
  releases run the corrected tests (Release 4.0).
- Release 3.2: the whole ``make signoff`` from a clean checkout, with all eight sign-offs, was not run when
  the release closed. Fresh clones rebuilt every layout byte for byte and ran release 3.2's checks and
  sign-off, and the whole run followed at the start of the next session (216 minutes, seven PASS and the
  2.1 ECO OPEN, ``runs/release.rst``).
- Release 3.2: the bad patch that resets the quiet level's synchronizer to "quiet" passes every run and is
  listed as unreached (``make test-two-clock-bench`` fails if it is ever caught). An APB reset clears the
  second stage and the APB slave's count of edges since the reset together, and the slave decides on no
  buffer read until that count reaches two, by which edge the second stage holds the first stage's level.
  The reset value is therefore protected by that wait alone, and a later change that dropped the wait would
  not be caught by this case.
- Release 3.2: the quiet level formed as an OR of unit states that the design review feared (row T3) shows
  no gap in this RTL, since capture takes a training arm exactly two clk_core edges after the correlator and
  its own arm delay covers them. An OR of capture's states alone passed all five crossing tests, so the bad
  patch also takes the correlator's busy state, and it is caught only where a busy capture ignores a training
  arm and training outlasts it.
- Release 3.2: the port assertion at the register files runs only in the crossing tests' runs, since the
  bench's own twelve runs may not reach inside the design. Those runs judge every buffer read at the ports
  against the model copies instead.
- Release 3.2: the crossing from each register file's write port to its read port is not judged by the
  sign-off's crossing check, which does not look inside a macro. It rests on the quiet level and its
  synchronizer, and on the crossing tests.
- Release 3.2: the router reads a copy of the register file's abstract with M4 obstructed over the whole
  macro, while the sign-off and the hand-off views read the kit's. With the kit's abstract the first
  arrangement left 694 router violations at the pin edges and the kept one four global-route edges over.
- Release 3.2: the read clock pins stand about 27 ps after the clk_apb registers' mean at SS, behind their
  gates, and give clk_apb its 30 ps of skew. clk_apb has no intentional offset and no offset table, and the
  read path has 1.7 ns to spare.
- Release 3.2: mutant 94 of its draw (capture loads the write address at every capture-clock edge rather
  than with a write) survives; the register files sample the address only at the edge after a write
  strobe, where both give the same value, so it is equivalent at every pin the design drives. Mutant 92 is
  release 3.1's unreachable word-end flag.
- Release 3.2: the design review put the scan-shift collisions at about four per 1,000 cycles; the shift
  simulation without the plusarg stopped on 33 messages in about 3,000 cycles.
- Release 3.2: the bench in Verilator, as the sign-off builds it, takes 25 to 38 minutes to compile, so
  the race fixes were run at seeds 1 to 12 in Verilator on direct builds of the final source (84 runs).
- The release 2.1 ECO's frozen M1 item was run again with the sign-off at version 1.6d on the release 3.2
  working build (``--only frozen``): it fails as before on the 40 new VIA12 cuts, so the item stays open and
  the GDS layer comparison stands in.
- Release 3.1: at a release, where the design's own bench alone counts, mutants 13, 16 and 107 in the read
  filter and the macro gates survive, since the locked bench rewrites only words already stored and can't
  see a stale tap word. The extra bench catches all three, and the release fault (the write's clear of the
  valid bit dropped) makes the extra bench's failure part of every release run.
- Release 3.1: mutant 92 (the correlator's reference-word step held off at a word end) survives every
  bench. No input reaches it: an insert is the only word with one symbol, inserts are at least 64 words
  apart, so the count is odd at the end of a reference word only at symbol 127, after which no reference
  bit is used. An instrumented copy showed the mutated branch running only there with the results
  unchanged. Mutant 94 (the acknowledge falling one clk_core cycle late) is caught only by the extra
  bench's handshake test, with clk_core at three times clk_apb, which holds a transfer set up right after
  another to one clk_apb cycle more than one from idle. The interface document states that rule from
  release 3.2 (APB transfers).
- Release 3.1: the hold count from the databases is exact for the stages that repair hold alone (the spare
  links, the hold pass of release 3.1), and an upper bound where one stage repairs setup too: 24 setup
  buffers in release 1.0's global-route stage, 46 in the release 1.1 ECO, 173 in release 3.0's post-tree
  stage, and release 3.1's post-tree setup pass (509 inserted, 471 removed). That setup pass also inserted
  48 hold buffers, so the hold pass alone is not the whole hold repair either. Cells that repair only
  resized are not counted.
- Release 3.1: the power window starts at a fixed 41,020 ns, found with the bench's default seed as the
  sign-off runs it and checked inside the gap for seeds 1 to 6 in the simulator. The gate edges per 1,000
  cycles were counted on the RTL, not the netlist. The IR drop of release 3.1 is at the window's power,
  release 3.0's at its whole-run power, so the two are not on the same workload.
- Release 3.1: the later macro clocks cost hold and setup margin at the macros: 12.9 ps of hold at FF into
  reference bank X (22.6 ps in release 3.0) and 118.4 ps of setup at SS out of its read port (220.4 ps).
  SLVT cells rose from 9.44% to 11.10% of cells.
- Release 3.1: a first full layout with the post-tree repair in one pass was signed off in part and
  replaced by the layout with two passes, so that the hold pass's cells can be read from the databases.
- The clock tree is the allowed fallback of the plan: the stock tree builder below the project's own trunk.
  The H-tree with clock gates at its taps was not tried. It needs an always-enabled gate on every free
  branch, and on ASAP7 the flow's timer passes no clock edge through an ICG cell whose enable is tied to 1,
  so the registers behind those gates would go untimed. What was tried is the own trunk with the tap nets
  listed to the tree builder, which left the gated branches unbalanced (196 ps of skew at SS on placement
  estimates, ``runs/tree_trials.rst``).
- The interpolator strips are placed where their connections pull them, not beside their own tables as the
  plan shows. Regions for the strips were tried twice and dropped, since they left 36 and
  141 gcell edges over the router's reserve against none (``runs/closure_layout.rst``).
- Release 1.0: the worst hold slack is +10.7 ps at FF, on scan links in the correlator, and hold buffers
  rose to 4.22% of the cell area with the closure layout.
- Two mutants survive the bench and one is set aside by the mutation check, all within its bars. One is the correlator's
  reference-word step on an insert word at symbol 31, 63, 95 or 127. It is unreachable, since inserts are
  at least 64 words apart and a reference beyond symbol 127 counts as zero. Another is one constant in the
  bridge's core-side handshake, which delays the fall of the acknowledge by one clk_core cycle without any
  effect at the ports. The third is one bit of the peak search's end count, which repeats the done pulse
  two cycles later into an IRQ_STATUS bit that is already set. The insert counter's saturation is tested by
  a run of its own that only coverage and mutants use, because its four million words are too many for
  the gate-level repeats. A release run counts the design's own bench alone, so there the saturation
  mutant survives too (``runs/release.rst``).
- Release 1.0 needs up to four training blocks for a leaf rotated in carrier phase or polarization. Release
  1.1 captures the correlator's own symbols, so firmware can replay one block against all four components
  (specification, Capture with training). The bench replays a captured block in test=aligned_capture. No
  firmware for it is part of this repository.
- The ECO copies whole cones from the patched netlist, so the two new read-data bits bring their whole
  read multiplexer (518 copied cells, 123 removed) where a hand edit would need a few gates. The copied
  multiplexer loads the APB address bits and two bits of every correlator accumulator, and the worst setup
  slack at SS fell from +25.2 to +20.7 ps, now on the APB payload crossing (``runs/eco_capture.rst``).
- The patched bench cannot show from the ports that a core reset fell exactly between the correlator's
  arm and capture's. The sweep of resets around the arm covers that window, and every outcome is checked.
  Naming the cases of a capture ending at A+1, A+2 and A+3 assumes a fixed latency from the last symbol to
  done, which the specification does not promise. No run places a CAPTURE_CONTROL arm exactly at the end of
  a capture.
- Two hand-made mutants of the new logic survive, since they can't be seen at the ports: the delay
  register without its reset (a reset of legal length shifts zeros through it) and ``accepted`` without
  ``~reset`` (every flop it drives resets first).
- The ECO's nets goal was first written as 1,400 rerouted nets, below its own stated derivation of 1,421;
  the first run measured 1,414 and the goal now gives the derivation's figure (``runs/eco_capture.rst``).
- Figures through the SRAMs (their timing, power and IR drop) rest on typical-only views and are estimates.
- The project's own mode constraints source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``.
  The delivered SDCs are generated with the reference pins written out and read in a plain ``sta``
  session. In shift that session needs a run-time copy of the kit's ICG Liberty in which the falling
  CLK to GCLK arcs lose their conditions, because OpenSTA drops the ICG's clock arc when SE is held at 1
  (integration notes, Hand-off views). A top that times shift flat in OpenSTA needs the same copy.
- The loop-latency assertion reads the RTL's own names, so it runs as the project's own check on the RTL,
  not in the sign-off bench, which is also run on netlists (``runs/loop_latency.rst``).
- Release 2.0: mutant 18 (bit 12 of the negated search value in the correlator's peak magnitude)
  survives the grade's sign-off run, although the release 1.1 runs caught it on the same RTL and bench.
  No run of the bench makes that bit decide a peak in every draw. The bench was locked for the grade, so no
  better test was added then (``runs/signoff_1200.rst``). Since the release 2.1 work the base bench's
  training run also runs a peak search in which that bit decides the peak of every rail at every seed, and
  the grade's draw catches mutant 18 in it (``runs/release.rst``).
- Release 2.0: the sign-off's RTL check proves 5,966 of 7,012 registers' next states and takes the
  interpolator tap sums (1,046 of 21,671 compare points) from 64 random runs of 20,000 cycles, as in
  releases 1.0 and 1.1. The project's own equivalence check of the final netlist against the patched RTL
  is a full proof.
- Release 2.0: the clk_apb tree carries six delay buffers, so its insertion is 254.4 ps at SS against
  111.7 ps in release 1.0; a top that balances its own APB flops to the block must take the new figures
  (integration notes, Release 2.0).
- Release 2.1: the sign-off's frozen check counts every new VIA12 cut of the ECO as an M1 change (40 in
  the recorded run), although each lies inside the cell pin it lands on. Every cell pin of the kit is on M1,
  so a metal-only change that connects any spare fails that item. It stands open in ``tb/pending`` as
  a tool fault, so the ECO's sign-off ends SIGNOFF OPEN and its release run does not pass
  (``runs/release.rst``). The GDS layer comparison stands in for it and finds the M1 region unchanged. A
  frozen-only run of the ECO's configuration with the sign-off command's version 1.6d, during the release
  3.0 work, failed the item in the same way (40 VIA12 cuts).
- Release 2.1: the project's equivalence check pairs registers by name, so its copy of the ECO netlist
  names the two spare flops of the change by their RTL registers (``eco_registers.txt``). The sign-off's
  equiv proves the ECO netlist without that renaming.
- Release 2.1: the spare cells are 1.81% of the standard-cell area, against the plan's 2%. Two groups over
  the gated correlator have no flops, and 19 further spare flops were left out, because no balanced leaf
  with room lay within 40 um, and longer clock wires broke the clock slew limit (``runs/spare_cells.rst``).
  129 spare flops remain.
- Release 2.1: the spare flops lengthen the seven clk_core scan chains, so a tester's patterns for the
  grade do not fit it. The first delivered views named a spare flop's clock pin (``spare_g55_flop0/CLK``)
  as the clk_core reference, which a later metal change could rewire. The views are now written with a
  functional register, ``u_apb_bridge.result_data[19]$_DFFE_PP_/CLK``, 0.2 ps from the mean at every corner.
- Release 2.1: the hold-buffer share was first counted from the names that hold repair gives, which left
  out the 12 ``spare_link_*`` buffers. The count by connections gives 2.88% on the spare base and on the
  ECO. It also misses 77 to 110 of the repair's own ``hold*`` buffers in each release, those that drive
  logic gates and look like a setup repair's buffers, and counts as many port and repair buffers that feed
  registers, so its area is at or above the count by name on every layout.
- Release 2.1: the sign-off's mutant draw hits none of the new register-file lines. Five hand-made mutants
  of them (bit 3 not cleared, a clear that wins over the set, IRQ_ENABLE[3] resetting to 1, bit 3 missing
  from the interrupt, ID bit 0 still 1) are each killed by the ``slips`` run of the release 2.1 bench.
  Survivors 92 and 94 of the control draw stand as before, and mutant 28, which cannot be killed, is
  proved equivalent in one draw and set aside in another.
- Release 2.1: the model sets IRQ_STATUS.insert at the NCO's edge, one edge before the register file sees
  ``slip_insert``, as it does for the discard bit. The scoreboard's fork over landing edges covers that,
  and the meet tests place their writes from the ports, relative to the insert that a SLIP_COUNT write
  drops.
- Release 1.1 and later: test=aligned_capture depends on the seed. Under the project's simulator it fails
  at seeds 1, 2, 4, 6, 7 and 8 on the patched source, because the bench sets the leaf's training block
  before the clk_apb edge on which the arm is written, so the block can fall below lag 0 of the correlator's
  window. The sign-off's runs pass at their seed. Starting the block after that edge and four symbols later
  passed seeds 1 to 12 in a trial copy. The test is part of the locked capture patch and was not changed.
- Release 1.1 and later: test=reset_core fails under the project's simulator at seed 1, where
  ``core_rst_n`` falls in the same time step as a clk_core edge and the bench counts that edge as in reset
  while the design samples the level before the fall. The sign-off's simulator orders the race the other
  way and passes. Moving the sweep's reset edges off the clock edges would remove the race.
