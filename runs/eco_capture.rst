Release 1.1 ECO: training-aligned capture
=========================================

The ECO adds TRAIN_CONTROL.capture and CAPTURE_CONTROL.from_training (specification, Capture with
training) to the routed release 1.0 database without touching any release 1.0 cell. The patch in ``eco/``
is applied to a copy of the RTL, model and bench, the copy is synthesized by the release 1.0 script, and
``eco/capture_eco.tcl`` (``make eco-layout``) edits the database from the release 1.0 ``6_final.odb``. The
flow's final step then writes the DEF, netlist, parasitics and GDS as for release 1.0.

What the script changed
-----------------------

The script compares register names between the patched netlist and the database. Four registers are new
(``u_register_file.training_capture``, ``u_capture_control.training_delay[1:0]`` and
``u_capture_control.from_training``). Every register or clock-gate input that reads one of them through logic
is a changed endpoint: 18 in all, namely the four new registers, ``busy``, ``done``, ``invalid``,
``holding`` and ``word_count[6:0]`` of capture control, ``core_read_data[3]`` and ``core_read_data[30]``
of the register file, and the enable of ``u_capture_clock_gate``. The held symbols needed no change, since
synthesis reduces their enable to ``busy`` alone.

The cones behind the 18 endpoints (518 cells, back to 348 register, macro and port nets) were copied, the
new flops became scan flops, and the cells that the old cones left without a reader were removed. Most of
the copied logic is the read multiplexer of data bits 3 and 30, which reaches every source of a register
read, the 128 correlator accumulators among them.

From ``build/eco/flow/logs/asap7/sawfish_tr/base/eco.log``::

   [INFO ECO-0008] 18 changed endpoints, 518 cone cells, 348 leaf nets
   release 1.0, placement RC    setup     52.4 ps  hold    -20.2 ps
   [INFO ECO-0012] 522 cells added, 123 cells removed
   [INFO ECO-0021] scan chain 2: 986 flops on clk_core
   [INFO ECO-0021] scan chain 3: 986 flops on clk_core
   [INFO ECO-0021] scan chain 4: 986 flops on clk_core
   ECO placed, placement RC     setup    -67.0 ps  hold    -44.5 ps
   [INFO ECO-0024] 66 cells added by repair, 583 new cells in all
   ECO repaired, placement RC   setup      8.7 ps  hold     11.9 ps
   [INFO ECO-0025] 1137 nets routed again

- The four flops hang on two leaves of the ungated clk_core tree, 2.6 to 14.8 um away, and none on the
  capture-gated tree. They joined chains 2, 3 (two flops) and 4, whose lengths went from 985, 984 and 985 to
  986 each. The other chains are unchanged.
- Legalization with every release 1.0 cell locked moved 45 new cells by up to 15.3 um, because the
  register-file area has little free space.
- Right after placement, the copied read multiplexer (synthesis sizes, no buffers) missed the 889 ps bound
  of the APB payload crossing by 67 ps at SS, and a scan link into ``core_read_data[30]`` missed hold by
  44.5 ps on placement estimates. Repair was then run with every release 1.0 cell and every net without a
  new pin held. It added 47 buffers and 21 hold buffers, resized new cells only, and brought both to
  +8.7 ps and +11.9 ps on the same estimates.
- Detailed routing of the 1,137 nets ended with no violation after six passes (315 at the first), and no
  antenna violation.

The whole stage takes about 12 seconds, and the final step with the GDS merge about 15 more. Two runs of
``make eco-layout`` gave the same final DEF and netlist.

Sign-off
--------

``signoff run signoff/sawfish_tr_capture_eco.toml --only logic,timing,layout,decks`` on this layout passed
all 22 checks it ran, with the frozen check against the release 1.0 routed DEF:

=================  ========  ======  ========
figure             goal      ECO     release
=================  ========  ======  ========
cells_added        <= 620    583     n/a
cells_removed      <= 130    123     n/a
cells_moved        0         0       n/a
cells_resized      0         0       n/a
nets_rerouted      <= 1,421  1,414   n/a
=================  ========  ======  ========

Pins, pin order, outline, placement and clock tree showed no change beyond the listed exceptions (the four
new sinks and the 123 removed cells).

The goals were set from the script's own counts before the first sign-off run: 588 cells added (522 copied
or new, 66 from repair), 123 removed, no release 1.0 cell moved or resized, and the 1,137 rerouted nets with
a quarter more for neighbours that the router rips up. The nets goal was first written as 1,400, which is
not what that derivation gives (1,137 x 1.25 = 1,421). The first run measured 1,414, so that slip alone would
have failed it; the goal now states the derivation's figure. Repair also removed or rebuilt some of the copied
cells, so 583 new cells stand against the 588 counted.

Timing by corner, in ps (sign-off's worst slack over both modes):

=======  ========  ========  ========  =======  =======  =======
Layout   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=======  ========  ========  ========  =======  =======  =======
1.0      +25.2     +228.3    +265.4    +23.5    +17.6    +10.7
ECO      +20.7     +228.4    +266.3    +24.1    +18.0    +11.0
=======  ========  ========  ========  =======  =======  =======

The worst setup path at SS is now the APB payload crossing from ``u_apb_bridge.core_address[11]`` to
``u_register_file.reference_staging[58]`` (its 889 ps bound), which lost about 26 ps in the flow's report
because the new read multiplexer loads the address bits. The flow's report also shows the correlator
accumulator path 5 ps slower (+16.7 to +11.7 ps), since the new multiplexer reads accumulator bits 3 and 15.
Hold is unchanged at its worst point, the scan link into ``u_training_correlator.search_magnitude[3][1]``.

Other figures on the ECO layout: 46,953 placed cells, utilization 56.5%, hold buffers 4.21% of cell area,
SLVT 10.75% of cells, clk_core insertion at SS latest 274.3 ps, mean 261.3 ps, skew 20.8 ps, offsets 9.0 to
21.1 ps early (``make eco-checks``), IR drop 1.93% (estimate), power 49.17 mW, router DRC 0, LVS clean, and
the frozen die of 20,016.6 um2.

What failed on the way
----------------------

- The first version of the script read the netlist's plain instance names only as words, and missed the
  one register named without escapes (``core_reset$_DFF_P_``), so the fan-out search found 6,971 endpoints.
- Register names carry escaped brackets in the database and not in the netlist, which first made 1,000
  interpolator registers look new.
- Macro outputs come as a concatenation on the bus pin (``rd_out({...})``), which the first parser skipped.
- The sweep of dead cells tried to read a net that it had already removed.
- Chain tracing first stopped at the first inverter: the release 1.0 repair put inverter pairs on some scan
  links, so the trace follows buffers and inverters.
- The list of new cells for the picture held cells that repair had removed again; the new cells are now
  counted by name after repair.

Not checked here: the bench, gate simulation, coverage and mutants of the patched copy, which the full
sign-off of the configuration runs (``runs/signoff_eco.rst``).
