Sign-off of release 3.2
=======================

``signoff run signoff/sawfish_tr_1200_two_clock.toml --record`` on the layout of ``runs/two_clock_layout.rst``
(``make two-clock-layout``, in the working checkout with the locked limits beside it, the fourth patch of
commit 45f2c16 and the configuration of commit 622aab6) took 26 minutes 44 seconds, with three power-only
runs beside it, and ended::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        17 of 17 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40593 die_area_um2=16517 cell_area_um2=7165.5 ... power_mw=39.236 period_ns=0.833 setup_slack_ns=0.017998 hold_slack_ns=0.011709 ...
   SIGNOFF PASS sawfish_tr_1200_two_clock: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/sawfish_tr_1200_two_clock.toml --release --out build/signoff_two_clock_release``
then ran on the same layout with the recorded row (commit bf0ccee) in 18 minutes 49 seconds and ended::

   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1200_two_clock: 31 passed; not applicable: antenna, rebuilt, levels

The fault ``drop_quiet_arm_clear`` (``tests/faults/drop_quiet_arm_clear.sh``) rebuilt the project copy's
release 3.2 source and dropped the arm's clear of ``capture_quiet``. ``make two-clock-bench`` passed on the
copy before the plant and failed after it (``two-clock bench: FAIL in buffer_after_arm aligned_phases
buffer_resets training_no_block``), with reads after an arm answered with data. A first release run had
failed its faults check: the fault then built a copy of its own in another folder, which the sign-off's
run before the plant found stale, so the fault now plants in the copy's own source. Both release runs gave
the same figures as the recorded one.

The configuration includes its own locked limits (release 3.1's, with the register file's 2.14 mW for the
IR analysis). Its design is the RTL with all four patches and the patched bench, whose twelve runs are the
locked bench's, with three extra benches: the insert counter's saturation, the crossing tests of
``tests/two_clock`` with their port assertion, and release 3.1's extra bench with its macro probe patched
for the register files' two ports. The frozen check holds the outline, the pins and the pin order to
release 3.1's routed layout (its DEF with the two capture buffers' master renamed and without its wiring,
``make two-clock-frozen-start``), with no change. The goals hold the die to 16,800 um2 (16,517 um2), the
throughput to 2 symbols per cycle and power on the traffic window to 43.0 mW (39.24 mW).

First runs
----------

A whole run before the recorded one failed three checks. The design check found that the patched bench
reached inside the design (a ``bind`` of the port probe into the register-file model in the bench's main
file), which the bench's own runs may not do. The probe and its ``bind`` moved to a file of their own that
only the crossing tests' runs compile, and those runs now fail if the probe saw no write or no read. The
frozen check could not read release 3.1's routed DEF with this release's views, which hold no 128x64 SRAM
(``unknown library cell referenced (fakeram7_128x64)``), and release 3.1's database is of a newer schema
than the sign-off's reader. The record check had no row yet. Every other check passed with the figures
below.

Slack
-----

Worst slack in ps from the slack check (shift hold equals func hold at each corner):

================  ==========  ==========  ==========  =========  =========  =========
Layout            Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
================  ==========  ==========  ==========  =========  =========  =========
3.1               +17.6       +233.6      +309.8      +30.9      +18.8      +11.0
3.2               +18.0       +248.9      +361.4      +28.5      +21.7      +11.7
================  ==========  ==========  ==========  =========  =========  =========

The worst setup path at SS is an XI interpolator product (``coefficient[17]`` to ``product[2][2][13]``). The
worst hold at FF runs from the correlator's bank write data into reference bank X's ``wd_in[16]``. In
shift the worst output is ``apb_prdata[5]`` from the read multiplexer's select (+6.75 ns at SS), and at FF
from the west register file's ``rdata_out[5]``.

Clocks, crossings and power
---------------------------

- Clock slew 33.8 ps at most (limit 60 ps). Port-register skew 12.2 ps on clk_core (limit 41.7 ps) and
  4.7 ps on clk_apb (limit 250 ps) at SS.
- Crossings: no unlisted crossing. The new entry, ``u_capture_control.capture_quiet`` through its
  synchronizer, has one crossing. The crossing through each register file from ``wclk`` to ``rclk`` is not
  seen, as the check notes (``crossings inside fakeregfile_128x64, which takes unrelated clocks, are not
  seen``), and is tested in the crossing tests.
- Power on the traffic window (from 41,020 ns, test=workload, TT): 39.24 mW, against release 3.1's 39.76 mW
  on the same window (``runs/power_two_clock.rst``).
- Static IR drop at that power: 1.34% on VSS and 1.22% on VDD, at a clk_core leaf buffer in the north-west
  (limit 3%).
- Coverage 98.4% of lines and 97.7% of branches. The lines not reached are the bridge's wait for a dropped
  acknowledge under core reset and two defaults, as in release 3.1; the new logic is covered.
- Mutants: 30 of 30 caught in the all draw and 18 of 20 in the control draw. Mutant 92 is the correlator's
  word-end flag stuck at 0, which no input reaches (release notes, Release 3.1). Mutant 94 makes capture load
  the write address at every capture-clock edge rather than only with a write. The register files sample
  the address only at the write edge that follows a write strobe, where both give the same word count, so
  the mutant is equivalent at every pin that the design drives, and it survives.

Not covered here
----------------

The figures through the macros rest on their typical-only views. The record and these figures are of the
working build; the clean rebuild is in ``runs/release.rst``.
