Sawfish-TR release notes
========================

Release 1.1
-----------

Release 1.1 adds training-aligned capture (specification, Capture with training): a training arm with
TRAIN_CONTROL.capture at 1 also arms capture two clk_core edges after the correlator, so the capture
buffers hold exactly the symbols that the correlator counts, and CAPTURE_CONTROL.from_training tells
firmware which arm capture took. Firmware can then correlate one training block against all four
components in software, where release 1.0 needs up to four blocks.

The change is an ECO on the routed release 1.0 layout, which ``make`` still rebuilds byte for byte. The RTL,
model and bench changes are the patch ``eco/capture_training.patch``, applied to a copy, and
``eco/capture_eco.tcl`` edits the release 1.0 database (``runs/eco_capture.rst``).

Commits: RTL frozen at 9d12fac (release 1.0), the patch's RTL part at 827aad8 and its model and bench part at
5b32391, the ECO script at 1e73e39 (its make rules completed at 662540e), and the recorded ECO sign-off in
``runs/signoff.csv`` at 5b32391. The ECO added 583 cells and removed 123, moved or resized no release 1.0
cell, and routed 1,414 nets again. Pins, pin order, outline, placement and the clock tree are those of
release 1.0 apart from the four new flops on the ungated clk_core tree and the removed cells.

===================  ==================================  =================================
Item                 ECO sign-off (``signoff_eco``)      Limit
===================  ==================================  =================================
Setup at SS          +20.7 ps (func), +4.63 ns (shift)   0, at 889 ps with 5% OCV and 25 ps
Hold at SS and FF    +24.1 ps at SS, +11.0 ps at FF      0, with 8 ps of uncertainty
clk_core insertion   274.3 ps latest, 261.3 ps mean      350 ps (``make eco-checks``)
clk_core skew        20.8 ps at SS                       80 ps (``make eco-checks``)
Hold buffers         4.21% of cell area                  under 8%
SLVT cells           10.75% of cells                     at most 28%
Static IR drop       1.93% (estimate)                    3%
Router and DRC       0 violations                        no error beyond a stock block's
===================  ==================================  =================================

The intentional clock offsets are those of release 1.0, on the same tap-table clock pins, at 14.0, 21.1, 16.0
and 9.0 ps early at SS for XI, XQ, YI and YQ. The hold-buffer share is 4.21% of the standard-cell area.

The hand-off views of release 1.1 are made from the ECO database by ``make eco-handoff`` into
``build/eco/handoff``. The abstract and the pin order are byte for byte those of release 1.0. The integration
notes (Release 1.1) say what changed in each view.

SRAM power
~~~~~~~~~~

The power check gives 49.17 mW on test=workload at TT, of which 40.2 mW is in the eight SRAMs. Its table
of instances gives each SRAM 3.15 mW from the abstract Liberty models at the workload's activity (the same
for all three macro types), 25.2 mW in all. The specification's SRAM powers for IR analysis (1.5 mW per 256x32, 2.5 mW per 256x64 and 2.0 mW per
128x64, 15 mW in all) are added to each instance, as the sign-off command's description of
``power.macro_mw`` says, which makes the 40.2 mW. By the same description the IR check works at the power
of the power check, so both count both parts, and the drop of 1.93% rests on 40.2 mW of SRAM power. No run
took the IR drop on the specification's figures alone. Both parts rest on the abstract SRAM models, so power
and drop are estimates.

Release 1.0
-----------

Release 1.0 of Sawfish-TR is the flat ASAP7 block ``sawfish_tr`` on the RTL of commit 9d12fac, laid out by
the layout flow of commit 3bdd571 on the outline fixed at RTL freeze (141.48 um square die). Its recorded
whole sign-off is ``signoff_fourth`` (``runs/signoff_fourth.rst``), whose figures were committed to
``runs/signoff.csv`` in commit 319b8ee, and which gave SIGNOFF PASS in both modes at every corner. The release run with the release bars passed in the working
checkout, and ``make signoff`` from a clean checkout rebuilt the same layout byte for byte and passed in 18
minutes (``runs/release.rst``).

Delivered
~~~~~~~~~

``make handoff`` builds every view from the final layout into ``build/handoff/`` and checks them. The
integration notes give the outline, the pin plan, supplies, clocks, budgets, resets and modes, and how each
view is made.

- ``sawfish_tr.gds``, the merged layout, with empty SRAM cells
- ``sawfish_tr.lef``, the abstract, with signal pins on M4 and M5 and supply pins on M9
- ``sawfish_tr_ss.lib``, ``sawfish_tr_tt.lib`` and ``sawfish_tr_ff.lib``, functional-mode timing models
- ``sawfish_tr_shift_ss.lib``, ``sawfish_tr_shift_tt.lib`` and ``sawfish_tr_shift_ff.lib``, shift-mode
  timing models on scan_clk
- ``sawfish_tr.v``, the final netlist with the scan chains stitched
- ``sawfish_tr.spef``, the final extracted parasitics
- ``sawfish_tr.func.sdc`` and ``sawfish_tr.shift.sdc``, the constraints of both modes, generated for this
  layout with explicit port reference pins, so that they read without the sign-off procedures
- ``sawfish_tr.pins``, the pin order by edge, with layer and centre

Figures through the SRAMs rest on their typical-only views and are estimates: the arcs through the SRAMs
in the timing models, setup and hold at their pins, power (40.2 of 49.2 mW) and IR drop (1.93%).

Layout
~~~~~~

===========================================  ==========================  =====================
Item                                         Final layout                Limit
===========================================  ==========================  =====================
Standard cells (without fill, decap, taps)   46,493
Standard-cell area                           6,947.9 um2
Utilization                                  56.2%                       65% (routability)
Hold buffers                                 3,572 cells, 293.1 um2,     under 8% of cell area
                                             4.22% of cell area
SLVT cells                                   5,002, 10.76% of cells      at most 28%
Die area                                     20,016.6 um2                at most 20,017 um2
===========================================  ==========================  =====================

These are from ``make check-cells`` on the final DEF and from the fourth whole sign-off (die area).

Intentional clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_core tree is balanced, and only the four tap-table clock pins are offset. Each is fed from one tree
level above the leaf of the registers beside it, which moves hold margin into the paths to the table inputs.
An offset counts from the mean arrival at the balanced registers and SRAM pins, and a negative one is early.

======================  ===============================================  =========  =========  =========
Clock pin               Path that needs it                               SS (ps)    TT (ps)    FF (ps)
======================  ===============================================  =========  =========  =========
u_tap_table_xi.u_ram    hold (50 ps) at the table's address, write       -13.8      -12.0      -11.5
                        enable and write data, from ``u_nco`` and
                        ``u_register_file``
u_tap_table_xq.u_ram    the same at the XQ table                         -20.9      -15.9      -13.6
u_tap_table_yi.u_ram    the same at the YI table                         -15.8      -11.8      -10.5
u_tap_table_yq.u_ram    the same at the YQ table                         -8.8       -7.0       -6.6
======================  ===============================================  =========  =========  =========

Every offset is under the specification's limit of 100 ps. The figures are from ``make check-clock`` on the
final layout with its extracted parasitics, and the reason for each offset is in the notes on intentional
clock offsets.

Sign-off
~~~~~~~~

===================  ==================================  =================================
Item                 Fourth whole sign-off               Limit
===================  ==================================  =================================
Setup at SS          +25.2 ps (func), +4.64 ns (shift)   0, at 889 ps with 5% OCV and 25 ps
Hold at SS and FF    +23.5 ps at SS, +10.7 ps at FF      0, with 8 ps of uncertainty
clk_core insertion   274.2 ps latest, 261.0 ps mean      350 ps (``make check-clock``)
clk_core skew        20.9 ps at SS                       80 ps (``make check-clock``)
Static IR drop       1.93% (estimate)                    3%
Router and DRC       0 violations                        no error beyond a stock block's
===================  ==================================  =================================

The open items and known weaknesses are listed in the README.
