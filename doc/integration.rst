Integration notes
=================

Sawfish-TR is hardened as one flat ASAP7 block, ``sawfish_tr``, with its eight SRAM macros inside. Every
layout figure here comes from the final layout of the layout flow at commit 3bdd571, on the outline fixed at
RTL freeze and the RTL of commit 9d12fac (``runs/closure_layout.rst``), unless it names another run.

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

Every signal pin stands at a fixed place that the block's pin plan computes, so the channelizer, the
equalizer and the top can match positions that no rebuild or ECO moves. The plan and its derivation are in
the layout flow notes, section Pins. Pins are 24 nm wide and 84 nm deep and touch the die edge. Positions
are pin centres from the die's lower-left corner, along the edge: y on the west and east edges, x on the
south edge. Within a bus, bit 0 has the lowest position. The pin order file gives every bit.

=============================================  ===  ======  ========  =====  =====  =====  =================
Ports, in order along the edge                 Dir  Width   Clock     Edge   Layer  Pitch  Position (um)
=============================================  ===  ======  ========  =====  =====  =====  =================
``chn_xq``                                     in   28      clk_core  west   M4     0.72   14.412 to 33.852
``chn_yq``                                     in   28      clk_core  west   M4     0.72   35.292 to 54.732
``chn_valid``                                  in   1       clk_core  west   M4            56.172
``chn_xi``                                     in   28      clk_core  west   M4     0.72   57.612 to 77.052
``chn_yi``                                     in   28      clk_core  west   M4     0.72   78.492 to 97.932
``eq_xq``                                      out  32      clk_core  east   M4     0.72   8.316 to 30.588
``eq_yq``                                      out  32      clk_core  east   M4     0.72   32.028 to 54.348
``eq_sym_valid``                               out  2       clk_core  east   M4     0.72   55.788, 56.508
``eq_xi``                                      out  32      clk_core  east   M4     0.72   57.948 to 80.268
``eq_yi``                                      out  32      clk_core  east   M4     0.72   81.708 to 104.028
``clk_core``                                   in   1                 south  M5            2.988
``core_rst_n``                                 in   1       async     south  M5            3.996
``scan_clk``                                   in   1                 south  M5            7.020
``scan_mode``, ``scan_en``                     in   1 each  static    south  M5     0.96   8.364, 9.324
``scan_in``                                    in   8       scan_clk  south  M5     0.96   10.284 to 17.628
``scan_out``                                   out  8       scan_clk  south  M5     0.96   19.164 to 26.508
``apb_psel``, ``apb_penable``, ``apb_pwrite``  in   1 each  clk_apb   south  M5     0.48   36.012 to 36.972
``apb_paddr``                                  in   14      clk_apb   south  M5     0.48   37.452 to 44.124
``apb_pwdata``                                 in   32      clk_apb   south  M5     0.48   44.604 to 61.308
``clk_apb``                                    in   1                 south  M5            62.364
``apb_presetn``                                in   1       async     south  M5            62.844
``apb_prdata``                                 out  32      clk_apb   south  M5     0.48   63.324 to 80.028
``apb_pready``, ``apb_pslverr``, ``apb_irq``   out  1 each  clk_apb   south  M5     0.48   80.508 to 81.468
=============================================  ===  ======  ========  =====  =====  =====  =================

On the south edge a slot that would fall under an M5 supply strap pair is skipped, so a few neighbours in
a bus stand one pitch plus a few tracks apart. The north edge has no pins. ``scan_mode`` and ``scan_en``
are static in each mode. The scan outputs are timed on scan_clk in shift and on their chain's clock
(clk_core for chains 0 to 6, clk_apb for chain 7) in functional mode. ``make check-pins`` holds the final
DEF to the plan.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. Each has seven vertical straps 1.6 um wide, from y = 2.15 to
139.33 um, at a pitch of 21.6 um. The first ``VSS`` strap starts at x = 5.36 um and the first ``VDD`` strap
at x = 7.96 um, so each pair stands 1 um apart. Below them the block's own mesh has horizontal M8 straps
of the same width and pitch, and the layout flow notes, section Power grid, give the layers down to the
rails.

Static IR drop inside the block, from these straps to the cells and SRAM pins, is 1.86% on VDD and 1.93% on
VSS (13.5 mV of 0.7 V) in the fourth whole sign-off, with the SRAM powers of the specification, so it is an
estimate. The block thus takes 1.93 points of the specification's 3%, and the top's grid, package and bumps
must keep their own drop to the block's M9 straps within the remaining 1.07 points.

The top connects to the block's supplies on these M9 straps. The abstract obstructs M1 to M8 over the whole
block, M8 because it carries the block's mesh, which the top's M8 must not cross. M9 is left open outside
the supply pins, since the block has no other M9 metal.

Clocks
------

clk_core enters at the south-west corner. Its root mux and a port buffer stand at the pin, and a
trunk of two buffers takes it to the core centre, where the tree starts. clk_apb has its own mux and tree
from its pin on the south edge. scan_clk reaches both trees through the root muxes in shift mode only.

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             253.3      190.8      157.6
clk_core, mean                      261.0      197.3      163.7
clk_core, latest sink               274.2      209.0      174.1
clk_core skew                       20.9       18.2       16.6
clk_apb, earliest sink              110.2      82.7       67.8
clk_apb, mean                       111.7      84.2       69.7
clk_apb, latest sink                113.1      85.5       71.1
==================================  =========  =========  =========

These figures are from ``make check-clock`` on the final DEF with the flow's extracted parasitics. Insertion
counts from the clk_core pin to each rising-edge register and SRAM clock pin, midway between early and
late, and the skew is taken over the same pins without the four tap tables. Those four are clocked early on
purpose, and their offsets are listed in the release notes. The specification's limits are 350 ps of
insertion and 80 ps of skew.

clk_apb has no limit in the specification. Its tree serves 95 registers by the APB pins, and its arrival at
each APB port register is part of the arcs in the timing models. A top that balances its own clocks to the
block should take the mean figures, since the port budgets count from them (Port budgets).

The ``clock_skew_ns`` of 164.6 ps in the fourth whole sign-off is the spread of scan_clk in shift at SS
across both trees, from the earliest clk_apb register pin (``apb_reset``, 108.9 ps) to the latest clk_core
one (``u_apb_bridge.result_data[10]``, 273.5 ps). No scan chain crosses between the trees, and the paths
between them meet hold in shift by at least 100.5 ps at SS, 53.2 ps at TT and 21.2 ps at FF, so the top
needs no allowance for it. Over the clk_core registers alone in func at SS the same sign-off gives a spread
of 15.7 ps.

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
muxes pass scan_clk, and the clock gates are held open by their test enable. Each mode has
its own timing models (Hand-off views), so a top loads the models of the mode that it times.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low. Each is asserted asynchronously and released through the
block's own synchronizer, and both may be asserted together and in any order. What each reset alone does is
given in the specification, section Resets. The top must hold each reset low for at least:

================  ============================================  ===============================
Reset             Minimum low time                              Reached within
================  ============================================  ===============================
``core_rst_n``    3 clk_apb + 4 clk_core periods (18.6 ns)      667 ps of the pin, every reset pin
``apb_presetn``   4 clk_apb periods (20 ns)                     3.75 ns of the pin
================  ============================================  ===============================

The minimum lengths are the specification's (section Resets, Minimum lengths). The last column is the
bound that the constraints put on each reset's paths inside the block.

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

========  ================================================  =============  =============  =============
Clock     Reference pin                                     SS (ps)        TT (ps)        FF (ps)
========  ================================================  =============  =============  =============
clk_core  ``u_input_window.window[130]$_SDFFE_PP0P_/CLK``   260.9 (261.0)  197.4 (197.3)  163.8 (163.7)
clk_apb   ``u_apb_bridge.core_address[5]$_DFFE_PP_/CLK``    111.7 (111.7)  84.2 (84.2)    69.7 (69.7)
scan_clk  ``u_input_window.delayed_word[105]$_DFF_P_/CLK``  262.2 (262.2)  197.7 (197.7)  163.6 (163.7)
========  ================================================  =============  =============  =============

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
func   SS          16.7        23.5        pass
func   TT          231.8       17.6        pass
func   FF          268.2       10.7        pass
shift  SS          4637.7      23.5        pass
shift  TT          4732.3      17.6        pass
shift  FF          4783.2      10.7        pass
=====  ==========  ==========  ==========  ==========

``make test-handoff-check`` shows the checks rejecting an abstract without ``scan_out[7]``
(``tests/cases/abstract_port_missing.sed``), a shift model whose scan_clk is not marked as a clock
(``tests/cases/shift_model_scan_clk_not_clock.sed``), and a functional SDC with the ``source`` line of the
sign-off procedures put back (``tests/cases/handoff_sdc_sources_helper.sed``), each for that reason alone.

Release 1.1
-----------

Release 1.1 adds training-aligned capture (specification, Capture with training) as an ECO on the routed
release 1.0 layout (``runs/eco_capture.rst``). Its views are made from the ECO database by the same make
rules and checks, with ``make eco-handoff``, into ``build/eco/handoff``. What changed against release 1.0:

=================  ===========================================================================================
View               Change
=================  ===========================================================================================
GDS                583 cells added and 123 removed inside the block, 1,414 nets routed anew. Outline, pins,
                   supplies and the SRAMs are unchanged.
abstract (LEF)     Unchanged, byte for byte.
pin order          Unchanged, byte for byte.
netlist            The ECO's netlist, with the four new flops and their cones. Ports are unchanged.
SPEF               Extracted again from the ECO layout.
constraints        Same lines. The clk_core reference pin moved to
                   ``u_training_correlator.accumulator[90][2]$_SDFF_PP0_/CLK`` (261.4 ps at SS, mean 261.3),
                   and the scan_clk one to ``u_input_window.input_word[88]$_DFF_P_/CLK`` (262.6 ps, mean
                   262.5), since the new sinks move the mean. The clk_apb pin is unchanged.
timing models      Written again from the ECO layout. Same ports, clocks and arcs, with the delays of the new
                   layout.
=================  ===========================================================================================

The block's ports, modes, clocks, resets, supplies and IR share are unchanged. The clk_core insertion at SS
is 274.3 ps at the latest sink (mean 261.3 ps) and its skew 20.8 ps (``make eco-checks``). The six
``sta`` sessions of the hand-off check pass on the ECO views, with worst setup and hold of 10.5 and 24.0 ps
(func, SS), 230.0 and 17.9 ps (func, TT) and 266.7 and 10.9 ps (func, FF), and the same hold in shift.

Release 2.0
-----------

Release 2.0 is the 1,200 MHz grade (specification, The 1,200 MHz grade): the release 1.1 function laid out
again from synthesis with clk_core at 833 ps (``runs/grade_trials.rst``, ``runs/signoff_1200.rst``). Its
views are made from the grade's final layout by the same make rules and checks, with ``make
grade-handoff``, into ``build/grade_1200/handoff``. A hub changes the clock and the views, and nothing at
the pins:

=================  ===========================================================================================
View               Change against release 1.1
=================  ===========================================================================================
GDS                A new layout inside the same outline: 46,122 cells, the same SRAM places, grid and pins.
abstract (LEF)     Unchanged, byte for byte (``make grade-handoff`` compares it).
pin order          Unchanged, byte for byte (``make grade-handoff``), and every pin of the final DEF equals
                   release 1.1's (``make grade-pins-equal``).
netlist            The grade's netlist. Ports are unchanged.
SPEF               Extracted from the grade's layout.
constraints        clk_core at 833 ps (``set clk_core_period 833`` at the top of the functional SDC), with the
                   bounds that follow from the period: scan ports and ``core_rst_n`` at 208.25 ps, the reset
                   bound at 625 ps and the crossings at 833 ps. The reference pins are
                   ``u_register_file.reference_staging[15]$_DFFE_PP_/CLK`` for clk_core (261.8 ps at SS,
                   mean 262.0), ``u_apb_bridge.core_write_data[0]$_DFFE_PP_/CLK`` for clk_apb (254.3 ps, mean
                   254.4) and ``u_register_file.core_read_data[3]$_DFFE_PP_/CLK`` for scan_clk (265.0 ps,
                   mean 265.1).
timing models      Written from the grade's layout. Same ports, clocks and arcs, with the grade's delays.
=================  ===========================================================================================

The ports, modes, resets and supplies are unchanged. The core reset's minimum length follows the clocks:
3 clk_apb and 4 clk_core periods are 18.3 ns at 833 ps.

Insertion delay from the pin, from ``make check-clock`` on the grade's final layout:

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             254.4      193.0      157.5
clk_core, mean                      262.0      198.8      165.5
clk_core, latest sink               284.5      216.4      179.7
clk_core skew                       30.1       23.4       22.2
clk_apb, earliest sink              253.4      180.0      138.9
clk_apb, mean                       254.4      181.2      140.2
clk_apb, latest sink                255.2      181.8      140.9
==================================  =========  =========  =========

The clk_apb tree starts with six delay buffers after its mux, which bring its insertion up to the clk_core
tree's, so that in shift mode scan_clk reaches both trees together and the crossing paths need no hold
padding. clk_apb has no insertion limit in the specification, and the APB port budgets count from its mean
arrival, so the block's APB timing at the pins is as before. A top that balances its own APB flops against
the block's must take the new clk_apb insertion, which the timing models carry in their arcs. The
``clock_skew_ns`` of the sign-off, the spread of scan_clk over both trees in shift at SS, falls from
165.1 ps to 34.9 ps.

Static IR drop inside the block is 2.06% on VSS and 1.99% on VDD, with the grade's SRAM figures, so the
block takes 2.06 points of the specification's 3% and the top must keep its own drop to the block's M9
straps within 0.94 points. That is 0.13 points less than for releases 1.0 and 1.1. The six ``sta``
sessions of the hand-off check pass on the grade's views, with worst setup and hold of 17.5 and 27.4 ps
(func, SS), 203.8 and 23.8 ps (func, TT) and 238.5 and 15.2 ps (func, FF), and the same hold in shift.

Release 2.1
-----------

Release 2.1 is the grade with the insert interrupt (specification, The insert interrupt), made as a
metal-only change. Its base is the routed grade with spare cells in free sites, and the change itself
rewires 19 of those spares and routes 42 nets again on M2 to M7. Every cell of the grade keeps its place
and size, and the ECO adds, removes, moves and resizes none, so a hub that has masks of the spare base can
take release 2.1 on its metal and via layers alone (release notes, Release 2.1, lists the layers that
differ). The views are made from the ECO's final layout by the same rules and checks, with ``make
insert-handoff``, into ``build/insert/handoff``. A hub changes the views, the ID it expects and its
interrupt handler, and nothing at the pins:

=================  ===========================================================================================
View               Change against release 2.0
=================  ===========================================================================================
GDS                The spare base (1,117 spare and tie cells and 12 scan-link buffers added to the grade in
                   free sites) with the ECO's wiring. Same SRAM places, grid and pins.
abstract (LEF)     Unchanged, byte for byte (``make insert-handoff`` compares it with the grade's).
pin order          Unchanged, byte for byte (``make insert-handoff``), and every pin of the final DEF equals
                   the grade's (``make insert-checks``).
netlist            The ECO's netlist. Ports are unchanged. The two spare flops of the change keep their spare
                   names (``spare_g52_flop1`` holds IRQ_STATUS.insert and ``spare_g53_flop0``
                   IRQ_ENABLE.insert), as do the 17 spare gates.
SPEF               Extracted from the ECO's layout.
constraints        Those of the grade. The reference pins are ``u_apb_bridge.result_data[19]$_DFFE_PP_/CLK``
                   for clk_core (262.7 ps at SS, mean 262.6), ``u_apb_bridge.core_address[9]$_DFFE_PP_/CLK``
                   for clk_apb (254.4 ps, mean 254.5) and
                   ``u_register_file.reference_staging[19]$_DFFE_PP_/CLK`` for scan_clk (265.7 ps, mean
                   265.8). The first views of release 2.1 named ``spare_g55_flop0/CLK`` for clk_core, a spare
                   flop that a later metal change could rewire, so a reference pin is now always a functional
                   register.
timing models      Written from the ECO's layout. Same ports, clocks and arcs, with the ECO's delays.
=================  ===========================================================================================

The scan chains are longer by the spare flops at their tails: 1,003, 1,016, 1,005, 1,009, 1,001, 1,001 and
991 flops on the seven clk_core chains, and 87 on the clk_apb chain as before. A tester's patterns for the
grade do not fit release 2.1's chains. The spare flops load zero in capture, so they shift out as ones
through their inverting outputs.

Firmware that runs on release 2.1 reads ID[15:0] = 0x0002. It may enable IRQ_STATUS.insert for a wake-up
on the first insert, and must then clear IRQ_ENABLE.insert in its handler, since at 100 ppm inserts come
about every 5,000 cycles. Firmware that leaves IRQ_ENABLE at its reset value sees the interrupt output of
release 2.0.

Insertion delay from the pin, from ``make insert-checks`` on the ECO's final layout, with the spare flops
on their leaves:

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             254.8      193.2      157.7
clk_core, mean                      262.7      199.4      166.0
clk_core, latest sink               284.9      216.7      180.0
clk_core skew                       30.0       23.4       22.3
clk_apb, mean                       254.5      181.3      140.3
==================================  =========  =========  =========

The six ``sta`` sessions of the hand-off check pass on release 2.1's views, with worst setup and hold of
16.0 and 33.3 ps (func, SS), 203.3 and 21.2 ps (func, TT) and 238.2 and 11.0 ps (func, FF).

Release 3.0
-----------

Release 3.0 is the compact derivative (specification, The compact derivative): the release 2.1 function,
ID 0x53540002, laid out again from synthesis at 0.833 ns on a die of 128.52 by 128.52 um (16,517 um2)
instead of 141.48 by 141.48 um. Its clocks, modes, ports, budgets and limits are the grade's. A hub that
moves from release 2.1 to 3.0 changes the slot's size and the pin positions, and nothing else at the
boundary:

- Every pin stays on its edge and in its order along that edge (``make compact-handoff`` compares the pin
  order file with release 2.0's, edge by edge). The west and east pins keep their positions and pitch, since
  both edges are still centred on the tables' joint at 56.17 um.
- The south pins move west: ``clk_core`` and ``core_rst_n`` stay at 2.99 and 4.00 um, the test ports run at
  0.48 um from 7.02 to 16.67 um, and APB from 17.48 to 63.32 um. The pin order file gives every bit.
- The supply pins are the grid's M9 straps at the same pitch, on the smaller die.
- Firmware and the ID are those of release 2.1.

The views are made by the same rules and checks, with ``make compact-handoff``, into
``build/compact/handoff``:

=================  ===========================================================================================
View               Change against release 2.1
=================  ===========================================================================================
GDS                A new layout: 46,389 cells with 77 spare groups placed from the start, on the compact die.
abstract (LEF)     The smaller outline and the new pin positions; the same ports.
pin order          The same edges and order as release 2.0; new positions on the south edge.
netlist            From the derivative's layout. Ports are unchanged; the spare cells are named
                   ``spare_gNN_*`` as in release 2.1, and the spare flops sit inside the chains.
SPEF               Extracted from the derivative's layout.
constraints        Those of the grade. The reference pins are ``u_interpolator_yi.product[3][1][5]$_DFF_P_/CLK``
                   for clk_core (264.8 ps at SS, mean 264.8), ``u_apb_bridge.core_address[5]$_DFFE_PP_/CLK``
                   for clk_apb (274.6 ps, mean 274.6) and ``u_interpolator_yq.tap_sum[1][7]$_DFF_P_/CLK`` for
                   scan_clk (268.6 ps, mean 268.7).
timing models      Written from the derivative's layout, one corner a session. Same ports, clocks and arcs.
=================  ===========================================================================================

The scan chains hold 1,007 or 1,008 flops on each of the seven clk_core chains, spare flops included, and 87
on the clk_apb chain. Spare groups sit on a 15 um grid, 8 um over the register file, the NCO, the loop filter
and capture control, with one LVT group beside the read multiplexer, for later metal-only changes as in
release 2.1.

Insertion delay from the pin, from ``make compact-checks`` on the final layout:

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             259.5      195.3      160.4
clk_core, mean                      264.8      200.0      165.7
clk_core, latest sink               276.9      209.7      173.5
clk_core skew                       17.3       14.3       13.1
clk_apb, mean                       274.6      195.3      150.9
==================================  =========  =========  =========

The six ``sta`` sessions of the hand-off check pass on the derivative's views, with worst setup and hold of
10.8 and 26.9 ps (func, SS), 198.8 and 21.9 ps (func, TT) and 236.9 and 13.1 ps (func, FF).

Release 4.0
-----------

Release 4.0 is the 1,333 MHz grade of release 3.2: the same function at the ports, cycle for cycle, with
clk_core at 0.750 ns, retimed within its stages (specification, The 1,333 MHz grade). It is laid out again
from synthesis at 0.750 ns on release 3.2's slot. At the boundary:

- The outline, every pin's position and the pin order are those of release 3.2 (the sign-off's frozen check
  against release 3.2's routed layout, and ``make grade-1333-handoff`` against release 3.2's pin order and
  abstract, which the new abstract equals).
- The ports, the register map and the ID (0x53540003) are unchanged, and each access acts at release 3.2's
  clk_core edge (interface, Release 4.0). With clk_core faster, a transfer that crosses takes the same number
  of clk_core edges and the same or fewer clk_apb cycles.
- clk_core's period in the constraints is 0.750 ns, and every bound that follows from it (the scan-port and
  reset budgets and the bound of 750 ps on the crossings) follows. clk_apb, scan_clk, the modes and the port
  budgets in ps are release 3.2's.
- A top that simulates the block with clk_apb at 5 ns should not run clk_core at exactly 0.750 ns, whose
  edges meet clk_apb's at three phases only. The project's benches run it at 0.746 ns.
- The register files are reached on M4 from outside the macro, as in release 3.2. The router now reads the
  kit's own abstract, and the floorplan makes M4 and V4 obstructions over each register file in the
  database after the power grid. The flow removes them when it writes the final database, so the views and
  the sign-off read the kit's abstract alone.

The views are made by the same rules and checks, with ``make grade-1333-handoff``, into
``build/grade_1333/handoff``:

=================  ===========================================================================================
View               Change against release 3.2
=================  ===========================================================================================
GDS                A new layout on the same slot with the same macro places, orientations and gates, 82
                   spare groups and 47,897 standard cells.
abstract (LEF)     Equal to release 3.2's.
pin order          The same.
netlist            From release 4.0's layout. Ports are unchanged. The interpolators' ``coefficient``,
                   ``product`` and ``tap_sum`` registers give way to the recoded digits, the carry-save rows
                   and ``scaled``, and the detector's ``error`` to ``proportional_error`` and
                   ``integral_error``.
SPEF               Extracted from release 4.0's layout.
constraints        At 0.750 ns. The reference pin of clk_core and scan_clk is
                   ``u_register_file.core_read_data[12]$_DFFE_PP_/CLK``.
timing models      Written from release 4.0's layout, one corner a session, in both modes. Same ports,
                   clocks and arcs.
=================  ===========================================================================================

The scan chains hold 992 or 993 flops on each of the seven clk_core chains and 101 on the clk_apb chain.

Insertion delay from the pin, from ``make grade-1333-checks`` on the final layout, to every register and
macro clock pin through the gates:

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             253.5      192.1      159.5
clk_core, mean                      261.8      197.9      164.3
clk_core, latest sink               281.1      213.4      177.4
clk_core skew                       27.7       21.3       18.0
clk_apb, mean                       272.4      194.4      150.9
clk_apb, latest sink                299.2      214.0      166.5
clk_apb skew                        30.9       24.0       20.4
==================================  =========  =========  =========

The latest clk_core sink is reference bank Y's clock pin behind its gate, and the latest clk_apb sink the
east register file's read clock pin. No tap-table clock is taken early (no offsets). The six ``sta``
sessions of the hand-off check pass on release 4.0's views, with worst setup and hold of 7.6 and 27.0 ps
(func, SS), 162.4 and 17.7 ps (func, TT) and 198.8 and 9.7 ps (func, FF).

Release 3.2
-----------

Release 3.2 is release 3.1 with each capture buffer on a two-port register file (fakeregfile_128x64),
written on clk_core by capture and read on clk_apb by the APB slave (specification, Two-clock capture
buffers). It is laid out again from synthesis at 0.833 ns on release 3.1's slot. At the boundary:

- The outline, every pin's position and the pin order are those of release 3.1 (the sign-off's frozen check
  against release 3.1's routed layout, and ``make two-clock-handoff`` against release 2.0's pin order).
- The ports are unchanged. The ID is 0x53540003, so firmware can tell release 3.2. A capture-buffer read
  takes three clk_apb cycles and fails at once with ``apb_pslverr`` while a capture is armed or running,
  where release 3.1 waited (interface, Release 3.2). Firmware reads the buffers after CAPTURE_CONTROL shows
  done.
- After scan shift, a core reset and a reload of the tap tables are still required, and the capture
  buffers' contents are undefined.
- The hub carries a crossing through each register file, from its write port on clk_core to its read port
  on clk_apb. The sign-off's crossing check does not look inside a macro, so that crossing rests on the
  design's quiet level and its synchronizer and on the bench (specification, Two-clock capture buffers,
  Crossing). A top that runs its own crossing analysis should list it the same way.
- The register files are fakeregfile_128x64 from the kit: abstract ``lef/fakeregfile_128x64.lef`` and
  typical-only Liberty ``lib/NLDM/fakeregfile_128x64.lib`` of the platform. The kit has no layout for them,
  so the GDS holds an empty cell of that name for each, as for the SRAMs. The router reads a copy of the
  abstract with M4 obstructed over the whole macro (flow notes, Two-clock release), and the views below
  were written with the kit's own abstract and Liberty.

The views are made by the same rules and checks, with ``make two-clock-handoff``, into
``build/two_clock/handoff``:

=================  ===========================================================================================
View               Change against release 3.1
=================  ===========================================================================================
GDS                A new layout on the same slot, with ten macro clock gates at the macro pins, the two
                   register files facing each other at the ends of the capture slot, 75 spare groups and
                   47,634 standard cells.
abstract (LEF)     The same outline, pins and ports.
pin order          The same.
netlist            From release 3.2's layout. Ports are unchanged; the register files are
                   ``u_capture_buffer_x.u_ram`` and ``u_capture_buffer_y.u_ram``, with their gates
                   ``u_capture_buffer_*.u_write_clock_gate.u_cell`` (clk_core) and
                   ``u_capture_buffer_*.u_read_clock_gate.u_cell`` (clk_apb), ICGx5, SLVT.
SPEF               Extracted from release 3.2's layout.
constraints        Those of the grade. The reference pins are ``u_capture_control.held_y[3]$_DFFE_PP_/CLK``
                   for clk_core and scan_clk (269.6 and 272.7 ps at SS, means 269.5 and 272.7) and
                   ``u_apb_bridge.register_read_data[30]$_SDFF_PP0_/CLK`` for clk_apb (278.6 ps, mean
                   278.8).
timing models      Written from release 3.2's layout, one corner a session, with the register file's
                   Liberty. Same ports, clocks and arcs; ``apb_prdata`` now has a path from clk_apb
                   through the register files' read port.
=================  ===========================================================================================

The scan chains hold 1,010 or 1,011 flops on each of the seven clk_core chains and 101 on the clk_apb chain,
which now holds the read pipeline.

Insertion delay from the pin, from ``make two-clock-checks`` on the final layout, to every register and
macro clock pin through the gates, the tap tables included (the clk_core figures from its run in the whole
``make signoff`` of commit 59a7e3e, ``runs/release.rst``; the latest sink at SS is tap table YQ's clock pin):

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             263.8      197.9      161.8
clk_core, mean                      269.5      203.2      168.0
clk_core, latest sink               294.4      221.6      182.5
clk_core skew                       30.6       23.6       20.7
clk_apb, mean                       278.8      198.7      154.0
clk_apb, latest sink                305.6      218.4      169.6
clk_apb skew                        30.0       22.6       18.7
==================================  =========  =========  =========

The latest clk_apb sink is the west register file's read clock pin behind its gate. The six ``sta``
sessions of the hand-off check pass on release 3.2's views, with worst setup and hold of 11.3 and 28.8 ps
(func, SS), 197.4 and 21.9 ps (func, TT) and 235.3 and 11.6 ps (func, FF).

Release 3.1
-----------

Release 3.1 is the release 3.0 function with each SRAM clock gated and the tap-table reads suppressed while
the address holds (specification, Gated SRAM clocks and tap-table reads). It is laid out again from
synthesis at 0.833 ns on release 3.0's slot, and a hub that takes it in place of release 3.0 changes
nothing at the boundary:

- The outline, every pin's position and the pin order are those of release 3.0 (the sign-off's frozen check
  against release 3.0's routed DEF, and ``make gated-handoff`` against release 2.0's pin order).
- The ports, the ID 0x53540002, the registers and every cycle at the ports are release 3.0's, so firmware
  can't tell release 3.1 from 3.0.
- After scan shift, a core reset and a reload of the tap tables are required before functional use, since
  shift leaves the new valid bits and last-read addresses at the pattern's values.
- Power in traffic is 39.76 mW against 61.43 mW, and the static drop at that power is 1.38% (estimates;
  release notes, Release 3.1). A top that budgets the slice's supply from release 3.0's figures keeps
  its margin.

The views are made by the same rules and checks, with ``make gated-handoff``, into ``build/gated/handoff``:

=================  ===========================================================================================
View               Change against release 3.0
=================  ===========================================================================================
GDS                A new layout on the same slot, with eight macro clock gates at the macro pins, 79 spare
                   groups and 45,948 standard cells.
abstract (LEF)     The same outline, pins and ports.
pin order          The same.
netlist            From release 3.1's layout. Ports are unchanged; the gates are
                   ``u_*.u_clock_gate.u_cell`` (ICGx5, SLVT), and the read filter's 36 registers sit in the
                   chains.
SPEF               Extracted from release 3.1's layout.
constraints        Those of the grade. The reference pins are ``u_nco.address_offset[9]$_DFF_P_/CLK`` for
                   clk_core (261.2 ps at SS, mean 261.3), ``u_apb_bridge.apb_prdata[0]$_SDFF_PP0_/CLK`` for
                   clk_apb (270.8 ps, mean 270.8) and ``u_input_window.window_word[23]$_DFF_P_/CLK`` for
                   scan_clk (264.2 ps, mean 264.2).
timing models      Written from release 3.1's layout, one corner a session. Same ports, clocks and arcs.
=================  ===========================================================================================

The scan chains hold 1,013 or 1,014 flops on each of the seven clk_core chains and 87 on the clk_apb chain.

Insertion delay from the pin, from ``make gated-checks`` on the final layout:

==================================  =========  =========  =========
Insertion delay from the pin        SS (ps)    TT (ps)    FF (ps)
==================================  =========  =========  =========
clk_core, earliest sink             254.0      191.9      157.4
clk_core, mean                      261.3      196.9      162.8
clk_core, latest sink               283.9      212.7      174.4
clk_core skew                       29.9       20.8       17.0
clk_apb, mean                       270.8      192.7      149.0
==================================  =========  =========  =========

The latest sinks are now the macro clock pins, behind their gates. The six ``sta`` sessions of the hand-off
check pass on release 3.1's views, with worst setup and hold of 14.0 and 31.7 ps (func, SS), 201.1 and
19.3 ps (func, TT) and 239.0 and 11.6 ps (func, FF).
