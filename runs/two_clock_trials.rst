Clock-tree trial of release 3.2
===============================

Release 3.2 puts each capture buffer on a two-port register file with two clock pins, ``wclk`` behind a
write gate on clk_core and ``rclk`` behind a read gate on clk_apb (both ICGx5, test enable on ``scan_en``).
The 3.1 clock step knew one clock pin a macro and hung every gate on the clk_core tree. It now walks every
macro clock pin (``clk``, ``wclk``, ``rclk``), takes each pin's gate off the tree, and after the tree connects
it to the input net of the nearest leaf buffer of the tree that the pin's clock comes from: the clk_core tree
for ``clk`` and ``wclk``, the clk_apb tree for ``rclk``. The step stops when a macro has no clock pin
(FLW-0929), when a pin's gate is fed from the other clock (FLW-0928, before the tree), when that clock's tree
has no leaf (FLW-0934), and unless every macro clock pin ends with a gate of its own, on the right tree,
driving that pin alone (FLW-0935, after the tree). Release 3.1 runs through the same code, since its macros
only have ``clk`` and its gates all sit on clk_core, and its final DEF and netlist came out byte for byte
(``runs/two_clock_layout.rst``).

``make two-clock-trial`` builds the tree on the release's own placement with 3.1's settings (no tap-table
offsets) and reads each macro clock pin on the tree as built, before repair, at three corners
(``scripts/report_macro_clocks.tcl``, which now takes each pin's own clock and each clock's register mean),
beside 3.1's tree at the same stage. Figures are with placement parasitics.

Gates on two trees
------------------

The clock step placed each register-file gate at its pin and fed it as follows (``4_1_cts.log``)::

   u_capture_buffer_x.u_ram/wclk behind its gate u_capture_buffer_x.u_write_clock_gate.u_cell in place of a
   copy of clkbuf_leaf_28_u_core_clock_mux_clock_out, which stood 19.0 um from the pin, fed from
   clknet_5_2__f_u_core_clock_mux_clock_out
   u_capture_buffer_y.u_ram/rclk behind its gate u_capture_buffer_y.u_read_clock_gate.u_cell in place of a
   copy of clkbuf_leaf_4_u_apb_clock_mux_clock_out, which stood 32.7 um from the pin, fed from
   clknet_0_u_apb_clock_mux_clock_out

The clk_apb tree has five leaf buffers, all in the register-file band to the west, so both read gates hang on
that tree's first net and take a 16 to 33 um wire to their pins.

.. list-table:: Capture-buffer clock pins on the tree as built, at SS (ps)
   :header-rows: 1

   * - pin
     - 3.1 stage
     - 3.1 pin
     - 3.1 slew
     - 3.1 offset
     - 3.2 stage
     - 3.2 pin
     - 3.2 slew
     - 3.2 offset
   * - buffer X, write (clk_core)
     - 48.7
     - 308.8
     - 47.3
     - +18.8
     - 47.1
     - 320.7
     - 46.2
     - +22.7
   * - buffer Y, write (clk_core)
     - 50.3
     - 316.3
     - 47.1
     - +26.3
     - 50.4
     - 321.0
     - 46.7
     - +23.1
   * - buffer X, read (clk_apb)
     - n/a
     - n/a
     - n/a
     - n/a
     - 48.1
     - 311.5
     - 46.7
     - +30.8
   * - buffer Y, read (clk_apb)
     - n/a
     - n/a
     - n/a
     - n/a
     - 47.7
     - 311.4
     - 45.8
     - +30.8

Offsets count from the mean of each clock's own registers: clk_core 290.0 ps in 3.1 and 297.9 ps in 3.2,
clk_apb 280.6 ps in 3.2. At TT and FF the write pins arrive at 243.8 and 202.6 ps (X) and 241.4 and
199.3 ps (Y) against 3.1's 232.8 and 192.4 ps and 237.7 and 195.9 ps, and the read pins at 224.1 and
175.4 ps (X) and 224.2 and 175.6 ps (Y). The gate stage and the slew at the pin are those of 3.1's gates,
well under the register file's 227 ps transition limit.

The whole clk_core tree stands about 8 ps later than 3.1's (mean 297.9 against 290.0 ps, latest sink
reference bank Y at 333.4 against 318.4 ps). That is the builder's own topology on the new placement, not
the gates: it made 253 buffers with paths 1 to 10 deep, where 3.1 had 238 and 1 to 8. The latest sink stays
inside 350 ps, and on the final layout the tree is 8.2 ps later than 3.1's (``runs/two_clock_layout.rst``).

clk_apb tree and shift mode
---------------------------

The two read gates are the only new loads on clk_apb. ``check_clock.tcl`` on the tree as built (``make
two-clock-checks`` runs the same on the final layout):

================================  =============  =============
clk_apb at SS, tree as built      3.1            3.2
================================  =============  =============
sinks                             96             112
mean (ps)                         272.5          281.2
earliest, latest (ps)             270.2, 274.0   276.5, 311.5
skew (ps)                         3.8            35.0
latest sink                       a flop         buffer X ``rclk``
mean after clk_core's (ps)        -17.5          -16.8
================================  =============  =============

The skew on clk_apb is now the read pins' gate stage, since the flops still sit within a few picoseconds of
each other. In shift mode scan_clk reaches both trees through the root muxes, and the balance between them
is what the delay chain after the clk_apb mux (``CLOCK_APB_DELAY_STOPS`` = 7) holds. We read the worst hold
at FF between the two trees' registers with the shift constraints (``scripts/report_macro_inputs.tcl``,
which now also reports that pair):

========================================  =======  =======
hold at FF in shift (ps)                  3.1      3.2
========================================  =======  =======
clk_apb tree to clk_core tree, as built   -22.1    -14.8
clk_core tree to clk_apb tree, as built   +22.6    +20.8
clk_apb tree to clk_core tree, final      +41.0    +34.0
clk_core tree to clk_apb tree, final      +29.7    +26.6
========================================  =======  =======

The mean difference between the trees is the same as in 3.1 (16.8 against 17.5 ps before repair, 9.3
against 9.5 ps after it on the extracted layouts), and the hold between them is no worse before repair, so
the delay chain keeps its seven buffers.

The APB-to-core crossing into the ``core_read_data`` flops (``make two-clock-crossing`` on the final layout)
ends at +63.8 ps at SS into ``core_read_data[4]`` from ``u_apb_bridge.core_address[3]``, against +63.1 ps in
3.1, and its hold at FF at +39.7 ps against +43.8 ps.

Register-file inputs on both clocks
-----------------------------------

``make two-clock-macro-inputs`` reads each clock pin's own inputs (``ren_in`` and ``raddr_in`` at ``rclk``, the
rest at ``wclk``), with the functional constraints:

.. list-table:: Worst hold at FF into the register files' inputs (ps)
   :header-rows: 1

   * - pin
     - 3.1 buffer, final
     - 3.2 tree before repair
     - 3.2 after the repair
     - 3.2 final
     - repair cells added
   * - buffer X, write
     - 34.8
     - -29.0
     - 22.8
     - 33.2
     - 8
   * - buffer Y, write
     - 32.2
     - -27.3
     - 23.2
     - 32.3
     - 53
   * - buffer X, read
     - n/a
     - +5.5
     - 37.9
     - 37.2
     - 12
   * - buffer Y, read
     - n/a
     - +8.3
     - 35.5
     - 35.2
     - 12

The "before repair" column is read with the shift constraints on the tree as built, where both ports clock on
scan_clk, and the others with the functional ones. The read inputs start from registers of the clk_apb
tree, whose flops are 30.8 ps ahead of the read pins, so they need little padding. The write inputs need
the same 50 ps as 3.1's buffer inputs.

First floorplan
---------------

The first trial ran on a floorplan with both files facing west (``R0``), which the full layout later turned
(``runs/two_clock_layout.rst``). Its tree gave the same picture: write pins at 321.8 and 327.8 ps and read
pins at 314.1 and 315.9 ps at SS, clk_core mean 298.7 ps, clk_apb mean 280.6 ps, and the read gates hung on
clk_apb's first net 32.2 and 57.3 um from their pins.

Not checked
-----------

- The trial reads placement parasitics only. The final layout's extracted figures are in the layout record.
- The read pins stand about 30 ps after clk_apb's mean. clk_apb has no offset table, and the read path into
  ``apb_prdata`` has over 1.7 ns to spare, so this is recorded and not listed as an intentional offset.
- The shift figures above are the project's report with the shift constraints. The sign-off's own timing of
  both modes on the final layout is in the layout record.
