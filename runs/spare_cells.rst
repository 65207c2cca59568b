Spare cells in the grade
========================

The spare stage (``make spare-layout``, ``spare/spare_cells.tcl`` with ``spare/config.mk``) runs on the
routed grade database and leaves ``build/spare_1200``. Each attempt below was judged by ``signoff run
signoff/sawfish_tr_1200_spare.toml --only frozen,slack,clocks,electrical`` (with ``equiv`` and
``structure`` in the first two), with its own ``--out``.

Attempts
--------

==  ============================================================  ===========================================================
#   Plan                                                          Result
==  ============================================================  ===========================================================
1   68 groups (2 by 2 dense points), each spare flop ahead of     frozen logic: 114 changes, the grade flops whose scan input
    the nearest clk_core chain flop, as release 1.1 placed its     changed (``u_apb_bridge.result_data[30]`` and 113 more).
    new flops; clock from the leaf whose buffer is nearest         clocks: slew 74.7 ps at TT on ``spare_g32_flop0/CLK`` (27
                                                                   pins over 60 ps)
2   76 groups (3 by 3 dense points); spare flops at the tails of   frozen logic: only the seven ``scan_out`` ports differ,
    the clk_core chains; scan enable from the chain's last flop    which the except list now names. electrical: 65 spare SE
                                                                   pins at 0.402 ns against 0.32 ns at SS. clocks: 82.2 ps at
                                                                   TT on ``spare_g33_flop1/CLK``
3   scan enable from the nearest chain flop's net; distance to a   frozen, electrical and slack pass. clocks: 61.0 ps at TT on
    leaf measured to its nearest pin; at most 4 spare flops a      ``spare_g75_flop1/CLK``, 64 um from its leaf
    leaf, each flop in turn
4   the same, pairs of flop and leaf taken nearest first over      clocks: 62.0 ps at TT on ``spare_g12_flop0/CLK``, 80 um
    the whole die                                                   from its leaf, 5 pins over
5   no leaf farther than 40 um, at most 8 spare flops a leaf;      frozen, electrical, slack and clocks pass. Setup +22.0 ps,
    groups without a leaf in reach take no flops                    hold +11.1 ps (sign-off figures)
==  ============================================================  ===========================================================

The first attempt settled how spare flops join the chains. Any flop put between two chain flops changes
the scan input of the second, which the logic item of the frozen check reports, so the spare flops go at
the chains' tails, between each chain's last flop and its port buffer. The check then reports only the
chains' outputs, whose function now ends at a spare flop, and those are listed with their reason. The
second showed that one scan-enable net cannot reach a chain's spare flops over the die, and the third to
fifth that the clock slew limit binds on long clock wires to far leaves. 106 leaves of the ungated
clk_core tree drive register clock pins only, and none lies over the gated correlator, so groups there take
no flops. The counts and the reach are in ``spare/config.mk``.

Result
------

From ``spare.log`` of the final run:

=====================  =====================================================================
Item                   Spare stage
=====================  =====================================================================
Groups                 76: 49 on the 15 um grid, 26 on the 8 um grid, 1 LVT at the read
                       multiplexer; 30 grid points dropped in macro keep-outs
Cells                  127 SDFHx1 R and 2 L, 150 NAND2x1, 150 NOR2x1, 150 INVx1, 75 each of
                       AND2x2, OR2x2, AOI22x1, OAI22x1, BUFx2, TIELOx1 and TIEHIx1 (R), and
                       the LVT group's 13 other cells: 1,117 cells
Area                   127.9 um2, 1.81% of the grade's 7,086.1 um2 of standard and tap cells
Spare flops            129: 2 groups without a balanced leaf within 40 um, and 19 flops that
                       found no leaf with room within reach, were left out
Leaves                 106 register-only leaves of the ungated clk_core tree, 249.0 to 261.5 ps
                       at SS, all within 10 ps of the median; farthest spare flop 40.0 um
Chains                 1,003, 1,016, 1,005, 1,009, 1,001, 1,001 and 991 flops on clk_core, with
                       18, 31, 20, 23, 16, 16 and 5 spare flops; 87 on clk_apb, none spare
Scan-link buffers      12 (``spare_link_*``), from hold repair of the new links alone
Nets routed again      357; router violations 0 after 5 iterations
Fillers                53,606 kept under their names, 1,049 under new cells taken out, the gaps
                       round the spares filled afresh
=====================  =====================================================================

Clock and slack, grade against spare database (``make spare-checks`` and the sign-off's clock check):

===========================  ==============  ==============
Item                         Grade           Spare database
===========================  ==============  ==============
clk_core mean at SS          262.0 ps        262.6 ps
clk_core skew at SS          30.1 ps         29.9 ps
latest clk_core sink at SS   284.5 ps        284.7 ps
setup at SS (sign-off)       +23.0 ps        +22.0 ps
hold (sign-off)              +13.9 ps at FF  +11.1 ps
===========================  ==============  ==============

The spare netlist is proved equal to the patched RTL that the grade implements (``make spare-checks``,
equivalent), and the sign-off's equiv proves it equal to the grade's final netlist. Scan shift passes
through all eight chains with the lengths above, and fails with the grade's lengths and on a cut chain
(``make spare-test-checks``). Not checked by the stage itself: the hold-buffer share counts only cells
named as hold buffers, so the 12 scan-link buffers are outside its 2.87%.
