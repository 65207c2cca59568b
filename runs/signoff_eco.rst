ECO sign-off
============

``signoff run signoff/sawfish_tr_capture_eco.toml --record`` on the ECO layout of ``runs/eco_capture.rst``
(ECO script of commit 1e73e39, patch of commit 5b32391) took 16 minutes, beside a mutant run of the bench,
and ended::

   PASS  frozen       6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sawfish_tr_capture_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench's files were regenerated from a later state of the patch two minutes into that run, so its
bench, gate-simulation, coverage and mutant items may mix two versions of the bench. The release run and
the clean-checkout ``make signoff`` (``runs/release.rst``) ran on the committed patch alone and passed the
same checks. Its figures are the rows ``sawfish_tr_capture_eco`` of ``runs/signoff.csv``. The configuration includes the
same locked limits as ``sawfish_tr``, and its bench is the patched one, with the runs test=aligned_capture
and test=aligned_meet added to the ten of release 1.0.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +20.7     +228.4    +266.3    +24.1    +18.0    +11.0
shift  +4635     +4730     +4781     +24.1    +18.0    +11.0
=====  ========  ========  ========  =======  =======  =======

The worst setup path at SS is the APB payload crossing from ``u_apb_bridge.core_address[11]`` to
``u_register_file.reference_staging[58]`` against its 889 ps bound, and the worst hold path is the release
1.0 scan link into ``u_training_correlator.search_magnitude[3][1]``.

- Frozen figures against their goals: 583 cells added (at most 620), 123 removed (at most 130), none moved
  or resized (goals 0), 1,414 nets rerouted (at most 1,421). Pins, pin order, outline, placement and the
  clock tree are unchanged apart from the listed new sinks and removed cells.
- Goals of the limits: die area 20,016.6 um2 (at most 20,017), 2 symbols per polarization per cycle.
- IR drop 1.93% (13.5 mV at the west capture buffer) and power 49.17 mW, both estimates on the SRAM models.
- Routing: no violation, no open, nothing above M7. DRC: nothing outside the rules that stock blocks break.
  LVS clean.
- Equivalence of the final netlist with the patched synthesized netlist, and the RTL check against the
  patched RTL, passed. 1,050 of the RTL check's 21,671 points (the interpolator's tap sums) rest on its
  random runs, as in release 1.0.
- Coverage of the patched RTL: 97.7% of lines and 97.0% of branches, 97.4% and 96.4% by the bench alone.
- Mutants: 29 of 30 in the general draw and 18 of 20 in the control draw, one more in each proved
  equivalent. The survivors (28, 92 and 94) are the release 1.0 ones in the correlator's peak search and
  reference step and in the bridge's acknowledge, which the README lists. None lies in the new logic in this
  draw.
- ``clock_skew_ns`` is 165.1 ps, the scan_clk spread across the clk_core and clk_apb trees in shift, as in
  release 1.0.

The project's own checks on the same layout and the patched RTL (``make eco-checks eco-test-checks
eco-handoff``) passed, each failing on its bad case: equivalence of the ECO netlist with the patched RTL,
scan shift of every chain on the logged lengths (984, 985, 986, 986, 986, 985, 985 and 87), the same netlist
failing on the release 1.0 lengths, the four-state reset check, the loop latency (7 cycles in all eight
runs, simulator only), 350 pins as planned, the clock check (274.3 ps latest and 20.8 ps skew at SS), the
cells check (4.21% hold buffers, 10.75% SLVT) and the 13 hand-off views with their six ``sta`` sessions.
