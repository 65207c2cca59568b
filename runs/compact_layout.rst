Layout of the compact derivative
================================

``make compact-layout`` on the release 2.1 netlist of ``make insert-synth``, at eight threads, with the
settings of ``compact/config.mk`` (flow notes, Compact derivative). The trials that set the density and the
routing reserve are ``runs/compact_trials.rst``.

Outline and floorplan
---------------------

===========================================  ==========================================
Item                                         Value
===========================================  ==========================================
Core side, from 6,492.9 + 3,531.3 um2 at 65%  124.20 um (230 rows)
Die                                          128.52 x 128.52 um, 16,517 um2
Utilization at the floorplan                 65.6% (``check-floorplan``: 65% +- 2)
West band, column gap, east band             16.4, 28.4 and 16.4 um
Channel from bank X to the YI table          12.86 um beside 14.1 um of the table
Column gap density in global placement       50%, target density 0.73
Register-file region                         357 registers and 581 logic cells
===========================================  ==========================================

The floorplan check passes on ``2_floorplan.odb`` and ``3_5_place_dp.odb``, and the pin check places all
350 pins as planned with none under a macro, its halo or an M5 strap.

Spares and chains
-----------------

``spare_cells.txt`` of the run, written right after the first global placement:

::

   unit u_nco: 97 registers placed round (31.0, 31.4) um
   unit u_loop_filter: 40 registers placed round (40.7, 22.6) um
   unit u_capture_control: 230 registers placed round (87.0, 42.3) um
   read multiplexer: 32 gates driving core_read_data, centred at (59.4, 11.5) um
   LVT group 6.8 um from the read multiplexer's centre, 2.7 um from the core_read_data flops' centre
   1155 spare and tie cells in 77 groups, 154 flops, 138.1 um2, 2.07% of the 6656.1 um2 of standard cells

The three by three squares are centred on those places (the log gives each group's offset from its unit's
centre, within 8.1 um for the inner points). Of the uniform grid, 13 points in a macro's keep-out moved
beside it and 9 deep inside macros were dropped. On the final layout the spares are 1.96% of the 7,057 um2
of standard cells.

The stitch after the spares made seven clk_core chains of 1,007 or 1,008 flops, each with its share of the
154 spare flops, and the clk_apb chain of 87 flops with none. Scan shift through all eight chains passes on
the final netlist with those lengths and fails on a cut chain and on the grade's lengths
(``make compact-checks``, ``make compact-test-checks``).

Clock tree
----------

From ``make compact-checks`` on the final layout with its extracted parasitics:

=================================  ========  ========  ========  ======
Item                               SS (ps)   TT (ps)   FF (ps)   Limit
=================================  ========  ========  ========  ======
clk_core insertion, mean           264.7     199.1     164.3
clk_core insertion, latest sink    293.5     222.6     184.1     350
clk_core skew                      37.6      31.1      27.1      80
u_tap_table_xi offset              -26.7     -20.8     -18.3     100
u_tap_table_xq offset              -16.3     -14.5     -14.2     100
u_tap_table_yi offset              -13.9     -10.4     -9.2      100
u_tap_table_yq offset              -17.5     -14.0     -12.9     100
clk_apb insertion, mean            271.4     193.1     149.3
=================================  ========  ========  ========  ======

The latest sink is the reference bank Y's clock pin. With the grade's six delay buffers after the clk_apb mux,
clk_apb's mean was 248.2 ps at SS against clk_core's 265.6 ps. Seven bring it to 271.4 ps, 6.7 ps after
clk_core's mean, and shift-mode hold passes at every corner (+9.2 ps at FF, on a reference-bank input, the
same path as in func).

Repair and routing
------------------

The repair after the tree ended at +14.2 ps of setup and +10.4 ps of hold slack in the flow's estimate, with
1,341 hold buffers, and the repair at global route added 822. Global routing ended with no gcell edge over
the reserve, and the detailed router with no violation::

   M6              296688         92747           31.26%             0 /  0 /  0
   Total          2055468        540508           26.30%             0 /  0 /  0

=================================  ======================  ==============
Item (``check-cells``)             Value                   Limit
=================================  ======================  ==============
Cells                              46,320                  about 50,000
Utilization after routing          69.2%                   70%
Hold buffers                       2,150, 172.5 um2, 2.44%  under 8%
SLVT cells                         4,196, 9.06%            at most 28%
=================================  ======================  ==============

The structural count of hold buffers takes 2,086 of the repair's 2,163 ``hold*`` buffers, 29 ``input*``,
29 ``rebuffer*``, 5 ``load_slew*`` and one scan-input buffer. The 77 ``hold*`` buffers that it leaves out
drive logic gates, like a setup repair's buffers.

The worst APB-to-core crossing path at SS ends at ``core_read_data[10]`` with +49.7 ps, from
``u_apb_bridge.core_address[7]`` (``make compact-crossing``), against +53.8 ps in the grade.
