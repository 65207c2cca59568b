Release notes
=============

This release of Sawfish-TR is the flat ASAP7 block ``sawfish_tr`` as routed by the flow at commit abba3e8,
on the RTL of commit 9d12fac. It has not been signed off yet (see the last section).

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
Standard cells (without fill, decap, taps)   45,381
Standard-cell area                           6,843.9 um2
Utilization                                  56.1%                       65% (routability)
Hold buffers                                 2,955 cells, 241.3 um2,     under 8% of cell area
                                             3.53% of cell area
SLVT cells                                   4,652, 10.25% of cells      at most 28%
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
u_tap_table_xi.u_ram    hold at the table inputs (50 ps at each pin)  -36.0      -26.0      -20.9
u_tap_table_xq.u_ram    hold at the table inputs                      -28.0      -19.6      -15.4
u_tap_table_yi.u_ram    hold at the table inputs                      -32.5      -24.3      -20.4
u_tap_table_yq.u_ram    hold at the table inputs                      -21.2      -16.0      -13.6
======================  ============================================  =========  =========  =========

Every offset is under the specification's limit of 100 ps. The figures are from ``make check-clock`` on the
final layout of the flow at commit abba3e8 with its extracted parasitics, and the reason for each offset is
in the notes on intentional clock offsets.

Not signed off yet
------------------

The whole sign-off has not yet passed on this layout, so these views come from the best routed database
and not from a signed-off one. Every check that still misses stands in ``signoff/pending`` with its figure,
and the run records in ``runs/`` give the causes found so far.
