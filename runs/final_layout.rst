Final layout
============

``make finish``, ``check-clock``, ``check-cells`` and ``test-checks`` on the RTL of commit 9d12fac, with
the flow as committed.

Timing
------

With the flow's extracted parasitics, each corner read on its own (``flow/final_timing.tcl``):

=========  ======================  =====================  ===================
Corner     Setup clk_core (ps)     Hold clk_core (ps)     Hold clk_apb (ps)
=========  ======================  =====================  ===================
SS         +15.3                   +30.1                  +32.0
FF         +317.4                  +12.0                  +10.2
=========  ======================  =====================  ===================

TNS is 0 at both corners. The worst setup endpoint is ``u_interpolator_xq.tap_sum[0][15]``.

Clock
-----

=========  ===============  ==========  ==================
Corner     Insertion (ps)   Skew (ps)   Tap-table offsets
=========  ===============  ==========  ==================
SS         269.4            28.0        -13.7 to -19.0
TT         202.9            19.9        -11.8 to -16.8
FF         168.5            18.0        -10.0 to -16.6
=========  ===============  ==========  ==================

On the tree as built, before repair, insertion was 314.0, 237.2 and 200.4 ps and skew 37.3, 29.9 and 29.9 ps
at SS, TT and FF (placement estimates).

Cells and routing
-----------------

::

    cells 46268, cell area 6896.5 um2, macro area 3531.3 um2, core 18812.9 um2
    utilization 56.0% (limit 65%)
    hold buffers 2849, 238.3 um2, 3.45% of cell area (limit 8%)
    SLVT cells 4323, 9.34% of cells (limit 28%)
    [INFO DRT-0199]   Number of violations = 0.

Global routing left one gcell edge one track over the router's reserve, with free tracks
(``global_route_overflow.rst``).

Not checked
-----------

The sign-off command was not run on this layout. The SRAM timing rests on their typical-only models, so
those figures are estimates.
