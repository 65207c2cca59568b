Fourth whole sign-off
=====================

The fourth whole sign-off ran on the closure layout (``runs/closure_layout.rst``: layout flow at commit
3bdd571, RTL frozen at commit 9d12fac), with the bench and configuration of commit 85036b7. A first run
without ``--record`` passed every check but the record, whose figures had moved with the new layout (setup
slack, hold slack, cell area, power, wire length). The second ran with ``--record``, took 14 minutes and
ended in SIGNOFF PASS.

.. code-block:: text

   PASS  goals        2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=2 synth_cells=39829 die_area_um2=20017 core_area_um2=18813
   cell_area_um2=6947.9 wire_length_um=3.3632e+05 power_mw=49.162 period_ns=0.889
   setup_slack_ns=0.02522 hold_slack_ns=0.010742
   SIGNOFF PASS sawfish_tr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing by mode and corner (ps):

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +25.2     +228.3    +265.4    +23.5    +17.6    +10.7
shift  +4637     +4730     +4781     +23.5    +17.6    +10.7
=====  ========  ========  ========  =======  =======  =======

The worst setup path at SS runs from ``u_timing_detector.difference_b[0][2]`` to
``u_timing_detector.product_b[0][15]``, and the worst hold path at every corner is the scan link from
``output_sample[2]`` into ``u_training_correlator.search_magnitude[3][1]``. On the frozen layout the
figures were +17.8 ps and +13.3 ps (``signoff_third``).

- Goals: die area 20,016.6 um2 against the goal of at most 20,017 um2, and 2 symbols per polarization per
  cycle.
- IR drop: 1.86% on VDD and 1.93% on VSS (13.5 mV), both at the west capture buffer, an estimate on the
  SRAM powers of the specification.
- Power: 49.16 mW on test=workload at TT, 40.2 mW of it in the SRAMs (estimate).
- Routing: no violation, no open and no net above M7. DRC: no error outside the 14 rules that stock
  blocks break too. LVS: no open or short.
- Coverage: 97.2% of lines and 96.6% of branches with the extra bench, 96.9% and 96.0% by the bench
  alone, which is what binds at a release. Mutants: 30 of 30 caught in the general draw, 18 of 20 in the
  control draw, with mutants 92 and 94 surviving and 28 set aside, as the README lists.
- Clocks: ``clock_skew_ns`` is 164.6 ps, the spread of scan_clk in shift at SS from ``apb_reset`` on the
  clk_apb tree (108.9 ps) to ``u_apb_bridge.result_data[10]`` on the clk_core tree (273.5 ps). Over the
  clk_core registers alone in func at SS the spread is 15.7 ps.

The project's own checks ran on the same layout (``make equivalence-final own-checks test-checks
test-own-checks handoff test-handoff-check``). The stitched final netlist is equivalent to the RTL with scan
shift held off, every chain shifts a pattern through, no control output is unknown after reset, the loop
latency is 7 cycles in all eight closed-loop runs, and the pin, floorplan, clock, cell and hand-off checks
pass. Each of them fails on its bad case.
