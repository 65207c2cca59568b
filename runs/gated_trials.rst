Clock-tree trial of release 3.1
===============================

Release 3.1 gives each SRAM macro its own clock gate (``macro_clock_gate``, an ICGx5 with its test enable on
``scan_en``). In release 3.0 the flow took every macro clock pin off the tree before the tree was built and
hung it afterwards on a copy of the nearest leaf buffer, fed from that buffer's input net, or one level up
for the tap tables (the offsets). In release 3.1 the clock step takes the gate's clock input off the tree
instead, keeps the gate-to-macro net away from the builder, and after the tree connects the gate where the
copy would have gone and places it at the macro pin. The step stops unless every gate drives exactly one
macro clock pin (``flow/clock_tree.tcl``, ``flow/post_cts.tcl``, messages FLW-0926, FLW-0931 and FLW-0933).

``make gated-trial`` builds the tree on the release 3.1 placement without tap-table offsets
(``TAP_TABLE_CLOCK_LEVELS=0``) and reads each macro clock pin on the tree as built, before repair, at the
three corners (``scripts/report_macro_clocks.tcl``), beside release 3.0's tree at the same stage. The
cells that the post-tree repair added on the way into each macro come from ``make gated-macro-inputs``
(``scripts/report_macro_inputs.tcl``), which compares the repaired database with the one before repair.
All figures are at SS with placement parasitics unless marked.

First trial: the RTL's gate
---------------------------

With the RVT ICGx5 of the RTL, the stage from the leaf net to the macro pin took 77 to 82 ps at SS,
against 39 to 48 ps for release 3.0's SLVT copies, and the slew at the pins was 65 ps::

   u_reference_bank_y.u_ram   ICGx5_ASAP7_75t_R   clknet_4_5__f_u_core_clock_mux_clock_out   slow   268.0   350.2   82.2   64.66   60.2

The reference bank Y reached 350.2 ps, over the 350 ps insertion limit, and every macro stood 46 to 60 ps
after the registers' mean (290.0 ps). The tree's leaf buffers are SLVT, so the flow now swaps each macro
gate to its SLVT twin when it takes the gate off the tree (``MACRO_CLOCK_GATE_CELL`` in
``gated/config.mk``). The function and pins are the same, and the equivalence proof of the final netlist
covers the swap.

Second trial: the SLVT gate
---------------------------

.. list-table:: Macro clock pins on the tree as built, at SS
   :header-rows: 1

   * - macro
     - 3.0 cell
     - 3.0 stage (ps)
     - 3.0 pin (ps)
     - 3.0 offset (ps)
     - 3.1 stage (ps)
     - 3.1 pin (ps)
     - 3.1 slew (ps)
     - 3.1 offset (ps)
   * - capture buffer X
     - BUFx6f
     - 38.9
     - 302.0
     - +9.1
     - 48.7
     - 308.8
     - 47.3
     - +18.8
   * - capture buffer Y
     - BUFx6f
     - 39.6
     - 308.8
     - +16.0
     - 50.3
     - 316.3
     - 47.1
     - +26.3
   * - reference bank X
     - BUFx6f
     - 40.0
     - 310.2
     - +17.4
     - 49.4
     - 311.4
     - 46.4
     - +21.4
   * - reference bank Y
     - BUFx6f
     - 40.5
     - 313.3
     - +20.4
     - 50.1
     - 318.4
     - 46.5
     - +28.4
   * - tap table XI
     - BUFx6f
     - 39.2
     - 271.7
     - -21.1
     - 50.1
     - 312.7
     - 46.5
     - +22.6
   * - tap table XQ
     - BUFx4f
     - 48.1
     - 276.8
     - -16.0
     - 49.6
     - 305.7
     - 46.4
     - +15.7
   * - tap table YI
     - BUFx4f
     - 48.2
     - 281.9
     - -11.0
     - 49.3
     - 308.5
     - 47.0
     - +18.5
   * - tap table YQ
     - BUFx6f
     - 39.3
     - 276.1
     - -16.7
     - 49.8
     - 308.7
     - 47.1
     - +18.7

Offsets count from the registers' mean arrival (3.0: 292.8 ps, 3.1: 290.0 ps). Release 3.0's tap tables
were fed one level up (its offsets), release 3.1's trial from the leaf's own net. The gate adds 1 to 11 ps
against the copy it replaces, and the tap tables move 27 to 41 ps later in all, most of it the offset
that was left out. The latest macro pin is at 318.4 ps and the spread over all clk_core sinks stays far
inside 80 ps. The slew at every macro pin is 46 to 47 ps at SS, against 38.6 to 54.4 ps behind release 3.0's copies
(BUFx6f and BUFx4f) and the macro's 227 ps limit.

.. list-table:: After the post-tree repair (placement parasitics)
   :header-rows: 1

   * - macro
     - cells added into it, 3.0
     - cells added into it, 3.1 trial
     - hold at FF into it, 3.1 (ps)
     - setup at SS out of it, 3.0 (ps)
     - setup at SS out of it, 3.1 (ps)
   * - tap table XI
     - 9
     - 34
     - 34.7
     - 224.5
     - 178.0
   * - tap table XQ
     - 28
     - 51
     - 24.0
     - 214.1
     - 182.4
   * - tap table YI
     - 12
     - 33
     - 31.0
     - 267.0
     - 190.3
   * - tap table YQ
     - 28
     - 53
     - 26.9
     - 249.4
     - 174.0
   * - reference banks X, Y
     - 22, 19
     - 37, 35
     - 25.9, 21.3
     - 210.1, 194.9
     - 108.9, 171.5
   * - capture buffers X, Y
     - 63, 68
     - 63, 64
     - 23.4, 19.0
     - 149.0, 210.0
     - 119.2, 186.9

The later tap-table clocks cost 94 more cells on the way into the four tables (171 against 77), about 8 um2
of hold buffers against 7,040 um2 of standard cells, and 31 more into the reference banks. Every macro input
met hold at FF after repair, and the read path out of each table kept 174 ps or more of setup at SS. The
post-tree repair ended at +18.5 ps of setup and +10.1 ps of hold (its margin is 10 ps).

Offsets
-------

The rule of release 3.1 is an offset only where hold at a table's inputs or setup of the read path needs
one. Neither does: hold into the tables closes with the 94 extra cells, and the read path keeps more than
170 ps. The full layout is therefore built without tap-table offsets (``TAP_TABLE_CLOCK_LEVELS = 0`` in
``gated/config.mk``), which makes the run without offsets the release layout itself. Its record is
``runs/gated_layout.rst``. Release 3.0's offsets were kept from the grade and were not derived again for
this release.
