Layout of the compact derivative
================================

``make compact-layout`` on the release 2.1 netlist of ``make insert-synth``, at eight threads, with the
settings of ``compact/config.mk`` (flow notes, Compact derivative). The trials that set the density and the
routing reserve are ``runs/compact_trials.rst``.

Outline and floorplan
---------------------

=============================================  ==========================================
Item                                           Value
=============================================  ==========================================
Core side, from 6,492.9 + 3,531.3 um2 at 65%   124.20 um (230 rows)
Die                                            128.52 x 128.52 um, 16,517 um2
Utilization at the floorplan                   65.6% (``check-floorplan``: 65% +- 2)
West band, column gap, east band               16.4, 28.4 and 16.4 um
Channel from bank X to the YI table            12.86 um beside 14.0 um of the table
Column gap density in global placement         50%, target density 0.73
Register-file region                           357 registers and 581 logic cells
=============================================  ==========================================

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
beside it and 9 deep inside macros were dropped. On the final layout the spares are 1.96% of the 7,040 um2
of standard cells. Each spare flop takes the scan enable of its nearest scan flop.

The stitch after the spares made seven clk_core chains of 1,007 or 1,008 flops, each with its share of the
154 spare flops, and the clk_apb chain of 87 flops with none. Scan shift through all eight chains passes on
the final netlist with those lengths and fails on a cut chain and on the grade's lengths
(``make compact-checks``, ``make compact-test-checks``).

A first build connected the spare flops' scan enables to the scan_en port's own net. The repair buffered it
later, but at global placement the port drove 155 pins, and the floorplan check of the CI lane, which runs on
that stage, failed (``scan_en drives 155 pins unbuffered``). The layout below is the rebuild with the nearest
flop's scan enable, from global placement on. Its own checks, views and sign-off were all run again.

Clock tree
----------

From ``make compact-checks`` on the final layout with its extracted parasitics:

=================================  ========  ========  ========  ======
Item                               SS (ps)   TT (ps)   FF (ps)   Limit
=================================  ========  ========  ========  ======
clk_core insertion, mean           264.8     200.0     165.7
clk_core insertion, latest sink    276.9     209.7     173.5     350
clk_core skew                      17.3      14.3      13.1      80
u_tap_table_xi offset              -25.5     -19.2     -16.1     100
u_tap_table_xq offset              -20.2     -16.8     -15.6     100
u_tap_table_yi offset              -15.4     -12.0     -10.8     100
u_tap_table_yq offset              -22.4     -16.0     -13.0     100
clk_apb insertion, mean            274.6     195.3     150.9
=================================  ========  ========  ========  ======

The latest sink is capture buffer Y's clock pin. In an earlier run of the derivative with the grade's six
delay buffers after the clk_apb mux, clk_apb's mean was 248.2 ps at SS against clk_core's 265.6 ps. Seven
bring it to 274.6 ps, 9.8 ps after clk_core's mean, and shift-mode hold passes at every corner (+13.2 ps at
FF, on a spare flop's scan link into the correlator, the same path as in func).

Repair and routing
------------------

The repair after the tree ended at +16.8 ps of setup and +10.9 ps of hold slack in the flow's estimate, with
1,454 hold buffers, and the repair at global route added 786. Global routing ended with no gcell edge over
the reserve, and the detailed router with no violation::

   Total          2055852        536467           26.09%             0 /  0 /  0

=================================  ========================  ==============
Item (``check-cells``)             Value                     Limit
=================================  ========================  ==============
Cells                              46,389                    about 50,000
Utilization after routing          69.1%                     70%
Hold buffers                       2,232, 178.1 um2, 2.53%   under 8%
SLVT cells                         4,380, 9.44%              at most 28%
=================================  ========================  ==============

The structural count of hold buffers takes 2,156 of the repair's 2,240 ``hold*`` buffers, 36 ``input*``,
34 ``rebuffer*``, 4 ``load_slew*`` and two scan-input buffers. The 84 ``hold*`` buffers that it leaves out
drive logic gates, like a setup repair's buffers.

The worst APB-to-core crossing path at SS ends at ``core_read_data[11]`` with +61.0 ps, from
``u_apb_bridge.core_address[7]`` (``make compact-crossing``), against +53.8 ps in the grade. The worst
hold into those flops at FF is +46.2 ps.

Grid and drop
-------------

The grid keeps the grade's layers, widths and pitches on the smaller die. The sign-off's static drop is
2.72% on VSS and 2.58% on VDD, both worst at capture buffer Y on the south edge, against the plan's expected
2.7% and the limit of 3% (``runs/signoff_compact.rst``), so the M8 and M9 pitch was not tightened.
