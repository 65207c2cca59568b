Power of release 4.0
====================

Release 4.0 runs clk_core 11% faster than release 3.2 (1,333 against 1,200 MHz) with more SLVT cells, and
its power on the traffic window was expected to rise by about that. The goal is at most 46.0 mW on the
window: release 3.2's 39.24 mW scaled by 1,333/1,200 (43.6 mW), with 5% for the faster cells.

Window
------

The window opens between the end of the tap-table load and the first channel word. ``make power-window
POWER_PERIOD=0.746 POWER_WINDOW_RELEASES="insert two_clock grade_1333" POWER_CONFIG=signoff/sawfish_tr_1333.toml
POWER_BUILD=build/power_1333`` ran the locked workload with the table-load monitor on releases 2.1, 3.2 and
4.0 at the grade's simulated period, seeds 1 to 6, in the simulator. On release 4.0 the last table write
lands between 41,007.2 and 41,008.7 ns and the first channel word after it between 41,031.1 and 41,033.4 ns,
the same times as on the two earlier releases at that period, so release 3.1's start of 41,020 ns still lies
in the gap and is kept (``[power]`` in ``signoff/sawfish_tr_1333.toml``). The Verilator draw that the
sign-off uses was not compared at this period.

Figures
-------

At TT from the sign-off's power check on the final layout, with the macro powers of the grade's limits
(1.78 mW per 256x32, 2.97 mW per 256x64 and 2.38 mW per register file, 17.82 mW for the eight), from a
power-only run of the sign-off (``signoff run signoff/sawfish_tr_1333.toml --only ...,power,ir --out
build/signoff_1333_rest``) on the layout of ``runs/grade_1333_layout.rst``:

.. list-table:: Power on the traffic window from 41,020 ns (mW)
   :header-rows: 1

   * - part
     - release 4.0
   * - whole design
     - 42.00
   * - macros
     - 22.67
   * - standard cells, internal
     - 15.52
   * - standard cells, switching
     - 7.51
   * - leakage (cells)
     - 1.15
   * - clock network
     - 2.50
   * - registers
     - 8.88
   * - logic
     - 7.95

The window figure is 2.76 mW over release 3.2's and 1.6 mW under the frequency-scaled 43.6 mW, against the
goal of 46.0 mW. Of the rise, 2.09 mW comes from the macros, whose powers in the limits scale with the
clock (20.58 to 22.67 mW), and 0.67 mW from the standard cells (19.33 against 18.66 mW). The static IR drop on the same run is 1.29% (9.0 mV) with these powers.

All figures are estimates: the macros' power is what their typical-only Liberty and the limits state, and
the activity comes from a run without cell delays. The whole-workload, training and capture runs of
``make power-runs`` were not made for release 4.0.
