Sign-off of release 3.1
=======================

``signoff run signoff/sawfish_tr_1200_gated.toml --record`` on the layout of ``runs/gated_layout.rst``
(``make gated-layout``, in the working checkout with the locked limits beside it, the configuration and
extra bench of commit 146a028 with the power window and goal of commit e6923c8) took 18 minutes 59 seconds
and ended::

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=39809 die_area_um2=16517 cell_area_um2=7012.9 ... power_mw=39.758 period_ns=0.833 setup_slack_ns=0.01755 hold_slack_ns=0.011031 ...
   SIGNOFF PASS sawfish_tr_1200_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/sawfish_tr_1200_gated.toml --release`` then ran on the same layout and configuration
(commit 104b3c1 with the rows above) in 17 minutes 55 seconds and ended::

   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS sawfish_tr_1200_gated: 31 passed; not applicable: antenna, rebuilt, levels

The fault ``drop_write_clear`` (``tests/faults/drop_write_clear.sh``) rebuilt the patched copy without the
clear of the valid bit on an APB access, and ``make gated-bench`` then exited with 2 and printed ``gated
bench: FAIL``. The release run emptied the recorded run's folder, so the item texts below are the release
run's. Both runs gave the same figures.

The configuration includes its own locked limits (the derivative's, die at most 16,800 um2). Its design
is the RTL with all three patches and the locked bench, with two extra benches (the insert counter's
saturation, and the read-suppression bench of ``tests/gated``). The frozen check holds the outline, the pins
and the pin order to release 3.0's routed DEF, with no change. The goals hold the die to 16,800 um2 (16,517
um2), the throughput to 2 symbols per cycle and power on the traffic window to 43.0 mW (39.76 mW).

Slack
-----

Worst slack in ps from the slack check (shift hold equals func hold at each corner):

================  ==========  ==========  ==========  =========  =========  =========
Layout            Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
================  ==========  ==========  ==========  =========  =========  =========
3.0               +13.4       +251.3      +350.0      +28.8      +22.0      +13.2
3.1               +17.6       +233.6      +309.8      +30.9      +18.8      +11.0
================  ==========  ==========  ==========  =========  =========  =========

The worst setup path at SS is a YI interpolator tap sum (``product[0][0][1]`` to ``tap_sum[0][15]``). At TT
and FF the worst setup path now runs from reference bank X's read port into ``core_read_data[25]``, since
the bank's clock arrives later behind its gate. The worst hold at FF is a scan link from ``spare_g07_flop1``
into a capture-control register, and at SS the scan link between two APB bridge address flops. The worst
APB-to-core crossing path at SS is +63.1 ps into ``core_read_data[6]`` (``make gated-crossing``). The
gating checks at the eight macro gates keep 161.8 ps of setup at SS and 94.8 ps of hold at FF or more
(``runs/gated_layout.rst``).

Clocks, power and drop
----------------------

Clock slew at TT is at most 35.1 ps (limit 60 ps), and no clk_core port register is more than 8.8 ps from
the mean arrival at SS (limit 41.65 ps). The project's clock check gives 29.9 ps of clk_core skew at SS, a
mean of 261.3 ps and the latest sink at 283.9 ps, a macro clock pin behind its gate (``make
gated-checks``).

Power is 39.76 mW on test=workload at TT from 41,020 ns, the end of the tap-table load, to the end of the
run, against 61.43 mW for release 3.0 on the same window (64.7%, goal 70%). The SRAMs draw 20.58 mW of it,
against 42.86 mW. The breakdown and the split between the saving a real macro would see and the model-only
part are in ``runs/power_gated.rst``. The static IR drop, at the window's power, is 1.38% on VSS and 1.24%
on VDD (9.64 mV and 8.65 mV), at the north edge above the tap tables, against 2.72% for release 3.0 at its
whole-run power; the drop at capture buffer Y fell with the buffers' Liberty power.

Other figures: 39,809 synthesized cells, 45,948 placed standard cells, utilization 68.9%, DRC and LVS clean,
router violations 0. Coverage by the design's own bench alone, which binds at a release, is 97.5% of lines
and 96.4% of branches, and the mutants 93.3% (28 of 30, one proved equivalent, one set aside) and 80.0%
(16 of 20, one proved equivalent). The survivors of the release draw by the design's bench alone are 13 and
16 (the read filter's last-address load, the gate's test enable) and 107 (the read filter's clear), which
only the extra bench catches, and 90, 92 and 94 of the earlier releases. Mutant 90 is caught by the
saturation bench and 94 by the extra bench's handshake test. Mutant 92 is reached by no input: an insert is
the only word with one symbol, inserts are at least 64 words apart, so the correlator's count is odd at the
end of a reference word only at symbol 127, after which no reference bit is used.
