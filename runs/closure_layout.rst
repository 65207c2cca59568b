Closure layout: pin plan and register-file region
=================================================

The frozen layout (``final_layout_frozen``) had its pins where the pin placer put them, so they followed
the netlist and would move with any rebuild, and it ended global routing with 7 gcell edges over the
router's reserve on M6, inside the east edge of the YI/YQ column. This run changes three things in the
flow, on the frozen outline and the RTL of commit 9d12fac: every pin at a fixed place from the pin plan
(``flow/pin_plan.tcl``, layout flow notes, Pins), the register file and bridge in a region below the tap
tables by the APB pins (``flow/regions.tcl``, layout flow notes, Placement), and the platform's 25% routing
reserve on every layer in place of 15% on M4 and M6.

Runs
----

=====================================  ==============  ===========  ========  ==========  ===========
Run                                    Stage reached   Setup SS     Hold FF   Over the    Router DRC
                                                       (ps, flow)   (ps)      reserve
=====================================  ==============  ===========  ========  ==========  ===========
frozen layout (before)                 final           +13.6        +13.0     7           0
pin plan only                          final           +16.7        +11.5     2           0
pin plan, a region per interpolator    final           +6.6         n/a       141         n/a
  strip (registers only) and the
  register file
the same, with each strip's logic,     global route    +11.5 (GR)   n/a       36          n/a
  18 um strips
pin plan, register-file region with    final           +15.3        +7.9      0           0
  its logic, M4/M6 reserve 15%
the same, 25% reserve on every layer   final           +16.7        +7.0      0           0
=====================================  ==============  ===========  ========  ==========  ===========

Slack is the flow's final report with extracted parasitics, each corner on its own. The last row is the
layout that was kept.

Pins
----

With the plan in place the channelizer and equalizer paths hardly change, and APB keeps most of its
2.5 ns budget. Worst setup path of each port group at SS, func mode, from ``scripts/report_paths.tcl`` on
the final DEF and the flow's SPEF:

=================  ==============  ==============  ===================================================
Port group         Before (ps)     After (ps)      Worst path after
=================  ==============  ==============  ===================================================
chn_* in           +283.4          +261.9          chn_xi[27] to u_input_window.input_word[27]
eq_* out           +128.2          +131.4          output_sample[112] to eq_yq[16]
APB in             +1942.2         +1862.0         apb_psel to u_apb_bridge.request
APB out            +2117.8         +2052.5         u_apb_bridge.apb_prdata[23] to apb_prdata[23]
=================  ==============  ==============  ===================================================

``make check-pins`` passes on the final DEF (350 pins as planned), and rejects the bad case
``tests/cases/pin_moved.tcl``, which moves ``chn_xi[5]`` one track north. The same check fails on the
frozen layout, whose pins were placed by the pin placer.

Global route
------------

The pin plan alone cut the edges over the reserve from 7 to 2. One lay at the register-file cells just
above the band, the other inside the YI interpolator. Grouping only the registers of the register file
and bridge was not enough: the legalizer keeps every cell that is not in the group out of the region, so
their logic piled up at its north edge (57% density just above the band, 26% inside it). The region now
takes the two units' own logic too (666 cells with their 354 registers), and no edge is over the reserve
even at the platform's 25%.

Final congestion report of global routing, before (15% on M4 and M6) and after (25% on every layer):

::

    before  M6   357046  94051  26.34%   1 / 0 / 7
            Total  2621222  518813  19.79%   1 / 0 / 7
    after   M6   312453  100544  32.18%   0 / 0 / 0
            Total  2525647  583357  23.10%   0 / 0 / 0

The register file's registers moved from x 49 to 74 um and y 42 to 111 um (10th to 90th percentile),
across the east column, to x 34 to 74 um and y 6 to 11 um. ``doc/layout_units.png`` (``make unit-picture``) shows the units:
input window green, X interpolators yellow, Y interpolators cyan, detector, loop filter and NCO magenta,
correlator red, the register-file region dark green, capture control purple and the output registers
blue.

A region for each interpolator strip, east of its table, was tried twice and dropped. With the registers
alone in each region, the placer clumped them in one corner, the correlator moved north, and 141 edges
were over the reserve with 6.6 ps of setup slack. With each strip 18 um wide and holding every logic cell
that only its interpolator reads (2,300 to 2,400 a strip, the window's selection for that rail among
them), global routing ended with 36 edges over the reserve, most between the XI/XQ strips and the east
column where the detector, filter and NCO were left 8 um, and with 11.5 ps of setup slack at global route
against 13.5 ps for the kept layout. Routing demand rose from 583,000 to 658,000 tracks, since the Y rails'
samples and the strips' outputs then cross the columns.

Worst paths
-----------

Ten worst setup endpoints of clk_core at SS and ten worst hold endpoints at FF, func mode, from
``scripts/report_paths.tcl`` on the final DEF with the flow's SPEF:

::

    setup endpoint at SS                                             slack (ps)  unit
    u_training_correlator.accumulator[10][15]$_SDFF_PP0_/D                 16.7  u_training_correlator
    u_timing_detector.product_b[0][15]$_DFFE_PP_/D                         18.1  u_timing_detector
    u_training_correlator.accumulator[10][14]$_SDFF_PP0_/D                 21.1  u_training_correlator
    u_training_correlator.accumulator[62][13]$_SDFF_PP0_/D                 21.6  u_training_correlator
    u_interpolator_xi.product[1][1][13]$_DFF_P_/D                          21.9  u_interpolator_xi
    u_training_correlator.accumulator[113][14]$_SDFF_PP0_/D                21.9  u_training_correlator
    u_interpolator_xq.product[1][2][13]$_DFF_P_/D                          22.1  u_interpolator_xq
    u_training_correlator.accumulator[10][13]$_SDFF_PP0_/D                 22.3  u_training_correlator
    u_training_correlator.accumulator[11][15]$_SDFF_PP0_/D                 23.2  u_training_correlator
    u_nco.phase[21]$_SDFFE_PP0P_/D                                         23.3  u_nco

::

    hold endpoint at FF                                              slack (ps)  unit
    u_training_correlator.search_magnitude[3][1]$_DFF_P_/SI                10.6  u_training_correlator
    u_training_correlator.peak_magnitude[3][1]$_SDFFE_PP0P_/SI             11.1  u_training_correlator
    u_capture_control.invalid$_SDFFE_PP0P_/SI                              12.9  u_capture_control
    u_training_correlator.current_y[18]$_DFFE_PP_/SI                       13.2  u_training_correlator
    u_training_correlator.search_value_2[2][12]$_DFF_P_/SI                 13.2  u_training_correlator
    u_capture_control.done_pulse$_SDFF_PP0_/SI                             13.4  u_capture_control
    u_capture_control.word_count[3]$_DFFE_PP_/SI                           13.5  u_capture_control
    u_training_correlator.next_x[63]$_DFFE_PP_/SI                          13.6  u_training_correlator
    u_capture_control.held_x[5]$_DFFE_PP_/SI                               13.6  u_capture_control
    u_capture_control.word_count[4]$_DFFE_PP_/SI                           13.6  u_capture_control

Setup is spread over the correlator's accumulators, the detector's products, two interpolator products and
the NCO phase, within 7 ps of each other, so no single path stands out. The hold endpoints are scan links
(SI pins) in the correlator and capture control, padded by the flow's 10 ps hold margin.

Sign-off
--------

A sign-off of ``slack``, ``clocks`` and ``electrical`` on the trial layout of the last row passed, and the
whole sign-off of the final build (``signoff_fourth``) passed every check. There the worst clk_core setup
slack at SS is +25.2 ps (``u_timing_detector.product_b[0][15]``), against +17.8 ps on the frozen layout,
and the worst hold slack +10.7 ps at FF in both modes, against +13.3 ps. The final build was made again
from a clean build folder (``make clean-flow``, ``make layout``) and gave the same global route, slack and
clock figures as the trial.

Clock and cells of the final layout (``make check-clock``, ``make check-cells``):

=====================================  =================  =================
Item                                   Frozen layout      Closure layout
=====================================  =================  =================
clk_core latest sink at SS             296.0 ps           274.2 ps
clk_core mean at SS                    265.3 ps           261.0 ps
clk_core skew at SS                    35.4 ps            20.9 ps
tap-table offsets at SS                -9.8 to -20.7 ps   -8.8 to -20.9 ps
cells                                  45,603             46,493
hold buffers                           3.72% of area      4.22% of area
SLVT cells                             13.76%             10.76%
utilization                            55.7%              56.2%
=====================================  =================  =================

What is left
------------

- Hold buffers rose from 3.72% to 4.22% of the cell area (limit 8%), and the worst hold slack fell from
  +13.3 to +10.7 ps, on scan links in the correlator.
- The interpolator strips are placed where their connections pull them, not beside their own tables as
  the plan shows.
