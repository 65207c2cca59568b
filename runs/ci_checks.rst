CI's placed proofs, release 4.0's function group and the clock check's offset pins
===================================================================================

Placed proofs and release 4.0's function group in CI
----------------------------------------------------

The lanes of releases 3.0, 3.1, 3.2 and 4.0 ran their flows through global placement, with the scan swap
and stitch, the spares and, for 4.0, the register-file obstruction, but proved none of those netlists
equal to the RTL, and the sign-off's function group ran in CI only on the configurations of releases 1.0,
1.1 and 2.1. From commit 29875d6 each of those four lanes runs ``equivalence-placed`` after ``ci-flow``,
release 4.0's lane runs ``test-equivalence-placed`` after it, and ``grade-1333-function`` runs ``signoff
run signoff/sawfish_tr_1333.toml --only lock,design,bench,coverage,mutants`` in a lane of its own.

First run
~~~~~~~~~

``.ci/run`` in a fresh clone of commit 29875d6 with an empty HOME failed after 21 minutes 32 seconds::

   ERROR mutants      0 of 1 items passed, 0 s
           error run: [[extra_bench]]: there is no file build/two_clock_bench/gated_bench/gated_probe.sv
   ERROR coverage     0 of 1 items passed, 0 s
           error run: [[extra_bench]]: there is no file build/two_clock_bench/gated_bench/gated_probe.sv

Release 4.0's configuration reads the copy of release 3.1's extra bench that release 3.2's rules patch,
and only ``two-clock-gated-bench`` made it, later in release 3.2's lane, removing the folder first. The
copy is now a file target of its own, made in CI's serial first step (commit 004b3e9). The placed proofs
of releases 1.0, 2.0 and 3.0 had passed in that run.

Second run
~~~~~~~~~~

``.ci/run`` in a fresh clone of commit 004b3e9 with an empty HOME passed in 36 minutes 25 seconds. It was
not alone: the whole ``make signoff`` of ``runs/release.rst`` (Release 4.0) ran beside it from start to
end, in the sign-offs of releases 1.1 to 2.1's spare base. Each placed proof ended::

   Verdict: EQUIVALENT (exit 0)

for releases 1.0, 2.0, 3.0, 3.1, 3.2 and 4.0. The bad case changed one line of release 4.0's placed
netlist::

   <  AND2x2_ASAP7_75t_R _44365_ (.A(_07292_),
   >  OR2x2_ASAP7_75t_R _44365_ (.A(_07292_),

and the proof found the two unequal at ``apb_prdata[0]`` and 6,169 more points::

   Verdict: NOT-EQUIVALENT (exit 1)
   the placed proof refuses a netlist with one gate changed

``test-equivalence-placed`` passes only on that exit: a pass, no answer (exit 2) or a refused input fails
it (``run_equivalence_refused`` in ``tools/tools.mk``).

Release 4.0's function group, in the same run::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 2088 s
   PASS  coverage     3 of 3 items passed, 2158 s
           note: lines: 97.9% by the design's own bench alone, which is what binds at a release
           note: branches: 96.9% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2183 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL sawfish_tr_1333 (not signed off): 4 passed; not applicable: lock; not run: ...

(PARTIAL because the other groups were not asked for; the lock is not applicable in a clone that has no
locked limits beside it.) The group ran from the start of the parallel step to its end, about 36 minutes;
the last of the other lanes, release 4.0's flow lane, ended about 4 minutes before it. With four lanes at a
time, the four function lanes took the first four places and the flow lanes started as the three shorter
ones ended, after 18 to 21 minutes. CI is therefore over its 20-minute aim.

Run alone
~~~~~~~~~

``.ci/run`` in a fresh clone of commit 0d83a24 with an empty HOME, alone on the machine, passed in 35
minutes 45 seconds, with the same six placed proofs equal, the bad case unequal (exit 1) and release 4.0's
function group passing (bench 2,045 s, coverage 2,068 s). The lane of that group sets CI's time alone too.
The last alone figure without it is 11 minutes 19 seconds at commit 8524f0a (``runs/release.rst``).

The function group's failure on a bad input is the sign-off's own check and is not tested by the project.
The release run of ``runs/signoff_1333.rst`` shows it catching its planted fault.

The clock check's offset pins
-----------------------------

The clock check took the four tap-table clock pins out of the set on which the skew is computed for every
release, and held them only to 100 ps from the mean and to the 350 ps insertion bound. Releases 3.1, 3.2 and
4.0 feed the tap tables from the leaf (``TAP_TABLE_CLOCK_LEVELS = 0``) and their offset tables list no
offset. From commit 59a7e3e the offset pins follow the release's ``TAP_TABLE_CLOCK_LEVELS``, read from its
flow configuration: the tap tables for releases 1.0 to 3.0, none from release 3.1, where every clk_core
sink counts in the skew.

The whole ``make signoff`` from a fresh clone of commit 59a7e3e (``runs/release.rst``) ran the checks with
this setting. Releases 1.0 to 3.0 report ``offset pins: u_tap_table_*.u_ram/clk`` and pass as before.
Releases 3.1, 3.2 and 4.0 report ``offset pins: none, every clk_core sink is held to the skew`` and pass,
with these figures on the final layouts, at SS over every clk_core sink:

=======  ========  ========  ========  ========  ============================  =====================
Release  earliest  latest    mean      skew      latest sink                   before (offset pins
         (ps)      (ps)      (ps)      (ps)                                    apart), latest, skew
=======  ========  ========  ========  ========  ============================  =====================
3.1      254.0     283.9     261.3     29.9      capture buffer Y ``clk``      283.9, 29.9
3.2      263.8     294.4     269.5     30.6      tap table YQ ``clk``          294.3, 30.5
4.0      253.5     281.1     261.8     27.7      reference bank Y ``clk``      281.1, 27.7
=======  ========  ========  ========  ========  ============================  =====================

At TT and FF the figures are unchanged (3.1: 20.8 and 17.0 ps; 3.2: 23.6 and 20.7 ps; 4.0: 21.3 and 18.0
ps). Releases 3.1 and 4.0 are unchanged at SS too, since their tap tables arrive inside the earlier range. Release 3.2's tap table YQ arrives 0.1 ps after reference bank Y, the latest sink before, so its SS
figures rise by 0.1 ps; the release notes and the integration notes now give them.

The six-buffer bad case (``tests/cases/clock_late_table.tcl``) fails on each of the three as a skew led by
the XI tap table, where releases 1.0 to 3.0 fail it as an offset. Release 3.1, on the tree as built::

   offset pins: none, every clk_core sink is held to the skew
   FAIL: u_tap_table_xi.u_ram/clk insertion 529.5 ps over 350 ps at slow
   FAIL: skew 248.1 ps over 80 ps at slow, latest sink u_tap_table_xi.u_ram/clk
   FAIL: skew 124.7 ps over 80 ps at fast, latest sink u_tap_table_xi.u_ram/clk

Release 3.2: 238.5 ps at slow, 165.4 ps at typical and 124.1 ps at fast; release 4.0: 243.7, 167.2 and
124.4 ps; each led by the same pin.

A case with the pin between 80 ps after the earliest sink and 100 ps after the mean, which the old setting
would have passed, was not built: no number of the case's buffers lands there at every corner below the
350 ps insertion bound, and no such case was made another way.
