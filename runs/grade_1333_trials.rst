Placed trials of release 4.0
============================

Release 4.0 runs clk_core at 750 ps. Before any change to the RTL, release 3.2's source was synthesized at
750 ps with the grade's settings and placed on release 3.2's floorplan with scan, the ten macro gates, 5%
OCV and 25 ps of setup uncertainty in (``make grade-1333-trial GRADE_1333_TRIAL_SOURCE=build/two_clock/source``,
six threads). ``scripts/report_stages.tcl`` reads the placed database at SS with placement parasitics and
gives the worst endpoint of every register class (a register's name without its bit indices) with the class
that launches it; ``scripts/report_trial.tcl`` gives the worst endpoint of every unit, the crossings and the
ports. The same reports on release 3.2's own placed database at 833 ps stand beside it.

Release 3.2's RTL at 750 ps
---------------------------

.. list-table:: Worst setup at SS of the register classes under 60 ps, placed (ps)
   :header-rows: 1

   * - register class
     - launched by
     - 3.2 at 833 ps
     - 3.2 RTL at 750 ps
   * - ``u_register_file.core_read_data`` (APB-to-core crossing)
     - ``u_apb_bridge.core_address``
     - -20.4
     - -15.9
   * - ``u_interpolator_yi.tap_sum``
     - ``product``
     - +14.8
     - -1.4
   * - ``u_interpolator_xi.product``
     - selected samples
     - +22.4
     - -0.4
   * - ``u_interpolator_xi.tap_sum``
     - ``product``
     - +21.8
     - +1.8
   * - ``u_timing_detector.product_a``
     - ``middle_a``
     - +33.9
     - +4.6
   * - ``u_timing_detector.product_b``
     - ``middle_b``
     - +10.6
     - +6.1
   * - ``u_training_correlator.accumulator``
     - ``window_subtract``
     - +32.1
     - +10.5
   * - ``u_loop_filter.step``
     - ``u_register_file.ki_shift``
     - +24.3
     - +14.0
   * - ``u_nco.slip_insert`` / ``phase``
     - ``u_register_file.loop_open``
     - over +60
     - +19.4 / +20.4
   * - ``u_loop_filter.integrator``
     - ``u_register_file.ki_shift``
     - +55.2
     - +22.7
   * - ``u_timing_detector.error``
     - ``product_b``
     - over +60
     - +50.2

Synthesis at 750 ps mapped the same RTL faster than at 833 ps: SLVT rose from 10.05% to 14.34% of the
placed cells, and the placed cell area from 6,854.9 to 6,897.6 um2 (utilization 66.9% to 67.2%). So the
register classes that the plan expected to miss by 20 to 65 ps sit between -1.4 and +23 ps at placement.
Placement is not the end: on release 3.2 the crossing stood at -20.4 ps when placed and +63.8 ps in its
sign-off, and the datapath classes gained after the tree's repair as well. To see where the unchanged RTL
ends, the same trial was taken on to GDS with release 3.2's router view of the register files
(``GRADE_1333_TRIAL_STAGE=finish``). The flow's final report gave setup +12.0 ps at SS (into
``u_interpolator_xi.tap_sum``), hold +14.8 ps (clk_apb) and +11.4 ps (clk_core, a reference-bank write
pin) at FF, utilization 69.2%, 2,736 hold buffers (2.96% of cell area) and SLVT on 12.64% of the cells, with
no router violation. These are the flow's own figures, not a sign-off's.

So release 3.2's RTL nearly closes at 750 ps on implementation alone, with 123 um2 left under the 70%
bound. The retiming below is still made, as the grade's plan requires, to give the stages margin for the
sign-off's extraction and for the ECO, and it has to pay for its registers within those 123 um2.

Register files' obstruction in the database
-------------------------------------------

Release 3.2's router read a run-time copy of the register file's abstract with M4 obstructed over the whole
macro. Release 4.0 reads the kit's abstract, and the floorplan script makes the obstruction in the database
over every two-port register file (found as a block with a write and a read clock). Three forms were routed
on the same trial, each from the floorplan to detailed routing:

.. list-table::
   :header-rows: 1

   * - obstruction in the database
     - router violations
   * - M4 over the whole macro
     - 12 (shorts between pin wires and the obstruction on M4)
   * - M4 over the macro but for a window of one spacing round each pin
     - 716 (spacing and end-of-line on M4 at the windows)
   * - M4 over the macro but for the pins' own column
     - 899
   * - M4 and V4 over the whole macro
     - 0

The kept form obstructs M4 and the V4 cuts onto it over the whole macro, so every pin is reached on M4 from
outside, as with release 3.2's copy. Made with the macros, ahead of the power grid, the V4 obstruction also
stopped the grid's vias onto the register files' M4 supply pins, and the final report found both files cut
off from VDD (PSM-0069), so the obstructions are made after the grid (``flow/register_file_obstruction.tcl``,
the floorplan stage's POST_PDN hook). The flow removes routing obstructions when it writes the final
database, so the sign-off reads the kit's abstract alone. The global route of that trial left one M6 gcell
edge over the router's reserve (release 3.2's view: none), which did not stop detailed routing and is left to
the retimed layout.

The retimed RTL
---------------

Each move was tried on its own copy of release 3.2's source with the same trial (two threads, placement
parasitics), and the bench and loop-latency check were run on each copy. Trials of one RTL differ from run to
run by up to about 40 ps in classes whose logic did not change, since synthesis rebuilds the whole netlist,
so a move was judged by its own stages and by the area.

.. list-table:: Moves, placed trials at 750 ps
   :header-rows: 1

   * - move
     - its stages, 3.2 RTL
     - its stages, with the move
     - area
   * - interpolator: taps recoded ahead of the coefficient registers, three carry-save rows after the product
       stage, the final add in the tap-sum stage (five cuts tried, one trial each)
     - ``product`` -0.4 to +17.6, ``tap_sum`` -1.4 to +11.1
     - ``partial_sum`` -7.6 to +4.8, ``scaled`` +23.6 to +27.1, ``correction`` +44.5 to +71.1
     - -269.6 um2 synthesized; 768 flops against 1,232
   * - detector: differences recoded (radix-4)
     - ``product_a`` +4.6, ``product_b`` +6.1
     - -8.8, -0.6
     - +44.8 um2 (the detector synthesized alone)
   * - error stage: gain shifts from LOOP_GAIN's next value; NCO: ``step_used`` from next values
     - ``step`` +14.0, ``integrator`` +22.7, ``phase`` +20.4
     - +56.4, +48.4, +44.3; ``step_used`` +30.3, shifted errors +17.8
     - about +19 um2 (36 flops)
   * - correlator: two-symbol sum and difference a stage early
     - ``accumulator`` -51.8 to +12.3
     - -21.7 (one trial)
     - +97 um2 placed, about +200 um2 synthesized alone
   * - APB-to-core read from clk_core registers
     - ``core_read_data`` -150.4 (on the flow with the obstruction)
     - +17.5, new ``accumulator_value`` +9.3
     - about +8.5 um2 (35 flops)

The detector's recoding and the correlator's terms gave no placed slack beyond the spread, so two full
versions were taken to global route side by side: one without those two moves and one with them (the
fifth patch). Both routed with no overflow and no router violation, and both repaired every class to about
+8 ps at SS at global route:

.. list-table:: The two versions at global route (``scripts/report_stages.tcl``, global-route parasitics)
   :header-rows: 1

   * - figure
     - without the two moves
     - fifth patch
   * - worst class
     - +7.9 (accumulator)
     - +7.8 (``product_a``)
   * - correlator accumulator, placed / at global route
     - -8.5 / +7.9
     - -78.5 / +8.1
   * - APB-to-core crossing at global route
     - +83.3
     - +15.8 (``table_select``, release 3.2's decode)
   * - synthesized area (um2)
     - 9,134.8
     - 9,237.0
   * - utilization at routing
     - 67.5%
     - 68.6%
   * - SLVT share
     - 14.88%
     - 14.50%
   * - hold buffers (cell check)
     - 3.21%
     - 2.77%

Both versions close. The fifth patch keeps both moves, since the plan calls for them (review rows U2 and U3)
and the area stays 1.4 points under the bound with them. The correlator's one-hot choice, decoded from
``symbols_taken``, is its worst placed path, which the post-tree repair closes.

Not run: a trial of the moves against the sign-off's own extraction before the layout, and a second trial
of each single move to bound its spread.
