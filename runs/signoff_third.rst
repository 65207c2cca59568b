Third whole sign-off
====================

The third whole sign-off ran with ``--record`` on the layout ``final_layout_frozen`` (flow at commit
7b4fd01, RTL frozen at commit 9d12fac), with the bench and configuration of commit 1cb6d22. It took 15 minutes
and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=2 synth_cells=39829 die_area_um2=20017 core_area_um2=18813
   cell_area_um2=6843.4 power_mw=49.369 period_ns=0.889 setup_slack_ns=0.017756 hold_slack_ns=0.013343
   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout and its timing are those of ``signoff_second``. Since then the bench gained tests for three
mutants that had survived, and the insert-counter saturation runs in an extra bench, so gate simulation
stays at the length of the ordinary runs. The mutation check passed with three survivors, listed in the
README.

The project's own checks ran on the same layout (``make equivalence-final own-checks test-checks
test-own-checks test-handoff-check``): the stitched final netlist is equivalent to the RTL with scan shift
held off, every chain shifts a pattern through (seven of 984 or 985 flops on clk_core, one of 87 on
clk_apb), no control output is unknown after reset, the clock, cell, floorplan and hand-off checks pass, and
each of them fails on its bad case.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 03d395f, with an empty build folder and an empty HOME, rebuilt
everything from synthesis to GDS, ran the project's own checks with their bad cases and the hand-off views,
and then the whole sign-off. It took 21 minutes and ended in SIGNOFF PASS with the same figures to the last
digit (setup slack 0.017756 ns, hold slack 0.013343 ns, 39,829 synthesized cells, 6,843.4 um2 of cells),
and the record check passed against ``runs/signoff.csv``. The lock check was not applicable there, since a
fresh clone outside the working tree has no locked copy beside it.
