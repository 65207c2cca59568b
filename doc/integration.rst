Integration notes
=================

Sawfish-TR is hardened as one flat ASAP7 block, ``sawfish_tr``, with its eight SRAM macros inside. Every
layout figure here comes from the final layout of the flow at commit 7b4fd01, with the outline fixed at RTL freeze, on the RTL of commit 9d12fac.

Outline
-------

========================  ===========================================
Item                      Value
========================  ===========================================
Die                       141.48 x 141.48 um, origin at the lower left
Core (cell rows)          137.16 x 137.16 um, 2.16 um inside each edge
Signal routing            M2 to M7
Supply                    M8 and M9
========================  ===========================================

Both sizes are read from the final DEF, the die from its outline and the core from its rows.

Pins
----

Signal pins sit on the die edge, 24 nm wide and 84 nm deep. Each bus keeps its bits together and in
order. Positions count from the die's lower-left corner, along the edge (y on the west and east edges, x on
the south edge). The pin order file gives every bit with its centre.

============================================  ===  ======  ========  =====  =====  ================
Ports                                         Dir  Width   Clock     Edge   Layer  Position (um)
============================================  ===  ======  ========  =====  =====  ================
``chn_xi``                                    in   28      clk_core  west   M4     17.29 to 19.88
``chn_xq``                                    in   28      clk_core  west   M4     121.93 to 124.52
``chn_valid``                                 in   1       clk_core  west   M4     68.65
``chn_yi``                                    in   28      clk_core  west   M4     104.65 to 107.24
``chn_yq``                                    in   28      clk_core  west   M4     96.40 to 98.99
``eq_xq``                                     out  32      clk_core  east   M4     26.99 to 29.96
``eq_yq``                                     out  32      clk_core  east   M4     23.92 to 26.89
``eq_xi``                                     out  32      clk_core  east   M4     20.84 to 23.82
``eq_yi``                                     out  32      clk_core  east   M4     41.20 to 44.17
``eq_sym_valid``                              out  2       clk_core  east   M4     30.06 and 33.13
``clk_core``                                  in   1                 south  M5     3.85
``core_rst_n``                                in   1       async     south  M5     3.95
``scan_out``                                  out  8       scan_clk  south  M5     5.77 to 6.44
``scan_in``                                   in   8       scan_clk  south  M5     5.00 to 5.68
``scan_en``, ``scan_mode``                    in   1 each  static    south  M5     12.97, 14.60
``scan_clk``                                  in   1                 south  M5     14.51
``clk_apb``                                   in   1                 south  M5     22.19
``apb_presetn``                               in   1       async     south  M5     22.09
``apb_pwdata``                                in   32      clk_apb   south  M5     54.44 to 57.42
``apb_irq``, ``apb_pready``, ``apb_pslverr``  out  1 each  clk_apb   south  M5     63.56 to 67.79
``apb_pwrite``, ``apb_psel``                  in   1 each  clk_apb   south  M5     64.91, 65.77
``apb_paddr``                                 in   14      clk_apb   south  M5     70.00 to 71.24
``apb_prdata``                                out  32      clk_apb   south  M5     76.62 to 79.60
``apb_penable``                               in   1       clk_apb   south  M5     22.28
============================================  ===  ======  ========  =====  =====  ================

The north edge has no pins. The scan outputs are timed on scan_clk in shift and on their chain's clock
(clk_core for chains 0 to 6, clk_apb for chain 7) in functional mode.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. Each has seven vertical straps 1.6 um wide, from y = 2.15 to
139.33 um, at a pitch of 21.6 um. The first ``VSS`` strap starts at x = 5.36 um and the first ``VDD`` strap
at x = 7.96 um, so each pair stands 1 um apart. Below them the block's own mesh has horizontal M8 straps
of the same width and pitch, and the layout flow notes, section Power grid, give the layers down to the
rails.

The top connects to the block's supplies on these M9 straps. The abstract obstructs M1 to M8 over the whole
block, M8 because it carries the block's mesh, which the top's M8 must not cross. M9 is left open outside
the supply pins, since the block has no other M9 metal.

Clocks
------

clk_core enters at the south-west corner. Its root mux and a port buffer stand at the pin, and a
trunk of two buffers takes it to the core centre, where the tree starts. clk_apb has its own mux and tree
from its pin on the south edge. scan_clk reaches both trees through the root muxes in shift mode only.

==================================  =========  =========  =========
clk_core, final layout              SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
Insertion delay, earliest sink      260.6      196.2      160.9
Insertion delay, mean               265.3      200.2      165.5
Insertion delay, latest sink        296.0      223.6      184.5
Skew                                35.4       27.4       23.6
==================================  =========  =========  =========

These figures are from ``make check-clock`` on the final DEF with the flow's extracted parasitics. Insertion
counts from the clk_core pin to each rising-edge register and SRAM clock pin, midway between early and
late, and the skew is taken over the same pins without the four tap tables. Those four are clocked early on
purpose, and their offsets are listed in the release notes. The specification's limits are 350 ps of
insertion and 80 ps of skew.

clk_apb is not measured by that check. Its tree is small, and its arrival at each APB port register is part
of the arcs in the timing models.

Port budgets
------------

The constraints give the ports the budgets of the specification's section Implementation targets.

=========================================  ============================================
Ports                                      Input or output delay
=========================================  ============================================
``chn_*``                                  320 ps on clk_core
``eq_*``                                   355 ps on clk_core
``apb_*``, ``apb_presetn``                 2.5 ns on clk_apb
``scan_in``, ``scan_out`` (func)           25% of the chain's clock period
``core_rst_n``                             25% of the clk_core period
every timed port in shift                  25% of the scan_clk period (2.5 ns)
=========================================  ============================================

Every port delay is counted from the mean arrival of its clock at the block's registers, not from the
clock pin. At SS an input of ``chn_xi`` may thus arrive up to 320 ps after the clk_core edge reaches the
registers, about 265 ps after it reaches the pin. Clock uncertainty is 25 ps for setup and 8 ps for hold,
and each port sees a BUFx4_ASAP7_75t_R driver and a 4 fF load. ``core_rst_n`` must reach every reset pin
within three quarters of a clk_core period and ``apb_presetn`` within three quarters of a clk_apb period.

Modes
-----

======  ===========  =========  ====================================  ========================
Mode    scan_mode    scan_en    Also held by case analysis            Constraints
======  ===========  =========  ====================================  ========================
func    0            0          ``scan_clk`` at 0                     ``sawfish_tr.func.sdc``
shift   1            1          ``clk_core`` and ``clk_apb`` at 0     ``sawfish_tr.shift.sdc``
======  ===========  =========  ====================================  ========================

``scan_mode`` and ``scan_en`` are static, so the top must hold them at these values. In shift both root
muxes pass scan_clk, and the clock gates are held open by their test enable. The timing models cover the
functional mode only. Shift is timed with the shift constraints on the netlist and parasitics.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low. Each is asserted asynchronously and released through the
block's own synchronizer, and both may be asserted together and in any order. What each reset alone does,
and the minimum low time of each, are given in the specification, section Resets, with its subsections
Core reset alone, APB reset alone and Minimum lengths.

SRAMs
-----

The eight macros are four fakeram7_256x32 tap tables, two fakeram_256x64 reference banks and two
fakeram7_128x64 capture buffers. Their views are the kit's LEF and its typical Liberty, which is read at
every corner, and the constraints derate them by 10% in place of 5% to cover that. Every figure that rests
on them is an estimate: the arcs through the SRAMs in the timing models, setup and hold at their pins,
power and IR drop. Their cells in the GDS are empty, so the SRAM layout has to be merged at the top.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final layout.

=================  ======================================  ============================================
View               File                                    Made by
=================  ======================================  ============================================
layout             ``sawfish_tr.gds``                      copy of the flow's merged GDS
abstract           ``sawfish_tr.lef``                      ``scripts/write_abstract.tcl``, final database
timing models      ``sawfish_tr_ss.lib``, ``_tt.lib``,     ``scripts/write_timing_view.tcl``, one
                   ``_ff.lib``                             session a corner
netlist            ``sawfish_tr.v``                        copy of the final netlist
parasitics         ``sawfish_tr.spef``                     copy of the final extraction
constraints        ``sawfish_tr.func.sdc``,                copies of ``constraints/``
                   ``sawfish_tr.shift.sdc``
pin order          ``sawfish_tr.pins``                     ``scripts/write_pin_order.tcl``, final DEF
=================  ======================================  ============================================

- Each timing model is written in a session with only its corner's cells and the SRAMs' Liberty
  loaded, because a session with several corners can give the fast model the slow corner's
  clock-to-output. The functional constraints are read without their ``set_driving_cell`` lines, or the
  clock port's driver would be counted into every arc. The derates stay in.
- The model writer leaves out the exceptions given with ``-to``, which are the bounds between clk_core and
  clk_apb. A port path that crossed between the clocks would be timed tighter in the model than in the
  block.
- One SPEF serves every corner, as in the flow's own final report.
- Both SDCs source the SDC procedures that the sign-off command installs, for ``at_mean_arrival``, which
  picks the reference register for each clock's port delays. A top without that installation must give
  its own reference.
- The pin order lists the signal ports edge by edge (west, south, east), south to north on the west and
  east edges and west to east on the south edge, with layer and centre.

``scripts/check_handoff.tcl`` then fails unless every view exists and is not empty, the abstract, each
timing model and the pin order carry exactly the RTL top's ports with their directions, the supply pins lie
on M9 alone, and M1 to M7 are obstructed over the whole block. ``make test-handoff-check`` shows it
rejecting an abstract without ``scan_out[7]`` (``tests/cases/abstract_port_missing.sed``).
