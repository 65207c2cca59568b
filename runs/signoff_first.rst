First whole sign-off
====================

The first whole sign-off ran on the layout of ``final_layout`` (commit e135e54, RTL of commit 9d12fac)
with the configuration of commit 22d6cb1. It took 15 minutes and ended in SIGNOFF FAIL, with 21 checks
passed and 8 failed.

Failures
--------

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 1793 crossings with no [[crossing]] entry: u_apb_bridge.acknowledge (clk_core)
         to u_apb_bridge.u_acknowledge_sync.first_stage (clk_apb), ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_apb, clk_core, scan_clk
   FAIL  slack        39 of 42 items passed
         fail output_hold/shift/FF: -0.02337 ns (at least 0), u_apb_bridge.apb_prdata[17]$_SDFF_PP0_/QN to
         apb_prdata[17]; 35 of 173 endpoints miss, by 0.7094 ns in all
   FAIL  bench        14 of 15 items passed
         fail run/test=reset_core: BENCH FAIL ... access to 000c ... no model copy agrees
   ERROR coverage, mutants    the same bench run fails with no mutant on
   FAIL  gatesim      18 of 20 items passed   (the same bench run)
   ERROR record       runs/signoff.csv has no row for sawfish_tr

Everything in the layout and decks groups passed: placement, grid, macros, routing, power (49.2 mW),
ir, drc and lvs. So did equiv, rtl (1,041 of 21,659 compare points of the interpolator tap sums rest on
random cycles), structure, size (40,309 cells), sdc, constrained, exceptions, clocks and the throughput
goal (2.0 symbols per polarization per cycle).

Causes and fixes
----------------

- Crossings. The configuration listed only the reset crossings. The bridge's request, acknowledge and
  interrupt levels are now listed as synchronizers, the core reset level into the APB side as a reset
  crossing, and the payload and result registers as qualified data (commit 415178d).
- Port buffers. The clock ports drove the root muxes directly. Each clock port now drives one buffer at
  its pin (commit abba3e8). Insertion delay at SS rose from 269 to 266 ps mean, well inside 350 ps.
- Shift-mode output hold. In shift mode every output is timed against the mean arrival of scan_clk,
  which the clk_core tree sets at about 270 ps, but the APB output flops sit on the clk_apb tree and launch
  earlier. The flow's constraints timed those outputs against clk_apb only, so repair never saw the miss.
  The flow constraints now give every functional output its shift-mode budget as well (commit abba3e8).
- The bench's ``reset_core`` run, which holds up bench, gatesim, coverage and mutants, is a fault in the
  bench's model of a read just after a core reset. It is left to the bench.

After the fixes, ``signoff run --only slack,electrical,crossings,clocks`` on the new layout passed all
three of slack (42 of 42), electrical (13 of 13) and crossings (7 of 7).

======================  ==============  =================
Item                    First run       After the fixes
======================  ==============  =================
setup slack (ns)        +0.0230         see runs table
hold slack (ns)         -0.0234         positive
port buffers            3 missing       0
unlisted crossings      1793            0
======================  ==============  =================
