Runs
====

Layout runs of sawfish_tr on the RTL of commit 9d12fac, and from eco_capture on the patched RTL. WNS and hold are the worst setup and hold slack of
clk_core in ps, at SS for setup and over SS and FF for hold. Overflow counts gcell edges over the global
router's reserve after its last pass (none was short of tracks in any run). Cell area excludes fill, decap
and taps.

==============================  ==============  ========  ========  ========  ========  =======  =========  ========
Run                             Stage reached   WNS       TNS       Hold      Overflow  DRC      Area um2   Cells
==============================  ==============  ========  ========  ========  ========  =======  =========  ========
tree_trials                     clock tree      n/a       n/a       n/a       n/a       n/a      n/a        n/a
first_route                     global route    +5.8      0         +10.0     5         n/a      6,790      n/a
global_route_overflow           global route    +5.2      0         +10.3     1 to 262  n/a      n/a        n/a
router_violations               detailed route  n/a       n/a       n/a       3         16       n/a        n/a
final_layout                    final           +15.3     0         +10.2     1         0        6,896.5    46,268
final_layout_frozen             final           +13.6     0         +13.4     7         0        6,843.4    45,603
signoff_first                   sign-off        +23.0     0         -23.4     n/a       0        6,896.5    46,268
signoff_second                  sign-off        +17.8     0         +13.3     n/a       0        6,843.4    45,603
signoff_third                   sign-off        +17.8     0         +13.3     n/a       0        6,843.4    45,603
closure_layout, pins only       final           +16.7     0         +11.5     2         0        n/a        n/a
closure_layout, strip regions   final           +6.6      0         n/a       141       n/a      n/a        n/a
closure_layout, strip logic     global route    +11.5     0         n/a       36        n/a      n/a        n/a
closure_layout, M4/M6 at 15%    final           +15.3     0         +7.9      0         0        n/a        n/a
closure_layout                  final           +16.7     0         +7.0      0         0        6,947.9    46,493
signoff_fourth                  sign-off        +25.2     0         +10.7     n/a       0        6,947.9    46,493
release, working checkout       sign-off        +25.2     0         +10.7     n/a       0        6,947.9    46,493
release, clean checkout         sign-off        +25.2     0         +10.7     n/a       0        6,947.9    46,493
eco_capture                     final (ECO)     +11.7     0         +6.7      n/a       0        6,987.9    46,953
signoff_eco                     sign-off        +20.7     0         +11.0     n/a       0        6,987.9    46,953
grade_trial1                    global route    +7.1      0         +9.9      1         n/a      n/a        n/a
grade_trial2                    final           +17.3     0         +15.2     0         0        6,983.1    46,122
signoff_1200                    sign-off        +23.0     0         +13.9     n/a       0        6,983.1    46,122
release 2.0, working checkout   sign-off        +23.0     0         +13.9     n/a       0        6,983.1    46,122
release 2.0, clean checkout     sign-off        +23.0     0         +13.9     n/a       0        6,983.1    46,122
spare_cells, attempts 1 to 4    sign-off parts  +20.2     0         +5.2      n/a       n/a      n/a        n/a
spare_cells                     final (spare)   n/a       n/a       n/a       n/a       0        7,111.8    47,251
signoff_spare                   sign-off        +22.0     0         +11.1     n/a       0        7,111.8    47,251
eco_insert                      final (ECO)     n/a       n/a       n/a       n/a       0        7,111.8    47,251
signoff_insert                  sign-off        +22.0     0         +11.1     n/a       0        7,111.8    47,251
compact_trial                   global route    -43.9     -373.3    n/a       23        n/a      n/a        n/a
compact_trial, attempts a to d  global route    -44.4     -123.6    n/a       0 to 22   n/a      n/a        n/a
compact_layout, attempts        global route    +14.9     0         +10.2     0 to 526  n/a      n/a        n/a
compact_layout, first build     final           +14.2     0         +10.4     0         0        7,057.4    46,320
signoff_compact, first build    sign-off        +18.2     0         +11.9     n/a       0        7,057.4    46,320
compact_layout                  final           +16.8     0         +10.9     0         0        7,039.6    46,389
signoff_compact                 sign-off        +13.4     0         +13.2     n/a       0        7,039.6    46,389
release 3.0, working checkout   sign-off        +13.4     0         +13.2     n/a       0        7,039.6    46,389
release 3.0, clean checkout     sign-off        +13.4     0         +13.2     n/a       0        7,039.6    46,389
release 2.1, clean checkout     sign-off        +22.0     0         +11.1     n/a       0        7,111.8    47,251
gated_trials, RVT gate          clock tree      n/a       n/a       n/a       n/a       n/a      n/a        n/a
gated_trials, SLVT gate         clock tree      +18.5     0         +10.1     n/a       n/a      n/a        n/a
gated_layout, one-pass repair   final           +18.5     0         +10.1     0         0        n/a        n/a
gated_layout                    final           +17.4     0         +10.1     0         0        7,012.9    45,948
signoff_gated                   sign-off        +17.6     0         +11.0     n/a       0        7,012.9    45,948
release 3.1, working checkout   sign-off        +17.6     0         +11.0     n/a       0        7,012.9    45,948
release 3.1, clean checkout     sign-off        +17.6     0         +11.0     n/a       0        7,012.9    45,948
two_clock_trials                clock tree      n/a       n/a       n/a       n/a       n/a      n/a        n/a
two_clock_layout, attempt 1     final           n/a       n/a       n/a       0         694      n/a        n/a
two_clock_layout, attempts 2-3  global route    n/a       n/a       n/a       1 to 4    n/a      n/a        n/a
two_clock_layout, attempt 5     global route    n/a       n/a       n/a       4         n/a      n/a        n/a
two_clock_layout                final           +11.2     0         +10.8     0         0        7,165.5    47,634
signoff_two_clock               sign-off        +18.0     0         +11.7     n/a       0        7,165.5    47,634
grade_1333_trials, 3.2 RTL      placement       -15.9     -53.7     n/a       n/a       n/a      6,897.6    44,753
grade_1333_trials, 3.2 RTL      final           +12.0     0         +11.4     0         0        7,205.3    47,918
grade_1333_trials, M4 only      detailed route  n/a       n/a       n/a       0         12       n/a        n/a
grade_1333_trials, windows      detailed route  n/a       n/a       n/a       0         716      n/a        n/a
grade_1333_trials, column       detailed route  n/a       n/a       n/a       1         899      n/a        n/a
grade_1333_trials, M4 and V4    detailed route  n/a       n/a       n/a       1         0        n/a        n/a
grade_1333_trials, two moves    global route    +7.9      0         n/a       0         0        6,941.1    45,218
grade_1333_layout, placed       placement       -78.5     n/a       n/a       n/a       n/a      n/a        n/a
grade_1333_layout               final           +7.6      0         +9.7      0         0        7,106.4    47,897
signoff_1333                    sign-off        +11.6     0         +10.3     n/a       0        7,106.4    47,897
grade_1333_source               final           +7.6      0         +9.7      0         0        7,106.4    47,897
signoff_1333, corrected bench   sign-off        +11.6     0         +10.3     n/a       0        7,106.4    47,897
==============================  ==============  ========  ========  ========  ========  =======  =========  ========

The two_clock rows are release 3.2 on the RTL with all four patches (``runs/two_clock_trials.rst``,
``runs/two_clock_layout.rst``, ``runs/signoff_two_clock.rst``). The attempts are the floorplan arrangements
judged at global route, and attempt 1's DRC is the router's count at the pin edges. two_clock_layout's slack
is the flow's final report with extracted parasitics, each corner on its own.

The grade_1333 rows are release 4.0 at 750 ps (``runs/grade_1333_trials.rst``, ``runs/grade_1333_layout.rst``).
The trials of release 3.2's RTL give the per-class report at placement (TNS there over the failing endpoints)
and the flow's final report; the obstruction trials give the router's violations with each form of the
register files' obstruction; "two moves" is the version without the detector's recoding and the
correlator's registered terms, read at global route. grade_1333_layout's final slack is the flow's final
report, its placed slack that of the per-class report (the correlator's one-hot choice). signoff_1333 is
the first recorded sign-off (``runs/signoff_1333.rst``), which ended FAIL and OPEN on the locked run
aligned_meet. grade_1333_source is the same layout rebuilt from synthesis with the fifth patch made again,
byte for byte (``runs/grade_1333_source.rst``), and "signoff_1333, corrected bench" its recorded sign-off
with the corrected aligned tests, SIGNOFF PASS.

The slack of first_route, global_route_overflow and the gated_trials and gated_layout rows is that after
the repair that follows the tree, on placement estimates. That of final_layout and final_layout_frozen is from the flow's final report with
extracted parasitics, each corner on its own. The sign-off rows give the sign-off command's own worst slack
over both modes and all corners (signoff_first's hold miss was in shift mode at FF), with its DRC count.

The closure_layout rows are the trials of the pin plan and the register-file region, and the last of them
is the layout that was kept (``runs/closure_layout.rst``). Their hold is the flow's, which also counts the
shift paths of the flow constraints. The loop-latency check (``runs/loop_latency.rst``) runs on the RTL and
has no row.

The rows eco_capture and signoff_eco are the release 1.1 ECO on the routed closure_layout database
(``runs/eco_capture.rst``, ``runs/signoff_eco.rst``), with the patched RTL. eco_capture's slack is the flow's
final report on the ECO database (clk_core, whose scan links in the flow's shift paths read +4.1 ps), and its DRC the
router's count after its last pass. No global route ran on its own there, so it has no overflow figure.

The rows grade_trial1, grade_trial2 and signoff_1200 are the 1,200 MHz grade (833 ps) on the patched RTL
(``runs/grade_trials.rst``, ``runs/signoff_1200.rst``). grade_trial1's slack is the trial report at global
route (its worst path is the APB-to-core crossing) and its hold that of the repair after the tree; it
stopped before detailed routing on one gcell edge over the reserve. grade_trial2's slack is the flow's
final report with extracted parasitics.

The rows spare_cells, signoff_spare, eco_insert and signoff_insert are release 2.1: the spare stage on the
routed grade and the metal-only ECO on the spare database (``runs/spare_cells.rst``,
``runs/signoff_spare.rst``, ``runs/eco_insert.rst``, ``runs/signoff_insert.rst``). The attempts row gives the
worst setup and hold over the four spare attempts that the clock or frozen check failed, from the sign-off
checks that each ran. Neither stage runs a timing repair of its own apart from the scan links, so their
slack is the sign-off's. The ECO's spliced endpoints are tabled in ``runs/eco_insert.rst``; its sign-off
is OPEN on the frozen check's M1 item alone.

The compact rows are release 3.0 on the RTL with both patches (``runs/compact_trials.rst``,
``runs/compact_layout.rst``, ``runs/signoff_compact.rst``). compact_trial's slack is the trial report at
global route on the placed database with ideal clocks and no repair. The attempts row gives the worst setup
over the four placement attempts (a, at -44.4 ps; d met at +5.3 ps) and their range of overflow (c had
none). The layout attempts are the full runs to global route that set the M6 reserve, with the worst setup
and hold of the repair after the tree over them. compact_layout's slack is that of the repair after the
tree, in the flow's estimate. The first build took the spare flops' scan enable from the port's net and was
rebuilt from global placement on with the nearest flop's (``runs/compact_layout.rst``).
