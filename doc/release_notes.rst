Release notes
=============

This release of Sawfish-TR is the flat ASAP7 block ``sawfish_tr`` as routed by the flow at commit 7b4fd01,
on the RTL of commit 9d12fac. It is signed off (see the last section).

Delivered
---------

``make handoff`` builds every view from the final layout into ``build/handoff/`` and checks them. The
integration notes give the outline, pins, supplies, clocks, budgets and modes, and how each view is made.

- ``sawfish_tr.gds``, the merged layout, with empty SRAM cells
- ``sawfish_tr.lef``, the abstract, with signal pins on M4 and M5 and supply pins on M9
- ``sawfish_tr_ss.lib``, ``sawfish_tr_tt.lib`` and ``sawfish_tr_ff.lib``, functional-mode timing models
- ``sawfish_tr.v``, the final netlist with the scan chains stitched
- ``sawfish_tr.spef``, the final extracted parasitics
- ``sawfish_tr.func.sdc`` and ``sawfish_tr.shift.sdc``, the constraints of both modes
- ``sawfish_tr.pins``, the pin order by edge, with layer and centre

Figures through the SRAMs rest on their typical-only views and are estimates.

Layout
------

===========================================  ==========================  =====================
Item                                         Final layout                Limit
===========================================  ==========================  =====================
Standard cells (without fill, decap, taps)   45,603
Standard-cell area                           6,843.4 um2
Utilization                                  55.7%                       65% (routability)
Hold buffers                                 2,993 cells, 254.3 um2,     under 8% of cell area
                                             3.72% of cell area
SLVT cells                                   6,275, 13.76% of cells      at most 28%
===========================================  ==========================  =====================

These are from ``make check-cells`` on the final DEF, which holds 104,403 components with the fill, decap
and tap cells and the eight SRAM macros.

Intentional clock offsets
-------------------------

The clk_core tree is balanced, and only the four tap-table clock pins are offset. Each is fed from one tree
level above the leaf of the registers beside it, which moves hold margin into the paths to the table inputs.
An offset counts from the mean arrival at the balanced registers and SRAM pins, and a negative one is early.

======================  ============================================  =========  =========  =========
Clock pin               Path that needs it                            SS (ps)    TT (ps)    FF (ps)
======================  ============================================  =========  =========  =========
u_tap_table_xi.u_ram    hold at the table inputs (50 ps at each pin)  -20.7      -15.9      -13.8
u_tap_table_xq.u_ram    hold at the table inputs                      -9.8       -8.6       -8.5
u_tap_table_yi.u_ram    hold at the table inputs                      -16.5      -12.2      -10.3
u_tap_table_yq.u_ram    hold at the table inputs                      -15.5      -11.7      -10.0
======================  ============================================  =========  =========  =========

Every offset is under the specification's limit of 100 ps. The figures are from ``make check-clock`` on the
final layout of the flow at commit 7b4fd01 with its extracted parasitics, and the reason for each offset is
in the notes on intentional clock offsets.

Sign-off
--------

The whole sign-off of this layout gave SIGNOFF PASS in both modes at every corner, with setup slack of
+17.8 ps at SS and hold slack of +13.3 ps at FF (``runs/signoff_third.rst``). The open items and known
weaknesses are listed in the README.
