Sign-off of the compact derivative
==================================

``signoff run signoff/sawfish_tr_1200_compact.toml --record`` on the derivative's layout of
``runs/compact_layout.rst`` (``make compact-layout``, configuration of commit 387d7dc, in the working
checkout with the locked limits beside it) took 17 minutes 14 seconds and ended::

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=16517 ... cell_area_um2=7039.6 ... power_mw=52.605 period_ns=0.833 setup_slack_ns=0.013448 hold_slack_ns=0.01319 ...
   SIGNOFF PASS sawfish_tr_1200_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier build of the derivative, whose spare flops took their scan enable from the port's net, passed
the same sign-off (20 minutes, with +18.2 ps of setup at SS and +11.9 ps of hold at FF, first without
``--record``, where only the record check failed for want of a row, then with it). The CI lane's floorplan
check failed that build at global placement (``runs/compact_layout.rst``), so it was rebuilt, and the rows
of ``runs/signoff.csv`` are this run's.

The configuration includes its own locked limits (the grade's, with the die at most 16,800 um2), its design
and bench are those of release 2.1, and its ``files.synth`` is the release 2.1 netlist of ``make
insert-synth``, which the derivative lays out again. The frozen check keeps only the pin order against
release 2.1's routed DEF: every pin on its edge and in its order, 0 changes. The goals hold the die to
16,800 um2 (16,517 um2) and the throughput to 2 symbols per cycle.

Slack
-----

Worst slack in ps from the slack check (shift hold equals func hold at each corner):

================  ==========  ==========  ==========  =========  =========  =========
Layout            Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
================  ==========  ==========  ==========  =========  =========  =========
2.1 base          +22.0       +252.2      +351.4      +32.1      +20.6      +11.1
3.0               +13.4       +251.3      +350.0      +28.8      +22.0      +13.2
================  ==========  ==========  ==========  =========  =========  =========

The worst setup path at SS is a YQ interpolator tap sum (``product[2][2][3]`` to ``tap_sum[2][15]``), the
worst hold at FF a scan link from ``spare_g31_flop1`` into a correlator accumulator. Shift setup at SS is
+6.94 ns. The worst APB-to-core crossing path at SS is +61.0 ps into ``core_read_data[11]`` (``make
compact-crossing``), above the grade's +53.8 ps, since the insert function is synthesized here and not
spliced onto spares.

Clocks, power and drop
----------------------

Clock slew at TT is at most 34.9 ps (limit 60 ps), and no clk_core port register is more than 9.5 ps from
the mean arrival at SS (limit 41.65 ps). The sign-off's ``clock_skew_ns`` reads 27.5 ps. The project's own
clock check gives 17.3 ps of clk_core skew at SS, a mean of 264.8 ps and a latest sink at 276.9 ps
(``make compact-checks``).

The static IR drop is 2.72% on VSS and 2.58% on VDD (19.1 mV and 18.1 mV), at capture buffer Y, against
the plan's expected 2.7%, the grade's 2.06% and the limit of 3%. Power is 52.61 mW on test=workload at TT,
42.86 mW of it in the SRAMs (estimates, on the macros' typical views).

Other figures: 40,389 synthesized cells, 46,389 placed, utilization 69.1%, coverage 97.7% of lines and
97.0% of branches, mutants 100% (30 of 30, one proved equivalent and one set aside) and 90% (18 of 20), DRC
and LVS clean, router violations 0.
