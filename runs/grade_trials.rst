Trials of the 1,200 MHz grade
=============================

The grade is the release 1.1 source (the frozen RTL with ``eco/capture_training.patch``) synthesized and
laid out again at 833 ps on the release 1.0 floorplan, pin plan, macro places, grid, scan plan and
register-file region. Each trial was judged at global route with ``scripts/report_trial.tcl`` (setup at SS
on the flow's database, the SDC that the flow wrote beside it and its global-route parasitic estimate),
which gives the worst endpoint of each unit, both crossings and each port group. Two trials decided the
layout, and the second met 833 ps, so no third was needed.

Trial 1: synthesis at 833 ps with release 1.0's settings
--------------------------------------------------------

Synthesis of the patched RTL with the grade's constraints, at the default effort, ended with the clock
missed by 15 ps on its layout estimate (41,230 cells). The grade's setting of high effort took that to
3 ps short (40,592 cells, 0.4% more area), and trial 1 used it, with every layout setting of release 1.0.

The repair after the tree reached +8.7 ps of setup slack and +9.9 ps of hold slack, with 2,519 hold
buffers, and the repair at global route added 824 more. Global routing then ended with one gcell edge over
the router's reserve, by one track on M6 at (66.1, 17.1) um, at the south-east corner of the YQ tap table,
and ``make route`` stopped there::

   M6              312453         94314           30.19%             1 /  0 /  1
   Total          2529628        569520           22.51%             1 /  0 /  1

The trial report at global route::

   u_register_file                 7.1  u_apb_bridge.core_write$_DFFE_PP_/QN   u_register_file.capture_read_request$_SDFF_PP0_/D
   u_interpolator_yq              12.3  u_input_window.samples[184]$_DFF_P_/QN  u_interpolator_yq.product[2][3][14]$_DFF_P_/D
   u_timing_detector              13.1  ...                                     u_timing_detector.product_b[0][13]$_DFFE_PP_/D
   u_training_correlator          13.9  ...                                     u_training_correlator.accumulator[114][15]$_SDFF_PP0_/D
   u_nco                          32.9  u_loop_filter.step[0]$_SDFFE_PP0P_/QN   u_nco.slip_insert$_SDFF_PP0_/D
   clk_apb to clk_core             7.1  u_apb_bridge.core_write$_DFFE_PP_/QN   u_register_file.capture_read_request$_SDFF_PP0_/D
   equalizer out                 112.3  output_sample[37]$_SDFF_PP0_/QN         eq_xq[5]

The worst path of the trial was the APB-to-core crossing, and 10 of its 18 cells were hold buffers, about
330 of its 801 ps. Of the trial's 3,322 hold buffers, 1,054 stood in the band around the register file and
the bridge (x from 29 to 82 um, y below 26 um), which is also where the congested edge was.

Cause: in shift mode scan_clk reaches the clk_apb flops through the clk_apb tree (about 112 ps at SS in
release 1.0) and the clk_core flops through the clk_core tree (about 261 ps). Sign-off times the D pins of
the scan flops in shift too, since the kit's scan flop has a D hold arc without a condition on SE, so every
functional crossing path from a clk_apb flop to a clk_core flop needs about 150 ps of hold padding in shift.
In functional mode those paths are asynchronous and bounded without clock latency, so the padding serves
only shift, and it sits on the crossing's setup path and in the band below the tables.

Trial 2: the clk_apb tree brought up to the clk_core tree
---------------------------------------------------------

Fix: six RVT BUFx2 after the clk_apb mux, placed along the way from the mux to the mean of its 95 sinks and
fixed before the tree is built (``flow/clock_tree.tcl``, grade settings ``CLOCK_APB_DELAY_STOPS`` and
``CLOCK_APB_DELAY_CELL``). Six is the number that covers the 150 ps at about 24 ps a buffer at SS. The
clk_apb port budgets count from that clock's mean arrival and the crossings are bounded without clock
latency, so neither changes. The clk_core tree and every other setting are trial 1's.

Result (``make grade-layout`` at commit a4c9d98, final layout with extracted parasitics):

=======================================  ============  ============
Figure                                   Trial 1       Trial 2
=======================================  ============  ============
clk_apb mean insertion at SS (ps)        n/a           254.4
clk_core mean insertion at SS (ps)       n/a           262.0
hold buffers after the tree              2,519         1,806
hold buffers at global route             824           820
hold buffers in all, at global route     3,322         2,626
of those around the register file        1,054         407
gcell edges over the reserve             1             0
crossing, clk_apb to clk_core, GRT (ps)  +7.1          +21.7
worst register path, GRT (ps)            +12.3         +9.5
equalizer out, GRT (ps)                  +112.3        +118.4
final setup at SS, flow report (ps)      not routed    +17.3
final hold at FF, flow report (ps)       not routed    +15.2
hold-buffer share of cell area           n/a           2.92%
SLVT share of cells                      n/a           9.72%
=======================================  ============  ============

The worst register path at global route moved to a correlator accumulator (+9.5 ps), and the crossing to
+21.7 ps. The NCO's slip decision has +59.4 ps at global route and needed no change. ``signoff run
--only slack,electrical`` on this layout gave +23.0 ps of setup slack at SS and +13.9 ps of hold slack,
with the period of 0.833 ns read from the grade's constraints, and the layout was kept. Rebuilt from the
committed settings, it gives the same final DEF and netlist (MD5 795ea19e9dbab77734ad7c70178651c8 and
b8fbff9cb8165fe5754b24e5cd728322).

The placement density, the repair margins, the Vt use and the register-file region stay release 1.0's,
since the trial met the period with them. The plan's budget of about -39 to -33 ps on the register paths
assumed no change at all; synthesis at 833 ps and the repair made up that time.
