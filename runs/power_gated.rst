Power of release 3.1 on the traffic window
==========================================

Release 3.1 gives each SRAM macro its own clock gate. The reference banks and capture buffers gate on their
registered chip enables, and each tap table takes an edge only for an APB access, after a cleared valid bit
or when its address register differs from the last address read for the rail. Release 3.0 drew 52.61 mW on
test=workload at TT, but about 89% of that run is the tap-table load over APB with the channel idle, so the
release 3.1 target is measured from the end of the load. We fixed that window on the RTL, measured release
3.0 on it with the sign-off's power check, and counted the gate edges of every macro in RTL simulations of
release 3.1, before its layout. The figures of release 3.1 on its own layout follow at the end. All power
figures rest on the abstract SRAM views and are estimates.

The window
----------

A monitor bound into the RTL (``tests/power/table_load_monitor.sv``) samples the four tap-table write
enables and ``chn_valid`` at every core edge and reports the last table write of the load and the first
channel word after it. ``make power-window`` runs the locked bench with +test=workload and the sign-off's
+period_ns=0.833 (clk_core 0.834 ns after rounding to the bench's 1 ps precision, clk_apb 5 ns) on the
release 3.0 RTL (``build/insert/source``) and the release 3.1 RTL (``build/gated/source``), for seeds 1 to 6
in the simulator.

The bench starts clk_apb after an offset that it draws with ``$urandom`` once the seed is set, and the two
simulators draw differently: at the default seed of 1, Verilator gives 0.529 ns and the simulator 0.913 ns.
The sign-off simulates the bench in Verilator, so ``make power-window POWER_VERILATOR=1`` also builds the
bench with the monitor in Verilator and runs the default seed there as the sign-off does. That run ends at
46,935.529 ns with 7,071 words compared and the loop-latency variants leaving at edges 49,225 and 49,226,
exactly as the sign-off's own activity run of release 3.0 (``build/signoff/sawfish_tr_1200_compact``).

.. list-table:: End of the tap-table load on test=workload (1,024 table writes in every run)
   :header-rows: 1

   * - run
     - last table write (ns, core edge)
     - first channel word (ns, core edge)
     - end of run (ns)
   * - Verilator, seed 1, as the sign-off runs it
     - 41,007.363 (49,170)
     - 41,031.549 (49,199)
     - 46,935.529
   * - simulator, seed 1
     - 41,008.197 (49,171)
     - 41,031.549 (49,199)
     - 46,935.913
   * - simulator, seed 2
     - 41,009.031 (49,172)
     - 41,032.383 (49,200)
     - 46,936.934
   * - simulator, seed 3
     - 41,013.201 (49,177)
     - 41,037.387 (49,206)
     - 46,941.289
   * - simulator, seed 4
     - 41,007.363 (49,170)
     - 41,031.549 (49,199)
     - 46,935.596
   * - simulator, seed 5
     - 41,009.031 (49,172)
     - 41,033.217 (49,201)
     - 46,937.294
   * - simulator, seed 6
     - 41,008.197 (49,171)
     - 41,032.383 (49,200)
     - 46,936.143

Every run gives the same times on the release 3.0 and the release 3.1 RTL, as expected, since the patch
changes no cycle at the ports. The end of the load depends on the seed only through the clk_apb offset,
which moves the last write by up to 7 core edges over the seeds tried.

We chose ``from_ns = 41020`` and left ``to_ns`` open, so the window runs to the end of the workload:

- In the sign-off's run the window opens 12.6 ns (15 core edges) after the last table write and 11.5 ns
  before the first channel word, so it holds no part of the load and every cycle of traffic. The same holds
  for all six seeds in the simulator (last write at most 41,013.2 ns, first word at least 41,031.5 ns).
- The monitor fails the run if a table write lands after ``from_ns`` or the first channel word comes
  before it. ``make test-power-window`` runs the bad case ``tests/cases/power_window_inside_load.args``
  (``from_ns`` at 41,000 ns), which fails with ``POWER WINDOW CHECK FAIL: 1 table write edges after the
  window start at 41000.000 ns, the last at 41008.197 ns``.
- The sign-off's own activity for the window confirms it: 0 toggles on every table's ``we_in`` in the
  window (512 in the whole run) and a single rise of ``chn_valid``.
- The 13 idle cycles at the start of the window are 0.2% of its 7,093 cycles. The APB response of the
  last write also completes inside it.

Release 3.0 on the window
-------------------------

``signoff/sawfish_tr_1200_compact_traffic.toml`` is release 3.0's configuration with its own name and
the window in a ``[power]`` table, and serves only this measurement. ``signoff run
signoff/sawfish_tr_1200_compact_traffic.toml --only power --out build/power/compact_traffic`` took 10
minutes 11 seconds on release 3.0's layout (``build/compact``) and ended::

   PASS  power        4 of 4 items passed, 607 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 41020 to 46935.5 ns of the run's 46935.5
   figures: power_mw=61.43
   SIGNOFF PARTIAL sawfish_tr_1200_compact_traffic (not signed off): 1 passed; not run: ...

The whole-run figures come from the recorded sign-off of release 3.0 (``runs/signoff_compact.rst``, report
in ``build/signoff/sawfish_tr_1200_compact``), on the same layout, parasitics and bench.

.. list-table:: Release 3.0 power on test=workload at TT (mW)
   :header-rows: 1

   * - group
     - whole run (0 to 46,935.5 ns)
     - window (41,020 to 46,935.5 ns)
   * - registers (sequential)
     - 6.06
     - 8.74
   * - clock tree
     - 2.38
     - 2.38
   * - logic (combinational)
     - 1.31
     - 7.45
   * - macros
     - 42.86
     - 42.86
   * - total
     - 52.61
     - 61.43
   * - internal, switching, leakage
     - 32.90, 2.57, 1.11
     - 37.06, 7.24, 1.11
   * - energy over the span
     - 2,469.1 nJ
     - 363.4 nJ

The window draws 8.8 mW more than the whole run because the channel runs in it, which raises the logic and
register power. The macro power stays, since the Liberty charges every clock edge whatever ce_in does.

SRAM power per instance
-----------------------

``power/instances.tsv`` gives each macro's Liberty power, and the limits add a fixed power per instance
(the specification's IR-analysis powers at 1,200 MHz: 1.6, 2.67 and 2.14 mW, 16.02 mW in all). Every
macro's clock pin is charged 1.345 pJ on each rising and each falling edge, which at the workload's
0.834 ns is 3.225 mW, with 0.129 mW of leakage beside it.

.. list-table:: Per-instance SRAM power of release 3.0 (mW)
   :header-rows: 1

   * - instance
     - macro
     - clock pin (internal)
     - leakage
     - Liberty total, whole run
     - Liberty total, window
     - added by the limits
     - total, window
   * - u_tap_table_xi.u_ram
     - fakeram7_256x32
     - 3.225
     - 0.129
     - 3.355
     - 3.355
     - 1.60
     - 4.955
   * - u_tap_table_xq.u_ram
     - fakeram7_256x32
     - 3.225
     - 0.129
     - 3.355
     - 3.355
     - 1.60
     - 4.955
   * - u_tap_table_yi.u_ram
     - fakeram7_256x32
     - 3.225
     - 0.129
     - 3.355
     - 3.355
     - 1.60
     - 4.955
   * - u_tap_table_yq.u_ram
     - fakeram7_256x32
     - 3.225
     - 0.129
     - 3.355
     - 3.356
     - 1.60
     - 4.956
   * - u_reference_bank_x.u_ram
     - fakeram_256x64
     - 3.225
     - 0.129
     - 3.354
     - 3.354
     - 2.67
     - 6.024
   * - u_reference_bank_y.u_ram
     - fakeram_256x64
     - 3.225
     - 0.129
     - 3.354
     - 3.354
     - 2.67
     - 6.024
   * - u_capture_buffer_x.u_ram
     - fakeram7_128x64
     - 3.225
     - 0.129
     - 3.354
     - 3.354
     - 2.14
     - 5.494
   * - u_capture_buffer_y.u_ram
     - fakeram7_128x64
     - 3.225
     - 0.129
     - 3.354
     - 3.354
     - 2.14
     - 5.494
   * - all eight
     -
     - 25.80
     - 1.03
     - 26.84
     - 26.84
     - 16.02
     - 42.86

The tap tables' data pins add 0.1 to 0.2 uW over the whole run and 0.7 to 1.8 uW in the window, which is
the only difference between the two columns.

Gate edges per 1,000 cycles
---------------------------

A second monitor bound into the release 3.1 RTL (``tests/power/macro_edge_counter.sv``) counts, for each
of the eight macros, the rises of the wrapper's ``gated_clock`` from a known low and the gate enable at
each core edge. It reports them in the power window and in every stretch of traffic at one leaf frequency
(from the first channel word after a table write or core reset to the next write, reset or change of the
leaf's ppm), and separately after the first 3,000 cycles of each stretch, where the workload reads the
locked phase. The two counts agree in every run. ``make table-edges`` runs +test=workload (with the
window), +test=slips, +test=training and +test=capture in the simulator and, with POWER_VERILATOR=1, in
Verilator. The slips test runs traffic at +100 ppm from the end of its first load until the first insert,
then at -100 ppm, and its insert-interrupt part loads again and runs at +100 ppm. The skew registers stay
at 0 in these tests, so all four rails present the same address and the four tables count alike.

.. list-table:: Tap-table gate edges per 1,000 clk_core cycles (each of the four tables)
   :header-rows: 1

   * - run and stretch
     - cycles
     - edges per 1,000
     - after the first 3,000 cycles
     - reads skipped
   * - workload, 0 ppm, power window (Verilator)
     - 7,093
     - 272.9
     -
     - 72.7%
   * - workload, 0 ppm, traffic (Verilator)
     - 7,080
     - 273.4
     - 264.5
     - 72.7%
   * - workload, 0 ppm, power window (simulator)
     - 7,093
     - 265.3
     -
     - 73.5%
   * - slips, +100 ppm, first load to first insert (Verilator)
     - 7,841
     - 329.7
     - 287.3
     - 67.0%
   * - slips, +100 ppm, first load to first insert (simulator)
     - 7,871
     - 322.7
     - 285.0
     - 67.7%
   * - slips, -100 ppm (Verilator)
     - 8,484
     - 317.1
     - 284.1
     - 68.3%
   * - slips, +100 ppm after the second load (Verilator)
     - 18,188
     - 298.6
     - 284.2
     - 70.1%

The Verilator runs carry the sign-off's stimulus. The simulator's leaf draws other symbols, which moves the
workload's rate by 3%. In locked traffic the tables take a new address in about 26% of the cycles at
0 ppm and 28 to 29% at 100 ppm. The higher rates over whole stretches come from the pull-in after each start.

.. list-table:: Reference-bank and capture-buffer gate edges over the whole run (Verilator)
   :header-rows: 1

   * - run
     - core cycles
     - reference_x
     - reference_y
     - buffer_x
     - buffer_y
   * - workload (0 in the window too)
     - 56,278
     - 0
     - 0
     - 0
     - 0
   * - slips
     - 185,868
     - 0
     - 0
     - 0
     - 0
   * - training
     - 69,335
     - 66
     - 61
     - 0
     - 0
   * - capture
     - 104,605
     - 0
     - 0
     - 928
     - 928

The simulator gives the same bank and buffer counts in all four runs. In traffic without training or
capture no bank or buffer takes an edge.

Expected release 3.1 figure and the target
------------------------------------------

Release 3.0 draws 61.43 mW on the window, so the target of at most 70% is 43.00 mW. The expected figure
takes away each macro's clock-pin power (3.225 mW) for every edge that its gate suppresses. Leakage
(0.129 mW per macro) and the fixed 16.02 mW of the limits stay.

.. list-table:: Expected release 3.1 power on the window (mW)
   :header-rows: 1

   * - item
     - mW
     - share of 3.0 on the window
   * - release 3.0 on the window
     - 61.43
     - 100%
   * - reference banks and capture buffers, 4 x 3.225 mW (0 edges in the window)
     - -12.90
     - -21.0%
   * - tap tables, 4 x 3.225 mW x 72.7% of reads skipped
     - -9.38
     - -15.3%
   * - expected release 3.1
     - 39.15
     - 63.7%
   * - target
     - 43.00
     - 70%

The saving has two parts:

- The skipped tap-table reads (9.38 mW) would also be saved by a real macro, whose read energy goes with
  its clock edges.
- The reference banks' and capture buffers' part (12.90 mW) rests on the abstract Liberty, which charges
  1.345 pJ for an edge with ce_in low. A real macro that is deselected mostly avoids that already, so this
  part is model-only.

The target needs both. With the tap-table part alone the window would read 52.05 mW (84.7%), and a compare
that never skips a read would give 48.53 mW (79.0%), which misses it. The target holds for tap-table rates
up to about 572 edges per 1,000 cycles. With the simulator's rate the expected figure is 39.05 mW, and with
the 100 ppm rates 39.88 mW (whole stretch) and 39.33 mW (locked).

The expected figure leaves out the cells that release 3.1 adds (the 36 registers of the read filter, its
compares and eight gates, about 0.05 mW at the window's 1.22 uW per register), the leaf-buffer copies that
the gates replace, the lower toggle rate on the gated nets into the macro clock pins, and any change that
the new layout brings to the logic and clock tree.

Release 3.1 measured
--------------------

The recorded sign-off of release 3.1 (``runs/signoff_gated.rst``) measured its layout on the same window
with the same command. A power-only run before it (``--only power --out build/signoff_gated_power``) gave
the same figure.

.. list-table:: Power on the window (mW)
   :header-rows: 1

   * - group
     - release 3.0
     - expected 3.1
     - measured 3.1
   * - registers (sequential)
     - 8.74
     -
     - 8.96
   * - clock tree
     - 2.38
     -
     - 2.36
   * - logic (combinational)
     - 7.45
     -
     - 7.86
   * - macros
     - 42.86
     - 20.58
     - 20.58
   * - total
     - 61.43
     - 39.15
     - 39.76
   * - share of release 3.0 (goal at most 70%)
     - 100%
     - 63.7%
     - 64.7%

The SRAMs save 22.28 mW, as expected to the hundredth, and the standard cells draw 0.61 mW more (the read
filter's registers and compares, the gates, and the new layout's repair). In the per-instance report each
tap table's clock pin draws 0.880 mW against 3.225 mW, 27.3% of its edges, which is the 272.9 edges per
1,000 cycles counted on the RTL. The reference banks and capture buffers draw their 0.129 mW of leakage
alone. The split of the 21.67 mW saved:

.. list-table:: Where the saving on the window comes from (mW)
   :header-rows: 1

   * - part
     - mW
     - a real macro would also see it
   * - skipped tap-table reads, 4 x (3.225 - 0.880)
     - 9.38
     - yes
   * - deselected reference banks and capture buffers, 4 x 3.225
     - 12.90
     - no, it rests on the abstract Liberty's charge for an edge with ce_in low
   * - standard cells
     - -0.61
     - yes

Without the model-only part, release 3.1 would draw 52.66 mW on the window, 85.7% of release 3.0's.

Over whole runs the saving is larger, since the table load dominates them and the tables read only on
their writes and the first read after each. The training and capture runs are the ones where the banks and
buffers work, and they still draw about half of release 3.0's power, because the banks take 66 and 61 edges
in training and the buffers 928 each in capture, out of 69,335 and 104,605 cycles.

.. list-table:: Other runs of test=workload, training and capture at TT (mW)
   :header-rows: 1

   * - run (``make power-runs``)
     - release 3.0
     - release 3.1
   * - whole workload run
     - 52.61 (recorded sign-off)
     - 27.50
   * - +test=training, whole run
     - 53.57
     - 29.05
   * - +test=capture, whole run
     - 51.74
     - 26.40

Reproducing
-----------

The make targets are in ``tests/power/power.mk``:

- ``make power-window`` runs the load monitor on both releases and seeds 1 to 6, fails on any window
  check and compares the default seed's times between the releases. ``POWER_VERILATOR=1`` adds the
  Verilator builds and the default seed as the sign-off runs it (the builds took 18 and 15 minutes at -O1).
- ``make test-power-window`` runs the bad case, which must fail.
- ``make table-edges`` writes ``build/power/edges/summary.txt`` and, with ``POWER_VERILATOR=1``,
  ``summary_verilator.txt``.
- ``make power-runs`` runs the sign-off's power check alone on release 3.1's whole workload and on the
  training and capture runs of both releases, each with its own configuration written into
  ``build/power/runs`` and its own ``--out``.

What was not checked
--------------------

- Seeds other than 1 to 6 in the simulator and 1 in Verilator. The window holds for those alone.
- The gate edges were counted on the release 3.1 RTL, not on its netlist. The netlist runs the same cycles,
  and the per-instance power of the sign-off's run agrees with the count to the rate's third figure.
- The whole-run figures of release 3.0 were taken from its recorded sign-off, not from a second run.
