Layout flow
===========

Sawfish-TR is laid out flat, as one block of about 40,000 synthesized cells and eight SRAM macros, in ASAP7
at a clk_core period of 889 ps. These notes derive the outline, the macro places and the margins, and
list what each step of the flow does. The tools behind each step are named in ``tools/README.rst``.

The figures below come from ``make synth``, ``make place`` and ``make check-floorplan`` on the RTL of commit
9d12fac.

Outline
-------

The core is square and sized from the synthesized cell area at the starting utilization of 53%. Every plain
flop is counted as its scan twin, since the swap follows right after the floorplan.

=====================================  ==============
Item                                   Value
=====================================  ==============
Synthesized cells                      40,370
Cell area with scan twins              6,369.3 um2
Macro area (4 + 2 + 2 macros)          3,531.3 um2
Core area at 53%                       18,680 um2
Core side (rounded up to 0.54 um)      137.16 um
Core margin                            2.16 um
Die side                               141.48 um
Utilization at the floorplan           53.2%
=====================================  ==============

The macro area is 4 x (8.36 x 42.0) + 2 x (16.72 x 42.0) + 2 x (16.72 x 21.6) um2. The side is rounded up
to two rows, which is also ten sites, so that the rows start and end on both grids. The margin of 2.16 um
is eight rows and a whole number of M5 tracks, and leaves room for the pins outside the rows. The
utilization at the floorplan counts the taps and endcaps too. The plan's figure of about 138 um was made
from an estimate of 6,500 um2 of cells. The side of 137.16 um was fixed at RTL freeze (``FROZEN_CORE_SIDE``
in ``flow/config.mk``). The flow still reports the side that the netlist would need, and warns if it is
larger than the frozen one.

Macros
------

Positions are from the core's lower-left corner.

=====================  =============  ===========  ============  =========================================
Macro                  Orientation    x (um)       y (um)        Reason
=====================  =============  ===========  ============  =========================================
u_tap_table_xq.u_ram   MY             18.0         11.9          west column, pins east to its strip
u_tap_table_xi.u_ram   MY             18.0         54.0          on top of XQ
u_tap_table_yq.u_ram   MY             56.4         11.9          east column, past the XI/XQ strips
u_tap_table_yi.u_ram   MY             56.4         54.0          on top of YQ
u_reference_bank_x     R0             85.7         95.0          north edge, pins west
u_reference_bank_y     MY             102.4        95.0          back to back with X, pins east
u_capture_buffer_x     R0             85.7         0             south edge, pins west
u_capture_buffer_y     MY             102.4        0             back to back with X, pins east
=====================  =============  ===========  ============  =========================================

- The west band is 18 um wide. It holds the boundary registers and the input window, and its rows stay
  longer than 14 um, below which a row beside a macro gets no tap.
- The gap between the two tap-table columns is 30 um, for the multiplier strips of XI and XQ. Each rail
  has about a quarter of the 14,000 interpolator cells, some 450 um2, which fills about 18 um over the
  84 um of a column at 60% density. The rest is for the coefficient and address registers at the pins and
  for the hold buffers.
- The columns start 12 um above the south edge, so that the channel is wider than 10 um.
- Both pairs on the north and south edges end 18 um short of the east edge, which keeps the east band for
  the output registers. Each pair stands back to back, so that neither faces its neighbour.
- The upper table of each column stands 0.144 um (three M4 tracks) above the lower one. Its lowest pin
  (``rd_out[0]``) lies 48 nm above its edge, and with the tables abutting the wire into it broke the M4
  spacing to the lower table's obstruction.
- Every macro is flush with a core edge or another macro, or at least 10 um from it. A sliver under one row
  left by track snapping counts as flush.
- Rows are cut 2 um round each macro. During global placement a 4 um band beyond the halo on each pin edge is
  held at 50% density, to leave room for the hold buffers that every fakeram input needs (about five an
  input at 50 ps). The bands are removed before legalisation.

Pins
----

Every signal pin has a fixed place, computed by ``flow/pin_plan.tcl`` from the die and the tap-table
columns, so that a rebuild or an ECO never moves one. ``flow/pins.tcl`` places each pin there and
``make check-pins`` holds a DEF to the plan. Positions are from the die's lower-left corner.

- Samples enter on the west edge and leave on the east edge, both on M4. Both edges are centred on the
  joint of the two tables in each column (56.17 um), where the I tables stand on the Q tables. From south
  to north the order is XQ, YQ, the valid bit, XI and YI, each rail with bit 0 to the south and one free
  slot between groups. Each rail thus meets the span of its own table, and the Q and I halves of the
  window sit beside their columns.
- The west edge holds 113 pins and four free slots over the 84 um of a column (y 14.06 to 98.2 um). The
  largest pitch that is a whole number of M4 tracks (48 nm) and fits is 15 tracks, 0.72 um, which puts
  the west pins from 14.41 to 97.93 um and leaves 14 free tracks between neighbours for the wires into the
  window. The east edge takes the same pitch for its 130 pins, from 8.32 to 104.03 um, all in the east band
  between the capture buffers and the reference banks. ``chn_valid`` and ``eq_sym_valid`` stand at the
  centre, between the rails that they qualify.
- The south edge is on M5. ``clk_core`` (2.99 um) and ``core_rst_n`` (4.00 um) stand in the south-west
  corner, where the root mux and the port buffer sit. The test ports follow at a pitch of 0.96 um from
  7.0 um (``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``), clear of the APB group.
  APB takes 0.48 um (10 tracks) in protocol order from 36.0 um: ``apb_psel``, ``apb_penable``,
  ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, then ``clk_apb`` and ``apb_presetn``, then
  ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``, ending at 81.47 um. The group lies
  under the register-file region, below the tables and west of the capture buffers.
- A south slot within 0.1 um of an M5 supply strap pair (every 5.4 um from 2.46 um, 0.384 um wide) is
  skipped, so that each pin's track is free up to the cells.

The pin order file of the hand-off gives every bit with its centre, and the integration notes give the
plan by group.

Placement
---------

The register file and the bridge exchange data with every unit. Left free, the placer put them between the
tap-table columns, and their nets crossed the east column on M6, the only free horizontal layer over a
macro (``runs/global_route_overflow.rst``). ``flow/regions.tcl`` keeps them in a region in the band below
the tables, from the west column's halo to the hold band of the west capture buffer (x 30.5 to 81.9 um, y
2.16 to 12.06 um), over the APB pins. The legalizer keeps every other cell out of a region, so the region
takes the two units' own logic too: each cell that only their registers or the APB inputs feed and that
only their registers or the APB outputs read, 666 cells beside their 354 registers. Read paths from other
units and the memories stay free, so their multiplexers are placed along the way.

The interpolators are not fenced. One region for each strip, east of its table, was tried with the
registers alone (141 gcell edges over the router's reserve, 6.6 ps of setup slack) and with each strip's
own logic (36 edges over the reserve), against none for the free placement (``runs/closure_layout.rst``).

Power grid
----------

====================  ===========  ===========  ===========  ======================================
Layer                 Width (um)   Pitch (um)   Direction    Joins
====================  ===========  ===========  ===========  ======================================
M1, M2                0.018        0.54         rails        the cell rows
M5                    0.12         5.4          vertical     M2, and the macros' M4 pins
M6                    0.288        5.4          horizontal   M5
M7                    0.544        21.6         vertical     M6, cut pitch 0.078 um
M8                    1.6          21.6         horizontal   M7
M9                    1.6          21.6         vertical     M8, cut pitch 0.114 um; block pins
====================  ===========  ===========  ===========  ======================================

The M8 and M9 straps of each pair stand 1 um apart, which the spacing rule asks of wires 1 um wide and
wider. Over each macro a grid of its own adds M5 straps at 2.7 um, joined to the macro's M4 supply bars and to the
M6 straps above. The via pitches on M6 to M7 and M8 to M9 keep the kit's spacing rules, which the default
via arrays break. M8 and M9 get a resistance in the final report, because the platform gives them none.

Scan
----

Every plain flop outside the synchronizers is swapped for its SDFH twin after the floorplan. After the
first global placement the flops are stitched by location into eight chains, none of which mixes the two
clock trees. The clk_core flops are cut into seven vertical stripes of equal count, and each chain runs up
the west half of its stripe and down the east half. The clk_apb flops make the eighth chain. The
synchronizer flops (``reset_sync`` and ``sync_cell`` instances) are never swapped, so they stay off the
chains. Each link goes from QN to SI, so every chain inverts.

=========  ===========  =======
Chain      Clock        Flops
=========  ===========  =======
0 to 6     clk_core     984 or 985
7          clk_apb      87
=========  ===========  =======

``scan_en`` reaches the SE pins through the buffer tree that repair builds.

Clock tree
----------

clk_core enters at the south-west corner pin. Its root mux (the OA222 that synthesis made of
``u_core_clock_mux``) is moved onto the first row above the pin and fixed there, and the clk_apb mux likewise
stands at its own pin. From the root mux a trunk of two BUFx16f buffers runs along the diagonal to the core
centre, and the tree builder takes every clock from its source through that fixed trunk. The clock gates
hang on the trunk's last net, and the builder balances the gated branches against the free ones. Clock
cells are SLVT, and clock wires are estimated with M5's resistance and capacitance
(``flow/parasitics.tcl``), since the platform's clock value is far above what the tree's layers have.

We used the stock builder below our own trunk, which the plan allows as the fallback. The plan's own
H-tree with a gate at every tap was not built, for two reasons:

- An always-enabled gate on each free branch leaves its registers untimed in the flow's timer, which
  passes no rising edge through an ICG whose enable is tied high. Repair would then not see those paths.
- Given a list of nets below an own trunk, the builder leaves gated branches unbalanced. In the first trial
  (``runs/tree_trials.rst``) that gave 196 ps of skew at SS, against 27 ps with the builder taking the
  clocks from their sources through the trunk.

The SRAM clock pins are taken off the tree before it is built, since the builder would give the macros a
tree of their own. Afterwards each SRAM gets a copy of the nearest leaf buffer of the ungated tree, fed from
that buffer's own input net and placed at the macro's clock pin. The four tap tables are fed one level
further up, which takes their clocks 9 to 21 ps early at SS (``doc/clock_offsets.rst``).

=============================  =======  =======  =======
Tree as built, before repair   SS       TT       FF
=============================  =======  =======  =======
Insertion, mean (ps)           295.8    224.8    187.3
Insertion, latest sink (ps)    323.7    249.8    210.4
Skew (ps)                      38.9     36.2     34.2
=============================  =======  =======  =======

=============================  =======  =======  =======
Final layout, extracted        SS       TT       FF
=============================  =======  =======  =======
Insertion, mean (ps)           261.0    197.3    163.7
Insertion, latest sink (ps)    274.2    209.0    174.1
Skew (ps)                      20.9     18.2     16.6
=============================  =======  =======  =======

Insertion is counted from the clk_core pin to each rising-edge register and SRAM clock pin, midway between
early and late, and skew over the same pins, the tap tables left out. The tree figures use placement
estimates, the final ones the flow's extracted parasitics. The limits are the specification's (350 ps and
80 ps). Both tables are from ``make check-clock`` on the closure layout of the layout flow at commit
3bdd571 on the frozen outline (``runs/closure_layout.rst``).

Repair and routing
------------------

The flow's repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``). ``flow/post_cts.tcl`` hangs the
SRAMs on the tree, sets ``::clock_tree_built``, reads the flow SDC again so that the port delays count from
the built tree, writes the tree as built (``4_1_tree.odb``), repairs setup and hold at both corners with a
hold margin of 10 ps, and legalizes. Global routing repairs once more on its own parasitics.

Signals route on M2 to M7, and every layer keeps the platform's reserve of 25% of its capacity for the
detailed router (``flow/global_route.tcl``). Over a tap-table column M2 and M4 are blocked, so every net
that crosses a column runs on M6. ``make route`` stops before detailed routing unless the final congestion
report of global routing shows no gcell edge over that reserve. With the register file in its region the
final global route has none (``runs/closure_layout.rst``). Fill cells follow detailed routing, and the final report writes the
database, the DEF and the netlist before extraction, then reports slack at each corner on its own
(``flow/final_timing.tcl``). KLayout merges the GDS.

Constraints
-----------

Sign-off reads ``constraints/sawfish_tr.func.sdc`` and ``constraints/sawfish_tr.shift.sdc``, one for each
mode, each with its own case analysis on ``scan_mode`` and ``scan_en``. Synthesis and layout read
``constraints/sawfish_tr.flow.sdc``, which sources the functional file, frees both test controls and adds
scan_clk behind the root muxes. The flow then sees the shift paths as well as the functional ones, so that
the chains get hold repair with the rest, and scan_clk is made exclusive of the functional clocks since the
muxes never pass both.

Steps and hooks
---------------

==============================  ================================  ==========================================
Step                            File                              What it does
==============================  ================================  ==========================================
before the floorplan            ``flow/floorplan_size.tcl``       sizes the square core from the netlist
floorplan                       ``flow/pins.tcl``                 places every pin by the pin plan
after the floorplan             ``flow/scan_swap.tcl``            swaps flops for their scan twins
macro placement                 ``flow/macro_place.tcl``          places and locks the macros, adds the hold bands
macro placement                 ``flow/regions.tcl``              keeps the register file by the APB pins
taps                            ``flow/tapcell.tcl``              cuts rows round the macros, places taps
power grid                      ``flow/pdn.tcl``                  builds the grid above
after global placement          ``flow/scan_stitch.tcl``          stitches the eight chains
before detailed placement       ``flow/hold_bands_release.tcl``   removes the hold bands
every stage from the tree       ``flow/parasitics.tcl``           sets the layer and clock wire values
before the tree                 ``flow/clock_tree.tcl``           root muxes, SRAM pins off, trunk, tree
after the tree                  ``flow/post_cts.tcl``             SRAM pins on, SDC again, repair
before global routing           ``flow/global_route.tcl``         the router's capacity reserve
final report                    ``flow/layer_rc.tcl``             gives M8 and M9 a resistance
after the final report          ``flow/final_timing.tcl``         slack at each corner
==============================  ================================  ==========================================

``flow/scan_flops.tcl`` holds what the swap and the sizing share, and ``flow/pin_plan.tcl`` the pin
positions that the floorplan and the pin check share. Each stage leaves its database, and
``make floorplan``, ``place``, ``cts`` and ``route`` write a DEF beside each one. ``make finish`` adds fill,
the final database, DEF, netlist and parasitics (``6_final.*``) and the GDS, and ``make layout`` runs
everything from synthesis to the final DEF with the layout checks.

Checks
------

``make ci-flow`` runs the flow through global placement and fails on an unconstrained endpoint, a
constraint that matches nothing, a macro off the core or grid or over another, or a supply pin on no
supply net (``scripts/check_placed.tcl``). It then runs ``scripts/check_floorplan.tcl`` on the floorplan
and on the latest placed stage. That script holds them to the starting utilization, the macro channels,
halos, edges and orientations, the pin edges, the signal layers M2 to M7 and the supply layers M8 and M9,
and, once stitched, to the eight chains. ``make test-checks`` shows it failing on a floorplan whose XQ tap
table faces west (``tests/cases/tap_tables_facing_west.tcl``).

``make check-pins`` holds every signal pin of a DEF to the pin plan, to within a nanometre along its edge
(``scripts/check_pins.tcl``). CI runs it on the placed DEF and ``make layout`` on the final one, and ``make
test-pins-check`` shows it failing on a pin moved by one track (``tests/cases/pin_moved.tcl``).

``make check-clock`` measures clk_core insertion, skew and offsets at SS, TT and FF on the tree as built
and on the final layout with its parasitics (``scripts/check_clock.tcl``), and reports the clk_apb tree's
insertion beside it. The offset pins are those of the release's offset table (Intentional clock offsets):
the four tap-table clock pins in releases 1.0 to 3.0, whose settings feed the tables from a level above
the leaf, and none from release 3.1, where every clk_core sink counts in the skew. ``make
check-cells`` holds the final DEF to a utilization of 65%, hold buffers under 8% of the standard-cell area
and SLVT cells at most 28% of the cells (``scripts/check_cells.tcl``). ``make test-checks`` also shows the
clock check failing on a tap-table clock behind six extra buffers
(``tests/cases/clock_late_table.tcl``), as an offset over its bound where the table is an offset pin and as a
skew over 80 ps led by that pin where it is not, and the cell check on a layout turned to SLVT
(``tests/cases/cells_all_slvt.tcl``). ``make picture`` draws ``doc/layout.png`` from the final DEF, and ``make unit-picture`` draws
``doc/layout_units.png``, with the registers of each unit in a colour of their own.

The 1,200 MHz grade
-------------------

The grade runs the same flow on the patched RTL with ``FLOW_CONFIG=grade/config.mk``, which includes
``flow/config.mk`` and sets only what the grade changes. Its rules are in ``grade/grade.mk`` (``make
grade-synth``, ``grade-layout``, ``grade-checks``, ``grade-test-checks``, ``grade-offsets``,
``grade-handoff``, ``grade-picture`` and ``grade-ci``), and it builds in ``build/grade_1200``.

- Constraints: ``constraints/sawfish_tr_1200.sdc`` sets ``clk_core_period`` to 833 and is read before the
  functional constraints, which derive the clock, the scan-port and reset budgets (a quarter of the period),
  the reset bound (three quarters) and the crossing bound (one period) from it. The flow reads both through
  ``constraints/sawfish_tr_1200.flow.sdc``, and the grade's sign-off configuration lists both.
- Synthesis runs at high effort, which also builds at the default effort and keeps the better: the layout
  estimate went from 15 ps short of 833 ps to 3 ps short, for 0.4% more area.
- The clk_apb tree starts with ``CLOCK_APB_DELAY_STOPS`` buffers (``CLOCK_APB_DELAY_CELL``) after its
  mux, placed along the way to the mean of its sinks and fixed before the tree is built
  (``flow/clock_tree.tcl``). Release 1.0's clk_apb insertion at SS was 111.7 ps against 261.0 ps on
  clk_core, and an RVT BUFx2 driving the next adds about 24 ps at SS, so six buffers cover the 150 ps.
  With the two trees together, scan_clk in shift needs no hold padding on the crossing paths, which
  sign-off times in shift through the scan flops' D pins (``runs/grade_trials.rst``).
- Everything else is release 1.0's: floorplan, pin plan, macro places, grid, scan plan, register-file
  region, density 0.62, a hold margin of 10 ps, the Vt list, and the tap tables one tree level up.

``scripts/report_trial.tcl`` reports setup at SS on a stage database of the flow, by unit, for both
crossings and for each port group, and ``scripts/report_offsets.tcl`` the slack into and out of every
offset clock pin at one corner in one mode.

Spare cells and the metal-only ECO
----------------------------------

Release 2.1 starts from the routed grade. ``spare/spare_cells.tcl`` (``make spare-layout``, settings in
``spare/config.mk``) adds spare groups in free sites and leaves the spare database in
``build/spare_1200``. ``eco/insert_eco.tcl`` (``make insert-layout``) then makes the insert interrupt on
those spares, with no cell added, moved or resized, and leaves the ECO database in ``build/insert/flow``.
The flow's final step writes the DEF, netlist and parasitics and merges the GDS of each, as for the release
1.1 ECO.

A group holds fifteen cells: two SDFHx1, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, two INVx1, an
AOI22x1, an OAI22x1, a BUFx2, a TIELOx1 and a TIEHIx1. That is 6.64 um of row, or 1.79 um2. The x1 and x2
drives are used, not the weaker xp33 cells, since a spare often drives a wire to the next group and can't
be resized afterwards. The groups are RVT except the one at the read multiplexer, which is LVT. None is
SLVT. Every logic input and the flops' D pins sit on the group's tie-low net. The outputs stay open.

The plan is derived from the outline:

- The uniform grid has a pitch of 15 um, so that every site of the rows lies within 7.5 um of a group in
  x and y. That is 9 by 9 points over the 137.16 um core, centred in it.
- Points within 3 um of a macro are dropped. The SRAMs, their halos and their hold bands take 19% of the
  core, and 30 points fall there.
- The dense grid has a pitch of 8 um. The register-file region is 51.4 by 9.9 um, which gives one row of
  six points. Beside the NCO, the loop filter and capture control a square of three by three points is
  centred on the mean place of each unit's registers. The NCO's and the loop filter's squares overlap, so
  a point nearer than 4 um to one already taken is skipped. Uniform points inside a dense box are left out.
- One LVT group sits at the mean place of the 32 core_read_data flops, beside the read multiplexer, since
  a change of the register map lands on the APB-to-core crossing there.

That gives 49 uniform groups, 26 dense ones and the LVT group: 76 groups, 1,140 cells and 136.3 um2, or
1.92% of the grade's 7,086 um2 of standard cells.

Every grade cell is locked while the spares are legalised, so none moves. The fillers are taken out first,
and afterwards those clear of every new cell are created again under their own names and places. The gaps
round the spares are filled afresh (``SPARE_FILLER_*``).

Each spare flop takes its clock from a leaf of the ungated clk_core tree: a net reached from the root mux
through buffers and inverters only, whose loads are register clock pins only. That leaves out the tap-table
branch, every macro clock pin and every gated branch. A leaf counts as balanced if the arrival at its
registers is within 10 ps of the median leaf at SS (all 106 such leaves are, from 249.0 to 261.5 ps).
Pairs of flop and leaf are taken nearest first over the whole die, a leaf takes at most eight spare flops,
and a flop takes no leaf farther than 40 um. A longer clock wire slowed the slew of every sink on its leaf:
with stubs up to 86 um the sign-off's clock check read 62.0 ps at TT against its 60 ps limit. So two
groups over the gated correlator have no flops, and 19 flops that find no leaf with room within reach are
taken out again. 129 spare flops remain, and the spare cells come to 1,117 cells, 127.9 um2 and 1.81%.

The spare flops join the clk_core chains at their tails. Each flop goes to the chain of its nearest clk_core
chain flop, the spare flops of a chain follow its last flop, nearest first, and the last of them drives the
chain's port buffer. So no grade flop's scan input changes, and the clk_apb chain takes none. A flop's
scan enable comes from the net of its nearest chain flop. Hold on the new links is repaired with every
other cell and net held, and the 12 buffers that this inserts are named ``spare_link_*``.

The ECO script finds every net of the change by its place in the grade's logic and maps each gate onto
the nearest unused spare of its type, preferring the LVT group for the read-data terms (integration notes,
Release 2.1). Only the nets that gain or lose a pin are routed again, on M2 to M7.

Compact derivative
------------------

Release 3.0 lays the release 2.1 netlist out again on a smaller outline. ``make compact-layout`` runs the
flow with ``compact/config.mk``, which includes the grade's settings and sets its own below, and leaves the
database in ``build/compact``. The netlist is the one that ``make insert-synth`` makes from the RTL with both
patches with the grade's synthesis settings (40,397 cells).

=====================================  ==============
Item                                   Value
=====================================  ==============
Cell area with scan twins              6,492.9 um2
Macro area                             3,531.3 um2
Core area at 65%                       15,420 um2
Core side (rounded up to 0.54 um)      124.20 um
Die side (margin 2.16 um)              128.52 um
Die area                               16,517 um2
Utilization at the floorplan           65.6%
=====================================  ==============

The die is 17.5% smaller than 20,017 um2. The synthesized area is 1.9% above release 1.0's 6,369 um2, which
takes the side from the plan's 123.66 um to 124.20 um.

Bands and macros. The west band and the column gap of release 1.0 were sized for about 60% density. The
standard-cell region of the derivative ends near 66%, so the band is 18 x 60/66 = 16.4 um and the gap keeps
the 12 um that release 1.0 left for the coefficient and address registers and the hold buffers beside a
strip of 16.4 um: 28.4 um. The east band, which holds the output registers, scales the same way to 16.4 um.

=====================  =============  ===========  ============
Macro                  Orientation    x (um)       y (um)
=====================  =============  ===========  ============
u_tap_table_xq.u_ram   MY             16.42        11.90
u_tap_table_xi.u_ram   MY             16.42        54.05
u_tap_table_yq.u_ram   MY             53.14        11.90
u_tap_table_yi.u_ram   MY             53.14        54.05
u_reference_bank_x     R0             74.36        82.08
u_reference_bank_y     MY             91.08        82.08
u_capture_buffer_x     R0             74.36        0
u_capture_buffer_y     MY             91.08        0
=====================  =============  ===========  ============

On the smaller core the reference banks come down to 82.08 um, beside the top 14 um of the YI table, so bank
X's pins face the YI table's. That channel is 124.20 - 16.4 - 2 x 16.72 (the banks) less the west band, two
tables and the gap: 74.36 - 61.50 = 12.86 um. It must take two halos and two hold bands (12 um), which the
floorplan check holds. With release 1.0's band and gap it would have been 7.5 um.

Pins. The plan of release 1.0 runs on the new die and columns. The west and east edges keep their centre at
the tables' joint (56.17 um from the die's south edge) and their pitch of 0.72 um. On the south edge the
west capture buffer now starts at die x 76.52 um, and release 1.0's APB group (from 36.0 to 81.47 um) would
put its last pins under the buffer's halo, some on its own M5 straps. The groups are packed west in the same
order (``PIN_TEST_START``, ``PIN_TEST_PITCH``, ``PIN_APB_START``): the test ports at 0.48 um from 7.02 to
16.67 um and APB from 17.48 to 63.32 um, inside the register-file region's reach. The pin check holds every
pin clear of each macro within 10 um of its edge, of that macro's halo and of the M5 straps.

Placement. The first trial overflowed M6 over the east column, where the training correlator had spilled
into the column gap (``runs/compact_trials.rst``). During global placement the gap between the columns' hold
bands is held at 50% density (``MACRO_GAP_DENSITY``), like the hold bands, and the blockage goes before
legalisation. The placer then needs a target density of 0.73 for the rest of the free area. The
register-file region is derived as before and holds 357 registers and 581 logic cells. The interpolator
strips were not tried beside their own tables: the first global route had no room to spare, and the strip
regions had overflowed even on release 1.0's larger outline.

Spare cells. The groups are those of release 2.1, but they go in right after the first global placement
(``compact/spare_place.tcl``, sourced ahead of the stitch), so that the dense squares can be centred on the
placed registers of the NCO, the loop filter and capture control, and the LVT group on the core_read_data
flops. Each cell is fixed in its row, stepping past taps, and no cell straddles the register-file region's
edge. Each spare flop takes the scan enable of its nearest scan flop, so that scan_en keeps its buffer
tree. A uniform point in a macro's keep-out moves to the nearest free place within half a pitch, which keeps
the groups that the narrow tables would cost; 13 moved and 9 deep inside macros were dropped. The spare flops'
clocks join the ungated clk_core net, so the tree builder balances them with the other sinks, and the
ordinary stitch takes them into the clk_core chains by place. The gates and ties are held against repair,
which would otherwise merge the ties across groups.

=====================================  ==================================================
Item                                   Value
=====================================  ==================================================
Groups                                 77 (51 uniform, 25 dense, 1 LVT)
Spare and tie cells                    1,155, 138.1 um2
Share of standard-cell area            2.07% at placement, 1.96% of the final 7,040 um2
Spare flops                            154
Chains 0 to 6 (clk_core)               1,007 or 1,008 flops each
Chain 7 (clk_apb)                      87 flops, no spares
LVT group to the read multiplexer      6.8 um (2.7 um from the core_read_data flops)
=====================================  ==================================================

Clock tree. The trunk and the stock builder below it are the grade's. The tap-table clocks stay one tree
level early, and the offsets come out 15.4 to 25.5 ps at SS. The grade's six delay buffers after the
clk_apb mux left that tree 17.4 ps ahead of clk_core's mean on the shorter trunk (248.2 against 265.6 ps at
SS in an earlier run of the derivative), so the derivative has seven (``CLOCK_APB_DELAY_STOPS``): clk_apb
arrives at 274.6 ps at SS against clk_core's mean of 264.8 ps.

Grid. Layers, widths and pitches are the grade's.

Routing. M6 keeps 20% of its capacity for the detailed router, against 25% on the other layers
(``compact/global_route.tcl``). M6 is the only horizontal signal layer over a tap table, cell pins are on
M1 and the tables' pins on M4, so M6 needs the least room for pin access. With 25% the full layout ended
global routing with three to six edges over the reserve, all on M6 over the east column
(``runs/compact_trials.rst``). With 20% it ends with none, and the detailed router with no violation.

Gated release
-------------

Release 3.1 is the release 3.0 function with each SRAM clock gated, laid out again from synthesis.
``make gated-layout`` synthesizes the RTL with all three patches with the grade's settings (39,817 cells,
8 macro clock gates) and runs the flow with ``gated/config.mk``, which includes the derivative's settings
unchanged (outline, bands, pins, spares, grid, density, M6 reserve) and sets only the clock step and the
repair below. The database is in ``build/gated/flow``.

Gates. Each macro's clock gate takes the place of the leaf-buffer copy that drove its clock pin in
release 3.0. Before the tree is built, the clock step takes each gate's clock input off the tree, marks the
gate-to-macro net as a clock net under dont_touch, so that the builder never sees or buffers it, and swaps
the gate to its SLVT twin (``MACRO_CLOCK_GATE_CELL``). It stops unless the net from each gate reaches exactly
one macro clock pin. After the tree, the gate is connected to the input net of the nearest leaf buffer of
the ungated tree, the net the copy used to take, and placed at the macro pin, so every macro still sees
exactly one cell below the tree. The step checks again that each gate drives its own macro's pin alone, and
that all eight were connected.

Gate size. The RTL's ICGx5 is an RVT cell. In the tree trial (``runs/gated_trials.rst``) it took 77 to
82 ps at SS from the leaf net to the macro pin, against 39 to 48 ps for release 3.0's SLVT copy, and the
latest macro pin came to 350.2 ps. Its SLVT twin takes 49 to 50 ps with 46 to 47 ps of slew at the pin, and
the latest macro pin comes to 318 ps, well inside the 350 ps limit and the macro's 227 ps maximum
transition.

Offsets. Release 3.0's tap-table offsets were kept from the grade and never derived again. Release 3.1
derived its own from a trial without them. Without offsets the tables' inputs met hold at FF after repair,
at a cost of 94 more repair cells into the four tables (about 8 um2), and the read path out of each table
kept 174 ps or more of setup at SS. Neither condition that the offset rule names was met, so release 3.1
has no tap-table offset (``TAP_TABLE_CLOCK_LEVELS = 0``), and the tables are clocked 16 to 23 ps after the
registers' mean at SS, from their own leaf nets.

Repair. After the tree the flow repairs setup and then hold in two passes with the database saved between
them (``HOLD_REPAIR_APART``), so that the hold pass's own cells can be read from the databases. The setup
pass still inserts a few hold buffers of its own (48 in the release run), so the hold-buffer count takes
the whole stage, as in the other releases.

Two-clock release
-----------------

Release 3.2 is release 3.1 with each capture buffer on a two-port register file (fakeregfile_128x64),
written on clk_core and read on clk_apb, laid out again from synthesis. ``make two-clock-layout``
synthesizes the RTL with all four patches (40,601 cells, ten macro clock gates) with the register file's
view in place of the 128x64 SRAM's, and runs the flow with ``two_clock/config.mk``, which includes release
3.1's settings and adds only the floorplan of the capture slot and the router's view of the register file.
The database is in ``build/two_clock/flow``.

Floorplan. The register files stand at the two ends of release 3.1's capture slot on the south edge
(``CAPTURE_SLOT_WIDTH`` = 33.44 um), facing each other across a channel of 16.70 um, with their read pins
at the top (the west file R180, the east file MX). The capture control sits north of the slot and drives
the write data and both addresses into the channel, and the read multiplexer's word leaves the channel
above the west file towards the APB slave, where every horizontal layer is free. Each file has a 2 um halo
and a 4 um hold-buffer band at half density along its pin edge, inside the channel. Four arrangements were
judged at global route before this one (``runs/two_clock_layout.rst``). Facing the APB slave sent 100 of
the west file's 128 write-data wires and the shared addresses across it on M6, the only horizontal layer
over a macro, and the read pins at the bottom sent the read word across it at the slave's height.

Router view. The kit's abstract of the register file obstructs M4 only from 0.1 um inside its pin edge,
and the router then dropped vias onto the pins and between them (694 violations at the two pin edges). The
flow reads a copy made at run time with M4 obstructed over the whole file, as on the kit's SRAM abstracts
(``REGISTER_FILE_LEF``). The sign-off and the hand-off views read the kit's abstract, and the copy only
takes routing room away.

Gates. Every macro clock pin (``clk``, ``wclk``, ``rclk``) has its own gate, and the clock step treats each
as release 3.1 treats its eight. It traces each gate's clock input to its root mux before the tree and
stops unless that is the pin's own clock (FLW-0928), and after the tree it connects the gate beside the
nearest leaf buffer of that clock's ungated tree: clk_core for the tables, banks and write gates, clk_apb
for the two read gates. It stops unless every macro clock pin ends with its own gate on the right tree
driving it alone (FLW-0935). The clk_apb tree's flops stay within a few picoseconds of each other, and its
skew is the read gates' stage. In shift mode the clk_apb mean stands 9.3 ps after clk_core's (9.5 ps in
3.1), so the delay chain stays at seven buffers.

1,333 MHz release
-----------------

Release 4.0 is release 3.2 retimed within its stages and laid out again from synthesis at 750 ps. ``make
grade-1333-layout`` synthesizes the RTL with all five patches at 750 ps with the grade's settings and runs the
flow with ``grade_1333/config.mk``, which includes release 3.2's settings and changes only the clock period
(``constraints/sawfish_tr_1333.sdc``) and the router's view of the register files. The database is in
``build/grade_1333/flow``. ``make grade-1333-trial`` synthesizes and places any source folder on the same
floorplan (``GRADE_1333_TRIAL_SOURCE``) and reads the worst setup of every unit and every register class
(``scripts/report_stages.tcl``); ``GRADE_1333_TRIAL_STAGE`` takes it further.

Router view. The router reads the kit's abstract of the register file. After the power grid, a hook of the
floorplan stage (``flow/register_file_obstruction.tcl``, ``POST_PDN_TCL``) makes an M4 and a V4 obstruction
over every block with both a write and a read clock, so the pins are reached on M4 from outside the macro as
with release 3.2's copy. M4 alone left 12 shorts at the pins, and openings round the pins left hundreds of
spacing violations (``runs/grade_1333_trials.rst``). Made before the grid, the V4 obstruction kept the grid's
vias off the files' supply pins. The floorplan check holds the obstructions over each file
(``REGISTER_FILE_OBSTRUCTION``), and the flow removes them when it writes the final database.

The rest is release 3.2's: outline, bands, pins, spare plan, grid, density, macro places and orientations,
the ten gates and the clock step, with no tap-table offsets.

What was run
------------

- The RTL of commit 9d12fac went through ``make synth``, ``make equivalence`` (equivalent), ``make ci-flow`` and
  ``make place``. Both checks passed on the floorplan and after detailed placement, where utilization was
  54.2%. The worst setup slack there was -14 ps under ideal clocks at the slow corner, on an interpolator
  tap sum, which the repair after the clock tree is to take up; the flow repairs no timing before it.
- The same RTL went through ``make finish``, ``check-clock``, ``check-cells`` and ``test-checks``
  (``runs/final_layout.rst``). After routing, with extracted parasitics, the worst setup slack is +15.3 ps
  at SS and the worst hold slack +30.1 ps at SS and +10.2 ps at FF. The router left no violation.
- The layout on the frozen outline (``runs/final_layout_frozen.rst``) has +13.6 ps of setup slack at SS and
  +13.0 ps of hold slack at FF in the flow's own report. The whole sign-off runs are recorded in ``runs/``.
- The closure layout (``runs/closure_layout.rst``), with the pin plan and the register-file region, came
  from ``make clean-flow`` and ``make layout`` on the layout flow of commit 3bdd571. The flow's own report
  gives +16.7 ps of setup slack at SS, and global routing ends with no gcell edge over the reserve. The
  pin, floorplan, clock and cell checks pass, and its whole sign-off is ``runs/signoff_fourth.rst``.
- The grade (``runs/grade_trials.rst``) came from ``make grade-layout`` at commit a4c9d98. The flow's own
  report gives +17.3 ps of setup slack at SS and +15.2 ps of hold slack at FF, global routing ends with no
  gcell edge over the reserve, and its whole sign-off is ``runs/signoff_1200.rst``.
- The compact derivative (``runs/compact_trials.rst``, ``runs/compact_layout.rst``) came from ``make
  compact-trial`` with its attempts and ``make compact-layout`` at commit 387d7dc. The flow's own estimate
  after the tree's repair gives +16.8 ps of setup and +10.9 ps of hold slack, global routing ends with no
  gcell edge over the reserve, and its whole sign-off is ``runs/signoff_compact.rst``.
- Release 3.1 (``runs/gated_trials.rst``, ``runs/gated_layout.rst``) came from ``make gated-trial`` and
  ``make gated-layout`` at commit 1ab30a2. The flow's own estimate after the tree's repair gives +17.4 ps of
  setup and +10.1 ps of hold slack, global routing ends with no gcell edge over the reserve, and its whole
  sign-off is ``runs/signoff_gated.rst``.
- Release 3.2 (``runs/two_clock_trials.rst``, ``runs/two_clock_layout.rst``) came from ``make
  two-clock-trial`` and ``make two-clock-layout`` on the flow of commit d27412d, and a fresh clone of commit
  a584a79 rebuilt it byte for byte. The flow's final report with extracted parasitics gives +11.2 ps of setup
  at SS and +10.8 ps of hold at FF, global routing ends with no gcell edge over the reserve, the router
  with no violation, and its whole sign-off is ``runs/signoff_two_clock.rst``.
