Sign-off of the spare database
==============================

``signoff run signoff/sawfish_tr_1200_spare.toml --record`` on the spare database of
``runs/spare_cells.rst`` (``make spare-layout``, configuration of commit acf7bf9, in the working checkout
with the locked limits beside it) took 19 minutes 35 seconds and ended::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
   PASS  clocks       13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7111.8 ... power_mw=52.643 period_ns=0.833 setup_slack_ns=0.022029 hold_slack_ns=0.011081 ...
   SIGNOFF PASS sawfish_tr_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes its own locked limits file (the grade's limits), its design and bench are the
grade's, and its ``files.synth`` is the grade's final netlist, so equiv proves the spare netlist equal to
the grade's. The frozen check keeps placement, pins, pin order, outline, clock tree and logic against the
grade's routed DEF, with the spare flops and the chains' scan outputs listed. Its figures: 1,053 cells added
(the spares and scan-link buffers without the tie cells), none moved, resized or removed, and 459 nets
routed again, the spare stage's 357 and neighbours that the router ripped up.

Slack against the grade
-----------------------

Worst slack in ps from the slack check, func mode (shift hold equals func hold at each corner):

================  ==========  ==========  ==========  =========  =========  =========
Layout            Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
================  ==========  ==========  ==========  =========  =========  =========
2.0 (grade)       +23.0       +253.8      +351.7      +27.4      +23.3      +13.9
spare database    +22.0       +252.2      +351.4      +32.1      +20.6      +11.1
================  ==========  ==========  ==========  =========  =========  =========

The worst setup path at SS is the grade's XQ interpolator product. The worst hold at TT and FF is now a
spare chain link, from ``spare_g76_flop1`` to ``spare_g55_flop1`` (+11.1 ps at FF). The chains' outputs
come from spare flops, so ``scan_out`` paths are the worst output hold at FF (+64.3 ps, from
``spare_g02_flop1``).

Clocks
------

Clock slew at TT is at most 44.8 ps (on ``spare_g73_flop1``, limit 60 ps), and no clk_core port register is
more than 13.7 ps from the mean arrival at SS (limit 41.65 ps). The last spare flop of each chain is a port
register of ``scan_out`` now. The sign-off's ``clock_skew_ns`` reads 40.7 ps, against 34.9 ps on the grade.
The project's own clock check gives 29.9 ps of clk_core skew at SS and a mean of 262.6 ps
(``make spare-checks``).

Other figures: static IR drop 2.06% (estimate), power 52.64 mW on test=workload at TT (estimate), coverage
97.7% of lines and 97.0% of branches, mutants 96.7% and 90.0%, DRC and LVS clean, router violations 0.
