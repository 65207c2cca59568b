Sign-off of the 1,200 MHz grade
===============================

``signoff run signoff/sawfish_tr_1200.toml --record`` on the kept layout of trial 2
(``runs/grade_trials.rst``, ``make grade-layout`` at commit a4c9d98) took 17 minutes, alone on the machine,
and ended::

   PASS  slack        42 of 42 items passed
   PASS  frozen       3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=52.379 period_ns=0.833 setup_slack_ns=0.022986 hold_slack_ns=0.013931 ...
   SIGNOFF PASS sawfish_tr_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes the locked limits of the grade (clk_core at 0.833 ns, the scaled SRAM powers)
and reads the grade's constraints ahead of the functional ones, and its bench is the patched one of
release 1.1. Its figures are the rows ``sawfish_tr_1200`` of ``runs/signoff.csv``.

Slack against release 1.1
-------------------------

Worst slack in ps, func mode (shift setup in ns), from the sign-off's slack check. Release 1.1 is
``signoff_eco`` at 889 ps.

==============  ==========  ==========  ==========  =========  =========  =========
Release         Setup SS    Setup TT    Setup FF    Hold SS    Hold TT    Hold FF
==============  ==========  ==========  ==========  =========  =========  =========
1.1 (889 ps)    +20.7       +228.4      +266.3      +24.1      +18.0      +11.0
2.0 (833 ps)    +23.0       +253.8      +351.7      +27.4      +23.3      +13.9
2.0, shift      +6.89 ns    +7.06 ns    +7.16 ns    +27.4      +23.3      +13.9
==============  ==========  ==========  ==========  =========  =========  =========

The worst setup path at SS is an XQ interpolator product, from ``u_input_window.samples[64]`` to
``u_interpolator_xq.product[0][2][13]``, and the worst hold path at FF a correlator scan link, from
``u_capture_control.held_x[11]`` to ``u_training_correlator.first_plus[1][1][5]``.

Worst paths by unit
-------------------

From ``scripts/report_trial.tcl`` on the final database with the flow's extracted parasitics (setup at SS,
ps). These read lower than the sign-off's: the XQ product at +18.5 ps here is the sign-off's worst path at
+23.0 ps.

=========================  =======  ==========================================================
Unit                       Slack    Endpoint
=========================  =======  ==========================================================
u_training_correlator      +17.3    ``accumulator[62][15]``, from ``window_add[1][15]``
u_interpolator_xq          +18.5    ``product[0][2][13]``, from ``u_input_window.samples[64]``
u_timing_detector          +19.5    ``product_a[2][14]``
u_interpolator_yq          +20.8    ``product[3][3][13]``
u_interpolator_yi          +22.3    ``tap_sum[1][16]``
u_interpolator_xi          +24.2    ``product[1][2][13]``
u_loop_filter              +37.5    ``step[13]``, from ``u_timing_detector.error[15]``
u_register_file            +49.9    ``core_read_data[0]``, from ``u_apb_bridge.core_address[2]``
u_nco                      +62.0    ``slip_insert``, from ``u_register_file.loop_open``
=========================  =======  ==========================================================

The NCO phase and the correlator accumulators, which launch and capture on the same flops, met on cell
speed and placement with no offset.

Crossings and ports
-------------------

- The worst crossing at SS in the sign-off is the APB payload into the core read data, from
  ``u_apb_bridge.core_address[2]`` to ``u_register_file.core_read_data[0]``, +53.8 ps against its 833 ps
  bound (+21 ps in release 1.1 against 889 ps). The core-to-APB direction has +595 ps in the flow's report.
- Equalizer outputs: the worst ``eq_`` path at SS is ``output_sample[101]`` to ``eq_yq[5]``, +162.7 ps
  against the 355 ps budget (sign-off output setup). Port delays count from the mean clk_core arrival, and
  the sign-off's clocks check finds every one of the 255 port registers within 6.7 ps of that mean at SS
  (the farthest is an input register, 6.7 ps early), so the east output registers clock less than 6.7 ps
  late.
- Channelizer inputs: +182.3 ps at SS (flow report). APB inputs and outputs: +1,882 and +2,212 ps.

Other figures
-------------

- Frozen against the release 1.1 routed DEF: pins, pin order and outline have no change.
- Clocks: clk_core mean arrival 261.2 ps at SS; ``clock_skew_ns`` is 34.9 ps, against 165.1 ps in release
  1.1, since the clk_apb tree now arrives with the clk_core tree (254.4 against 262.0 ps mean at SS by
  ``make check-clock``).
- IR drop 2.06% on VSS and 1.99% on VDD (14.4 mV at the west capture buffer), power 52.38 mW on
  test=workload at TT, of which 42.9 mW is in the SRAMs. Both rest on the abstract SRAM models and the
  grade's SRAM figures, so both are estimates.
- Routing: no violation, no open, nothing above M7. DRC: nothing outside the rules that stock blocks break.
  LVS clean.
- Equivalence of the final netlist with the synthesized one is proved, and the RTL check against the
  patched RTL passed; 1,046 of its 21,671 compare points (interpolator tap sums) rest on its 64 random runs
  of 20,000 cycles, as in releases 1.0 and 1.1. The project's own equivalence of the final netlist with the
  patched RTL is a full proof (``make grade-checks``).
- Coverage of the patched RTL: 97.7% of lines and 97.0% of branches, 97.4% and 96.4% by the bench alone.
- Mutants: 28 of 30 in the general draw and 18 of 20 in the control draw, one more in each proved
  equivalent. The survivors are 28, 92 and 94 of release 1.1, and 18, which the release 1.1 runs caught on
  the same RTL and bench: bit 12 of the negated search value in the correlator's magnitude. The bench is
  locked for the grade, so no better test was added; the survivor is listed in the release notes.
- Cells: 46,122 placed, 6,983.1 um2 of standard cells, hold buffers 2,626 cells and 2.92% of the
  standard-cell area, SLVT 9.72% of cells (``make check-cells``).

The project's own checks on the same layout (``make grade-checks grade-test-checks grade-offsets
grade-handoff``) passed, each failing on its bad case: equivalence of the final netlist with the patched
RTL, scan shift of every chain (985, 985, 985, 986, 985, 985, 986 and 87), the four-state reset check, the
loop latency (7 cycles in all eight runs), 350 pins as planned and equal to release 1.1's, the clock check
(284.5 ps latest sink, 30.1 ps skew at SS, offsets 20.2 to 32.8 ps early), the cells check, the offset
paths and the 13 hand-off views with their six ``sta`` sessions, whose abstract and pin order equal
release 1.1's byte for byte.
