Layout of release 4.0
=====================

Release 4.0 is release 3.2 retimed within its stages (the fifth patch) and laid out from synthesis at
750 ps with release 3.2's outline, bands, pins, spare plan, grid, density, macro places and orientations,
the ten macro gates and the clock step (``make grade-1333-layout``, ``grade_1333/config.mk``, eight
threads). The one change to the flow is the register files' obstruction, made in the database after the
power grid (``flow/register_file_obstruction.tcl``), so that the router reads the kit's abstract. The whole
flow took 2 minutes 46 seconds from synthesis to GDS on the shared machine.

Retiming and area
-----------------

The per-stage worst setup at SS, placed and final, of release 3.2's RTL at 750 ps on the same flow (the
trial of ``runs/grade_1333_trials.rst``, routed with release 3.2's router view) and of release 4.0. Final
figures are from the layout's own extraction with ``scripts/report_stages.tcl``; the sign-off's are below.

.. list-table:: Worst setup at SS by stage (ps)
   :header-rows: 1

   * - stage
     - 3.2 RTL, placed
     - 4.0, placed
     - 3.2 RTL, final
     - 4.0, final
   * - interpolator product (4.0: ``partial_sum``, ``partial_carry``)
     - -0.4
     - +0.6
     - +13.1
     - +10.4
   * - interpolator tap sum (4.0: ``scaled``)
     - -1.4
     - +19.3
     - +12.0
     - +27.3
   * - interpolator read stage (4.0: digits and ``correction``)
     - over +60
     - +21.6
     - over +40
     - over +40
   * - detector products
     - +4.6
     - -17.6
     - +16.6
     - +7.6
   * - detector error stage (4.0: shifted errors)
     - +50.2
     - +4.5
     - +28.3
     - +11.3
   * - loop filter
     - +14.0
     - +24.8
     - +24.9
     - +13.5
   * - NCO phase and slips (4.0: also ``step_used``)
     - +19.4
     - +10.2
     - +36.5
     - +11.2
   * - correlator accumulators
     - +10.5
     - -78.5
     - +15.8
     - +9.9
   * - APB-to-core read (``core_read_data``)
     - -15.9
     - +44.3
     - over +40
     - over +40

The flow repairs every stage to a few ps after the tree, so at the final layout the retimed design is not
faster than release 3.2's RTL would be at 750 ps on this flow (worst +7.6 against +12.0 ps by the same
script). What the retiming changes is the placed timing of its stages and the area:

- The interpolator's re-cut tree starts each stage at a register and needs 768 flops between the coefficient
  registers and ``interpolated`` against 1,232. It frees about 270 um2 of cells in synthesis.
- The correlator's registered terms move the accumulate's worst placed path to the one-hot choice, which is
  decoded from ``symbols_taken`` and fans out to all 128 accumulators: -78.5 ps on 719 endpoints placed,
  repaired to +9.9 ps at the end. The move as specified adds its choice logic where the three-operand add was
  (about 100 um2).
- The detector's recoded differences and the shifted errors leave the product stage the loop's tightest
  placed, at -17.6 ps, repaired to +7.6 ps.

.. list-table:: Cells and area
   :header-rows: 1

   * - figure
     - 3.2 (833 ps)
     - 3.2 RTL at 750 ps
     - 4.0
   * - synthesized area (with macros, um2)
     - 9,304.5
     - 9,341.5
     - 9,237.0
   * - standard cells, final
     - 47,634
     - 47,918
     - 47,897
   * - standard-cell area, final (um2)
     - 7,165.5
     - 7,205.3
     - 7,106.4
   * - utilization (cells, taps and macros over the core)
     - 68.9%
     - 69.2%
     - 68.6%
   * - SLVT share of cells
     - 9.50%
     - 12.64%
     - 14.50%

Release 4.0 stands 59 um2 of cells under release 3.2, and 1.4 points (about 215 um2) under the 70% bound. By
the trials of each move (``runs/grade_1333_trials.rst``), the interpolator's tree saved about 270 um2 in
synthesis, the loop's next values and shifted errors cost about 19 um2, the detector's recoding about 45 um2,
the correlator's registered terms about 100 um2 placed and the read path's registers about 9 um2.

Trees
-----

From ``make grade-1333-checks`` (``check-clock`` and the macro clock pins) on the final layout at SS, to
every register and macro clock pin through the gates:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest
     - mean
     - latest
     - skew
   * - clk_core (3.2)
     - 263.8
     - 269.5
     - 294.3
     - 30.5
   * - clk_core (4.0)
     - 253.5
     - 261.8
     - 281.1 (reference bank Y)
     - 27.7
   * - clk_apb (3.2)
     -
     - 278.8
     - 305.6
     - 30.0
   * - clk_apb (4.0)
     - 268.3
     - 272.4
     - 299.2 (register file Y, read)
     - 30.9

The tap tables' clock pins stand 13.1 to 17.3 ps after the clk_core mean at SS, with no early taps. No
offsets are set, so the offset table (``make grade-1333-offsets``) lists only the paths into and out of the
four tap-table clock pins: at least 125.4 ps setup into and 41.9 ps out of them at SS, and 23.6 ps hold into
them at FF, in both modes. The macro clock pins sit 46 to 48 ps behind their gates at SS with a slew of
about 45 ps. In shift mode the hold between the two trees is +30.1 ps (clk_apb to clk_core, 111 registers)
and +20.6 ps (clk_core to clk_apb, 6,949 registers) at FF, with the delay chain unchanged at seven buffers.

Hold at the macro inputs and the gating checks
----------------------------------------------

Worst hold at FF into each macro's inputs on the final layout (``make grade-1333-macro-inputs``): register
files 26.9 and 25.5 ps (write) and 35.9 and 31.1 ps (read), reference banks 18.2 and 19.2 ps, tap tables 23.6
to 28.6 ps. The gating checks of all ten gates hold at least 113.5 ps of setup at SS and 78.1 ps of hold at FF.

Routing
-------

Global routing left no gcell edge over the router's reserve on any layer, and detailed routing ended with 0
violations. The flow removed the four obstructions (M4 and V4 over each register file) when it wrote the
final database.

===========  =========  =========
layer        usage      overflow
===========  =========  =========
M2           18.33%     0
M3           30.21%     0
M4           31.56%     0
M5           20.33%     0
M6           31.04%     0
M7           25.96%     0
===========  =========  =========

The congestion map, which now takes every block master as a macro, finds the same M6 band over the tap tables
as in release 3.2 (883 gcells over the mean capacity against 1,166).

Timing
------

The sign-off's timing checks, run on their own before the whole sign-off (``signoff run
signoff/sawfish_tr_1333.toml --only timing --out build/signoff_1333_timing``), passed: 42 slack items, 13
electrical, 11 corners, 3 parasitics.

.. list-table:: Worst slack, sign-off extraction
   :header-rows: 1

   * - check
     - release 3.2 (833 ps)
     - release 4.0 (750 ps)
   * - setup at SS, func
     - +18.0 ps
     - +11.6 ps (``difference_a`` to ``product_a``)
   * - hold at SS
     - +28.5 ps
     - +28.3 ps (a scan input of the correlator)
   * - hold at FF
     - +11.7 ps
     - +10.3 ps (a scan input of the accumulators, from a spare flop)
   * - setup at SS, shift
     - +6.82 ns
     - +6.70 ns
   * - APB-to-core crossing (bound 750 ps)
     - +63.8 ps
     - +36.4 ps (``core_address`` to ``table_select``)

The crossing's worst path is now release 3.2's own tap-table select decode; the 32 ``core_read_data``
endpoints that ``make grade-1333-crossing`` reads have +335.5 ps of setup at SS and 41.4 ps of hold at FF.
The port budgets, from the layout's extraction with ``scripts/report_trial.tcl``: channelizer inputs +126.8
ps (the sign-off: +147.0 ps), equalizer outputs +101.8 ps, APB inputs +1,675.1 ps and ``apb_prdata``
+1,853.4 ps at SS.

Scan, spares and own checks
---------------------------

The stitch made seven clk_core chains of 992 or 993 flops and one clk_apb chain of 101. The spare plan placed
82 groups (53 uniform, 28 dense, 1 LVT), 1,230 cells and 164 flops, 2.20% of the standard cells; release 3.2
had 75, since the dense units' area changed. ``make grade-1333-checks`` passed: the final netlist EQUIVALENT
to the fifth patch's RTL, the four-state reset check with the tap-table valid bits, scan shift through every
chain with the register files' collision check off and no model message, the loop latency (longest 7 cycles
over the eight runs), the floorplan with the register files' obstructions, pins, clock and cells, and the
hold count: 2,841 buffers from the hold-repair stages, 224.6 um2, 3.16% of the standard-cell area.
``make grade-1333-test-checks`` saw every check fail on its bad case, the new one a register file without its
obstructions (two faults). ``make grade-1333-handoff`` wrote the views, their checks passed, the abstract
equals release 3.2's and the pin order keeps release 3.2's (two pins swapped fail).

Static IR drop
--------------

The sign-off's IR check, with the grade's macro powers (17.82 mW for the eight macros) and supplies on the
M9 pin shapes, on a run of its own before the whole sign-off (``build/signoff_1333_rest``): worst drop 9.01
mV on VSS (1.29%) and 8.83 mV on VDD (1.26%), against 1.34% and 1.22% for release 3.2 and the limit of 3%.

Not run
-------

- No ECO stage on the routed database: the layout met every timing check of the sign-off from the flow, so
  there was no violation left to mend.
- The whole-workload, training and capture power runs (``runs/power_1333.rst``).
