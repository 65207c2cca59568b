Sign-off of release 2.1
=======================

``signoff run signoff/sawfish_tr_1200_insert_eco.toml --record`` on the ECO database of
``runs/eco_insert.rst`` (``make insert-layout``, configuration of commit acf7bf9, in the working checkout
with the locked limits beside it) took 19 minutes 24 seconds and ended::

   PASS  lock         2 of 2 items passed
   OPEN  frozen       10 of 11 items passed
           fail layer/M1: 40 changes: _02279_ (VIA12 new at 49.761 19.791), _02442_ (VIA12 new at 72.225 9.297), ... [open: tool: ...]
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=40389 ... cell_area_um2=7111.8 ... power_mw=52.643 period_ns=0.833 setup_slack_ns=0.022029 hold_slack_ns=0.011089 ...
   SIGNOFF OPEN sawfish_tr_1200_insert_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every check but one passed. The configuration includes its own locked limits file (the grade's limits), its
design and bench are the RTL, model and bench with both patches, and its ``files.synth`` is that RTL
synthesized with the grade's settings (``make insert-synth``), so equiv proves the ECO netlist equal to the
release 2.1 function.

Frozen check
------------

Against the spare database's routed DEF, base layers, placement, pins, pin order, outline and clock tree
show 0 changes, and so do M8, M9, V7 and V8. The goals hold: 0 cells added, removed, moved and resized, and
50 nets rerouted against a bound of 53 (42 from the ECO's netlist change and a quarter more).

The M1 item counts 40 changes, each a new VIA12 cut on the net named, on nets of the change and on
neighbours that the router ripped up (``_08039_`` is one). Each connection to a cell pin needs such a cut in this kit, since
every cell pin is on M1, and the cut's M1 enclosure lies inside the pin. The GDS comparison of the ECO
against the spare database (``make insert-gds-layers``) finds the M1 region (19/0) unchanged, so the M1
mask is that of the base. The item stands open as a tool fault in ``signoff/pending``, and the comparison,
which fails on a copy with one more M1 shape (``make insert-test-gds-layers``), stands in for it.

Slack
-----

=================  ==========  ==========  ==========  =========  =========  =========
Layout             Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
=================  ==========  ==========  ==========  =========  =========  =========
spare database     +22.0       +252.2      +351.4      +32.1      +20.6      +11.1
release 2.1        +22.0       +252.2      +350.2      +32.1      +20.6      +11.1
=================  ==========  ==========  ==========  =========  =========  =========

The worst paths are the spare database's: the XQ interpolator product at SS and a spare chain link for
hold. The change's own endpoints are in ``runs/eco_insert.rst``: the APB-to-core crossing into
core_read_data[3] is the worst of them at +23.0 ps at SS, and hold at FF into the new flops is +60.8 and
+63.4 ps. The clock figures are those of the spare database (slew 44.8 ps at TT, port registers within
13.8 ps of the mean at SS).

The bench ran its twelve runs, with the insert tests inside the ``slips`` run and the peak search inside
``training``. Coverage was 97.7% of lines and 97.0% of branches (97.4% and 96.4% by the design's own bench
alone), the general draw caught all 30 and the control draw 18 of 20 (survivors 92 and 94). Static IR drop
2.06%, power 52.64 mW (estimates), DRC and LVS clean.
