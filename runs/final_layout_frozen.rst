Final layout on the frozen outline
==================================

``make clean-flow`` and ``make layout`` on the flow of commit 7b4fd01 and the RTL of commit 9d12fac. The run
follows two changes after ``final_layout``: a buffer at each clock port with the shift-mode budgets of the
functional outputs in the flow constraints (``signoff_first``), and the core side fixed at 137.16 um at RTL
freeze. The derived side would have been 136.62 um, so the frozen outline is 0.8% larger in area.

Timing
------

The flow's final report with extracted parasitics, each corner read on its own:

=========  ======================  =====================  ===================
Corner     Setup clk_core (ps)     Hold clk_core (ps)     Hold clk_apb (ps)
=========  ======================  =====================  ===================
SS         +13.6                   +31.3                  +35.9
FF         +322.2                  +13.4                  +13.0
=========  ======================  =====================  ===================

The worst setup endpoints at SS are the timing detector's products, an interpolator tap sum and a
correlator accumulator, all within 2 ps of each other::

    u_timing_detector.product_b[2][16]$_DFFE_PP_/D      1107.32 1093.73   13.59 (MET)
    u_interpolator_yi.tap_sum[2][15]$_DFF_P_/D          1105.65 1091.26   14.39 (MET)
    u_training_correlator.accumulator[110][14]$_SDFF_PP0_/D  1106.64 1091.26   15.37 (MET)

Clock
-----

=========  ===========  ==============  ==========  ===============
Corner     Mean (ps)    Latest (ps)     Skew (ps)   Tap tables (ps)
=========  ===========  ==============  ==========  ===============
SS         265.3        296.0           35.4        -9.8 to -20.7
TT         200.2        223.6           27.4        -8.6 to -15.9
FF         165.5        184.5           23.6        -8.5 to -13.8
=========  ===========  ==============  ==========  ===============

Before repair, on the tree as built, the mean insertion at SS was 301.2 ps, the latest sink 341.3 ps and the
skew 45.3 ps.

Cells and routing
-----------------

::

    cells 45603, cell area 6843.4 um2, macro area 3531.3 um2, core 18812.9 um2
    utilization 55.7% (limit 65%)
    hold buffers 2993, 254.3 um2, 3.72% of cell area (limit 8%)
    SLVT cells 6275, 13.76% of cells (limit 28%)

Global routing ended with 7 gcell edges over the router's reserve and none short of tracks, and the
detailed router left no violation. The whole sign-off of this layout is ``signoff_second``.
