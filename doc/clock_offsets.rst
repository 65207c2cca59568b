Intentional clock offsets
=========================

The clk_core tree of Sawfish-TR is balanced, and the builder is asked for no skew on purpose. The only
offsets are those below, each made by feeding an SRAM clock pin from one tree level above the leaf that
serves the registers next to it. An offset counts from the mean arrival at the balanced registers and SRAM
pins, and a negative offset is an early clock. Each must stay under 100 ps.

Offsets
-------

======================  ============================================  =========  =========  =========
Clock pin               Path that needs it                            SS (ps)    TT (ps)    FF (ps)
======================  ============================================  =========  =========  =========
u_tap_table_xi.u_ram    hold at the table inputs (50 ps at each pin)  -13.8      -12.0      -11.5
u_tap_table_xq.u_ram    hold at the table inputs                      -20.9      -15.9      -13.6
u_tap_table_yi.u_ram    hold at the table inputs                      -15.8      -11.8      -10.5
u_tap_table_yq.u_ram    hold at the table inputs                      -8.8       -7.0       -6.6
======================  ============================================  =========  =========  =========

Figures are from ``make check-clock`` on the final layout of the layout flow at commit 3bdd571, with the
outline fixed at RTL freeze (RTL of commit 9d12fac), with its extracted parasitics
(``runs/closure_layout.rst``). The inputs that need the hold are the address, write enable and write data
of each table, from the NCO's table address registers and the register file's write data register.

Reason
------

Every fakeram input needs 50 ps of hold at every corner, and the write data, address and enables of the
tap tables come from registers on the same tree, so each input needs about five hold buffers. An early
table clock moves that hold margin into the path. The table read into the coefficient registers gains the
same time, and the address path into the table, which starts at registers beside the pins, loses it.

With the tables on the leaf level the repair after the tree inserted 2,862 hold buffers, and with the
tables one level up 2,711, so the offset saved 151 (both runs with a hold margin of 20 ps and no repair at
global route, ``runs/global_route_overflow.rst``). No other clock pin carries an offset.

The 1,200 MHz grade
-------------------

The grade keeps the same four offsets, made the same way, at 20.2 to 32.8 ps early at SS on its own
layout. An early table clock gives hold to the paths into the table and takes setup from them, and takes
hold from the read into the coefficient registers and gives it setup. A late offset would do the reverse
and would take hold from a flop's scan-in link too. Each of the four is therefore checked for setup at SS
and hold at SS and FF, in both modes, on the paths into and out of its table (``make grade-offsets``), and
the tables are clocked before the repair after the tree, so that the scan links and every other path are
repaired for hold with the offsets in place. The figures are in the release notes (Release 2.0). The NCO
phase and the correlator accumulators launch and capture on the same flops, where an offset gains nothing,
and they met with none.

The compact derivative
----------------------

Release 3.0 keeps the grade's four offsets, made the same way (``TAP_TABLE_CLOCK_LEVELS`` of 1, from the
grade's settings). No run of the derivative without them was made. From ``make compact-checks`` and ``make
compact-offsets`` on its final layout, negative for an early clock, and the worst slack in ps into and out
of each table:

====================  =======  =======  =======  ====  ===========  ============  ==========  ===========
Clock pin             SS (ps)  TT (ps)  FF (ps)  Mode  Setup in SS  Setup out SS  Hold in FF  Hold out SS
====================  =======  =======  =======  ====  ===========  ============  ==========  ===========
u_tap_table_xi.u_ram  -25.5    -19.2    -16.1    func  +191.7       +236.3        +30.6       +164.0
u_tap_table_xq.u_ram  -20.2    -16.8    -15.6    func  +292.2       +230.6        +22.5       +170.8
u_tap_table_yi.u_ram  -15.4    -12.0    -10.8    func  +195.9       +292.7        +25.2       +174.2
u_tap_table_yq.u_ram  -22.4    -16.0    -13.0    func  +260.0       +276.8        +24.4       +177.1
====================  =======  =======  =======  ====  ===========  ============  ==========  ===========

In shift the hold figures are the same and setup has about 9.3 ns to spare. The worst hold into a table is
+22.5 ps, on the XQ table at FF, so every offset path keeps its margin.

Release 3.1
-----------

Release 3.1 derived its offsets afresh and needs none. Each macro, tap tables included, is clocked through
its own gate from the input net of its nearest leaf buffer (``TAP_TABLE_CLOCK_LEVELS`` of 0). In the
clock-tree trial without offsets the tables' inputs met hold at FF after repair and the read path kept
174 ps or more of setup at SS (``runs/gated_trials.rst``), so neither reason for an offset holds. The tables
therefore arrive slightly late, from the tree's own balance and the gate, not by intent. From ``make
gated-checks`` and ``make gated-offsets`` on the final layout, positive for a late clock, and the worst
slack in ps into and out of each table:

====================  =======  =======  =======  ====  ===========  ============  ==========  ===========
Clock pin             SS (ps)  TT (ps)  FF (ps)  Mode  Setup in SS  Setup out SS  Hold in FF  Hold out SS
====================  =======  =======  =======  ====  ===========  ============  ==========  ===========
u_tap_table_xi.u_ram  +15.7    +11.7    +9.2     func  +135.5       +184.0        +30.7       +205.2
u_tap_table_xq.u_ram  +10.7    +6.9     +4.2     func  +279.1       +187.3        +32.4       +193.3
u_tap_table_yi.u_ram  +12.4    +9.7     +7.6     func  +137.0       +185.7        +28.6       +213.8
u_tap_table_yq.u_ram  +17.9    +11.2    +6.7     func  +282.2       +178.2        +26.4       +216.0
====================  =======  =======  =======  ====  ===========  ============  ==========  ===========

In shift the hold figures are the same and setup has more than 9.2 ns to spare. Release 3.0's offsets were
not derived again.
