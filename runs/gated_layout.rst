Layout of release 3.1
=====================

``make gated-layout`` synthesized the RTL with all three patches with the grade's settings (39,817 cells,
8 of them the macro clock gates) and ran the flow with ``gated/config.mk``: the derivative's outline, bands,
pins, spare plan, grid, density settings and M6 reserve, the macro gates in place of the leaf-buffer copies,
no tap-table offsets, and setup and hold repair after the tree in two passes. It took about 10 minutes on
eight threads. A first full run, with the repair in one pass, was signed off in part (timing, clocks,
layout, DRC, LVS, equivalence, all passing) and was then replaced by this one, so that the hold pass's cells
could be read from the databases. The figures below are this run's.

Spares and scan
---------------

The spare stage placed 79 groups (50 uniform, 12 of them moved out of a macro keep-out, 28 dense, 1 LVT),
1,185 cells with 158 spare flops, 141.7 um2 and 2.14% of the standard cells at placement. The stitch gave
1,013 or 1,014 flops on each of the seven clk_core chains (the 36 new registers of the read filter and the
spare flops inside) and 87 on the clk_apb chain.

Gates and tree
--------------

Each gate stood in for the copy of the nearest leaf buffer, fed from that buffer's input net
(``4_1_cts.log``)::

   u_reference_bank_y.u_ram/clk behind its gate u_reference_bank_y.u_clock_gate.u_cell in place of a copy
   of clkbuf_leaf_78_u_core_clock_mux_clock_out, which stood 6.4 um from the pin, fed from
   clknet_4_5__f_u_core_clock_mux_clock_out

.. list-table:: Macro clock pins on the final layout at SS, extracted (``make gated-macro-clocks``)
   :header-rows: 1

   * - macro
     - 3.0 pin (ps)
     - 3.0 offset (ps)
     - 3.1 gate (ps)
     - 3.1 pin (ps)
     - 3.1 slew (ps)
     - 3.1 offset (ps)
   * - capture buffer X
     - 273.2
     - +8.3
     - 48.5
     - 278.6
     - 47.7
     - +17.3
   * - capture buffer Y
     - 276.9
     - +12.0
     - 49.5
     - 283.9
     - 46.4
     - +22.6
   * - reference bank X
     - 273.6
     - +8.8
     - 48.3
     - 275.4
     - 45.7
     - +14.1
   * - reference bank Y
     - 275.1
     - +10.3
     - 48.5
     - 279.2
     - 45.7
     - +17.9
   * - tap table XI
     - 239.3
     - -25.5
     - 48.7
     - 277.0
     - 45.7
     - +15.7
   * - tap table XQ
     - 244.7
     - -20.2
     - 48.4
     - 272.0
     - 45.7
     - +10.8
   * - tap table YI
     - 249.5
     - -15.4
     - 48.1
     - 273.7
     - 46.1
     - +12.4
   * - tap table YQ
     - 242.5
     - -22.4
     - 49.3
     - 279.1
     - 46.5
     - +17.9

Offsets count from the registers' mean (3.0: 264.8 ps, 3.1: 261.3 ps). The clock check (``make
gated-checks``) gives insertion and skew over every clk_core sink with the tap tables listed apart::

   corner     min (ps)   max (ps)  mean (ps)     skew  latest sink
   slow          254.0      283.9      261.3     29.9  u_capture_buffer_y.u_ram/clk
   typical       191.9      212.7      196.9     20.8  u_capture_buffer_y.u_ram/clk
   fast          157.4      174.4      162.8     17.0  u_reference_bank_y.u_ram/clk

On the tree as built, before repair, the latest sink was reference bank Y at 318.4 ps and the skew 37.0 ps
at SS. Both are within 350 ps and 80 ps.

Offsets
-------

Release 3.1 has no intentional offset. The tap tables hang on their own leaf nets through their gates and
arrive 10.7 to 17.9 ps after the registers' mean at SS, late, not early. The offset table (``make
gated-offsets``, ``doc/clock_offsets.rst``) gives the slack into and out of each table in both modes; the
smallest figures are 135.5 ps of setup into the XI table and 178.2 ps out of the YQ table at SS, and
26.4 ps of hold into the YQ table at FF, so neither setup of the read path nor hold at the inputs asks for
an offset.

Hold at the macro inputs and the gating checks
----------------------------------------------

``make gated-macro-inputs-final`` on both final layouts, extracted, with the functional constraints:

.. list-table:: Worst hold at FF into each macro's inputs, and setup at SS out of its read port (ps)
   :header-rows: 1

   * - macro
     - hold in, 3.0 (copies)
     - hold in, 3.1 (gates)
     - setup out, 3.0
     - setup out, 3.1
   * - capture buffer X
     - 21.8
     - 34.8
     - 157.9
     - 144.8
   * - capture buffer Y
     - 32.4
     - 32.2
     - 212.9
     - 202.5
   * - reference bank X
     - 22.6
     - 12.9
     - 220.4
     - 118.4
   * - reference bank Y
     - 23.3
     - 16.3
     - 219.4
     - 195.6
   * - tap table XI
     - 30.6
     - 29.3
     - 236.3
     - 193.9
   * - tap table XQ
     - 22.5
     - 32.3
     - 230.6
     - 194.0
   * - tap table YI
     - 25.2
     - 26.7
     - 292.7
     - 207.1
   * - tap table YQ
     - 24.4
     - 32.8
     - 276.8
     - 199.2

The later macro clocks cost hold at the reference banks (12.9 ps at bank X against 22.6 ps) and setup out of
every macro, and every figure stays positive. The gating check at each gate, the enable's setup at SS and
hold at FF against the gate's clock:

.. list-table:: Gating checks (ps)
   :header-rows: 1

   * - gate
     - setup at SS
     - hold at FF
   * - capture buffers X, Y
     - 430.1, 443.3
     - 133.9, 130.1
   * - reference banks X, Y
     - 444.1, 448.7
     - 128.0, 127.6
   * - tap tables XI, XQ
     - 269.0, 223.5
     - 94.8, 97.4
   * - tap tables YI, YQ
     - 161.8, 263.2
     - 134.9, 101.0

The tap-table enables, an 8-bit compare and an OR from registers beside the address pins, close with 161.8 ps
or more.

Hold buffers
------------

The hold count from the databases (``make hold-count``) takes the buffers that the post-tree repair and the
global-route repair added and that stand in the final database::

   stage              added  removed gone later  counted  area um2  added um2  added by role
   tree_repair         2312      624         44     1770     148.6      185.9  buffer 1777, logic 535
   route_repair         872       91          0      820      60.3       66.4  buffer 820, logic 52
   buffers added by the hold-repair stages 2590, 209.0 um2, 2.98% of standard-cell area (limit 8%)

The post-tree stage counts the buffers of its setup pass too (509 inserted, 471 removed), since setup and hold buffers look alike in
the databases. The database that 3.1 saves between the two passes (``4_1_setup.odb``) shows the hold pass
alone adding 1,537 buffers, and with the global-route stage's 820 that gives 2,357 buffers, 187.9 um2 and
2.68%. The setup pass also inserted 48 hold buffers of its own (``RSZ-0032`` in its log), which only the
whole-stage count includes.

Routing
-------

Global routing ended with no gcell edge over the reserve on any layer. The router's final table beside
release 3.0's (``5_1_grt.log``):

.. list-table:: Global route demand per layer (router's resource after its reserve)
   :header-rows: 1

   * - layer
     - 3.0 demand
     - 3.0 usage
     - 3.1 demand
     - 3.1 usage
     - 3.1 over
   * - M2
     - 51,326
     - 17.96%
     - 50,668
     - 17.96%
     - 0
   * - M3
     - 134,903
     - 29.96%
     - 131,784
     - 29.26%
     - 0
   * - M4
     - 105,506
     - 31.42%
     - 104,742
     - 31.19%
     - 0
   * - M5
     - 82,724
     - 20.57%
     - 82,196
     - 20.44%
     - 0
   * - M6
     - 91,007
     - 30.67%
     - 91,797
     - 30.94%
     - 0
   * - M7
     - 71,001
     - 24.91%
     - 70,946
     - 24.89%
     - 0

The router's own iterations went from 34 tracks over on 32 edges after the first pass to none. The demand map
(``make gated-congestion``, ``scripts/congestion_map.py``) puts the busiest M6 gcells over the east tap-table
column (x 56.7 to 63.0 um, y 55.0 to 60.7 um) at 1.20 times the layer's mean capacity, as in release 3.0
(1.20 at the same place), so M6's 20% reserve holds on the new netlist. The detailed router ended with no
violation.

Cells and utilization
---------------------

``check-cells``: 45,948 standard cells, 7,012.9 um2, utilization 68.9% (limit 70%), SLVT 11.10% of cells
(limit 28%; release 3.0 9.44%, the repair's setup pass swapped more cells to SLVT).

Drop
----

The sign-off's static IR analysis, at the power of the traffic window (39.76 mW), gives 1.38% on VSS and
1.24% on VDD (9.64 mV and 8.65 mV), at the north edge above the tap tables (``runs/signoff_gated.rst``).
Release 3.0 had 2.72% at capture buffer Y at its whole-run power; the buffers' Liberty power that drove the
drop there is gone, while the grid is unchanged.
