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

The ``clock_skew_ns`` of 142 ps in the third whole sign-off is the spread of scan_clk in shift at SS across
both trees, from the earliest clk_apb register pin (131.5 ps) to the latest clk_core one (273.3 ps). No scan
chain crosses between the trees, and the paths between them meet hold in shift by at least 21.2 ps at FF,
so the top needs no allowance for it.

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

Every port delay counts from the mean arrival of its clock at the block's rising-edge registers, not from
the clock pin. The delivered constraints make that mean concrete as one register clock pin for each
clock, given with ``-reference_pin``: the register whose latency is closest to the mean at SS, TT and FF
together (see Hand-off views for the pins). A port path then starts from that pin's own early or late
arrival. At SS the clk_core edge reaches the registers about 265 ps after the pin, so an input of
``chn_xi`` may arrive up to 320 ps after that, not 320 ps after the edge at the pin.

Clock uncertainty is 25 ps for setup and 8 ps for hold, and each port sees a BUFx4_ASAP7_75t_R driver and
a 4 fF load. ``core_rst_n`` must reach every reset pin within three quarters of a clk_core period and
``apb_presetn`` within three quarters of a clk_apb period.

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

``make handoff`` writes every view into ``build/handoff/`` from the final layout and then checks them.

=====================  ======================================  =========================================
View                   File                                    Made by
=====================  ======================================  =========================================
layout                 ``sawfish_tr.gds``                      copy of the flow's merged GDS
abstract               ``sawfish_tr.lef``                      ``scripts/write_abstract.tcl``, final
                                                               database
timing models, func    ``sawfish_tr_ss.lib``, ``_tt.lib``,     ``scripts/write_timing_view.tcl``, one
                       ``_ff.lib``                             session a corner, func constraints
timing models, shift   ``sawfish_tr_shift_ss.lib``,            ``scripts/write_timing_view.tcl``, one
                       ``_shift_tt.lib``, ``_shift_ff.lib``    session a corner, shift constraints
netlist                ``sawfish_tr.v``                        copy of the final netlist
parasitics             ``sawfish_tr.spef``                     copy of the final extraction
constraints            ``sawfish_tr.func.sdc``,                ``scripts/write_handoff_sdc.tcl``, final
                       ``sawfish_tr.shift.sdc``                database and SPEF
pin order              ``sawfish_tr.pins``                     ``scripts/write_pin_order.tcl``, final DEF
=====================  ======================================  =========================================

Constraints
~~~~~~~~~~~

The project's own SDCs take each clock's port reference from ``at_mean_arrival``, which the sign-off
command's SDC procedures provide and a top does not have. The delivered SDCs are written out instead:

- The generator loads the final database with its SPEF at SS, TT and FF in one session, reads the
  project's SDC with the tree marked as built, and writes what each call returned as
  ``-clock CLOCK -reference_pin [get_pins {PIN}]``. With all three corners loaded, the pin is the one
  nearest the mean at every corner at once.
- The ``source`` line and the helper calls are removed, and ``set_propagated_clock`` stands without a
  condition. Every other line is kept as it is, with the comment of each exception.
- The first lines of each file name the generator, the constraints with their commit, the database and
  SPEF with their MD5 sums, and each reference pin with its latency.

The reference pins hold for the delivered layout only. The SDCs, and the models written from them,
depend on the final database and SPEF in make, so they are made again after any layout change. On the
current final layout the pins are:

==========  ====================================================  =============  =============  =============
Clock       Reference pin                                         SS (ps)        TT (ps)        FF (ps)
==========  ====================================================  =============  =============  =============
clk_core    ``output_sample[26]$_SDFF_PP0_/CLK``                  265.2 (265.3)  200.3 (200.2)  165.4 (165.5)
clk_apb     ``u_apb_bridge.core_write_data[15]$_DFFE_PP_/CLK``    134.1 (134.0)  103.1 (103.1)  87.0 (87.1)
scan_clk    ``u_nco.phase[6]$_SDFFE_PP0P_/CLK``                   263.9 (264.0)  199.2 (199.1)  164.6 (164.6)
==========  ====================================================  =============  =============  =============

Each figure is the pin's latency midway between early and late, with the mean over the clock's rising-edge
registers in parentheses, as the generator printed them.

Timing models
~~~~~~~~~~~~~

- Each model is written in a session with only its corner's cells and the SRAMs' Liberty loaded, because
  a session with several corners can give the fast model the slow corner's clock-to-output. The delivered
  SDC of the model's mode is read without its ``set_driving_cell`` lines, or the clock port's driver would
  be counted into every arc. The derates stay in.
- The functional models have clk_core and clk_apb as clocks. The shift models have scan_clk alone, with
  arcs against it at every data port, ``scan_in`` and ``scan_out`` included. clk_core and clk_apb are held
  at 0 in shift and have no arcs there.
- Every model's cell is ``sawfish_tr``, and the library takes the file's name (``sawfish_tr_shift_ss`` and
  so on), so a top loads the models of one mode at a time.
- The model writer leaves out the exceptions given with ``-to``, which are the bounds between clk_core and
  clk_apb. A port path that crossed between the clocks would be timed tighter in the model than in the
  block.
- One SPEF serves every corner, as in the flow's own final report.

The pin order lists the signal ports edge by edge (west, south, east), south to north on the west and east
edges and west to east on the south edge, with layer and centre.

Checks
~~~~~~

``scripts/check_handoff.tcl`` fails unless every view exists and is not empty, the abstract, each timing
model and the pin order carry exactly the RTL top's ports with their directions, the supply pins lie on M9
alone, and M1 to M7 are obstructed over the whole block. Each model must also have exactly the clocks of
its mode, and the channelizer, equalizer, APB and scan data ports must have their setup and hold checks or
their clock-to-output arcs against their clock in that mode.

``scripts/check_handoff_sdc.tcl`` then reads each delivered SDC at each corner in a fresh ``sta`` session,
with the delivered netlist and SPEF, the kit's Liberty of that corner and the SRAMs' views. The session
refuses every ``source``, so an SDC that needs the sign-off procedures stops as it would at a top without
them. The check fails on any message while the netlist, the SPEF or the SDC is read, such as a name that
matches nothing, and on any finding of ``check_setup``, which covers unconstrained endpoints too.

The kit's ICG cells have their rising CLK to GCLK edge only on the arc without a condition, and OpenSTA
drops that arc once SE is held at 1. In shift, where the test enable holds SE at 1, the registers behind
``u_capture_clock_gate`` and ``u_correlator_clock_gate`` then have no clock, and ``check_setup`` found
3,768 unconstrained endpoints at SS. The check therefore reads a run-time copy of the kit's sequential
cells in which the ICGs' falling CLK to GCLK arcs lose their conditions. A top that times shift flat in
OpenSTA needs the same copy. The layout tool times these registers without it, and the shift models carry
their arcs.

On the current final layout all six sessions pass. Their worst slacks, on the flow's one SPEF rather than
the sign-off extraction, are:

=====  ==========  ==========  ==========  ==========
Mode   Corner      Setup (ps)  Hold (ps)   Result
=====  ==========  ==========  ==========  ==========
func   SS          13.7        31.3        pass
func   TT          231.6       22.7        pass
func   FF          267.6       13.4        pass
shift  SS          4721.4      31.3        pass
shift  TT          4787.2      22.7        pass
shift  FF          4823.0      13.4        pass
=====  ==========  ==========  ==========  ==========

``make test-handoff-check`` shows the checks rejecting an abstract without ``scan_out[7]``
(``tests/cases/abstract_port_missing.sed``), a shift model whose scan_clk is not marked as a clock
(``tests/cases/shift_model_scan_clk_not_clock.sed``), and a functional SDC with the ``source`` line of the
sign-off procedures put back (``tests/cases/handoff_sdc_sources_helper.sed``), each for that reason alone.
