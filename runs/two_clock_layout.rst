Layout of release 3.2
=====================

``make two-clock-layout`` lays out the synthesized RTL with all four patches (40,601 cells, ten macro clock
gates) with ``two_clock/config.mk``: release 3.1's outline, bands, pins, spare plan, grid, density settings,
M6 reserve, gates and repair, with the two capture buffers on fakeregfile_128x64 register files. From the
synthesized netlist to the final report it takes about two minutes on eight threads. The figures below are
from the run that was kept, after the floorplan attempts in the next section.

Floorplan
---------

The register files take the slot of release 3.1's two 128x64 SRAMs on the south edge in the east part
(``CAPTURE_SLOT_WIDTH`` = 33.44 um), one at each end, so the west file starts where 3.1's west buffer did
(die x 76.52 um) and the east file ends 16.4 um from the core's east edge. In 3.1's placement the capture
control sits north of that slot (mean at x 86, y 38 um) and the APB bridge with the register file in the
band to the west (x 46, y 6 um). Both files share their write and read addresses. We tried four
arrangements and judged each at global route, then checked the kept one against the kit's abstract:

.. list-table:: Floorplan attempts
   :header-rows: 1

   * - attempt
     - files
     - global route
     - detailed route
   * - 1
     - both facing west (R0), read pins at the bottom, kit abstract
     - clean
     - 694 violations at the two pin edges
   * - 2
     - as 1, with M4 obstructed over the whole file
     - 4 M6 edges over by one, at the west file's pin edge
     - not run
   * - 3
     - facing each other across the channel, read pins at the bottom
     - 1 M6 edge over, behind the west file at y 6 um
     - not run
   * - 4
     - facing each other, read pins at the top (R180 and MX)
     - clean
     - 0 violations
   * - 5
     - as 4, with the kit's abstract
     - 4 edges over by one, behind the west file at y 11 to 21 um
     - not run

Attempt 1 followed the read side alone: every pin faces the bridge in the west. The router could not reach
the pins cleanly (``5_2_route.log``)::

   Violations left: 338 Metal Spacing on M4, 140 Short on M4, 111 Lef58EolKeepOut on M4, ...
     30 at ( 76.36 8.68 ) - ( 76.62 10.01 ): pins or wires hemmed in by obstructions or supply wires

The kit's abstract of the register file obstructs M4 only from 0.1 um inside its pin edge, where its SRAM
abstracts obstruct the whole macro, and the router dropped vias onto the pins and between them. The flow
now reads a run-time copy of the abstract with M4 obstructed over the whole file (``REGISTER_FILE_LEF`` in
``two_clock/config.mk``, made by ``two_clock/two_clock.mk`` from the kit's file). The sign-off and the
hand-off views still read the kit's abstract, and the copy only takes routing room away. Attempt 5 took the
kit's abstract again with the kept orientation, and its global route overflowed, so the copy stays.

Attempt 2 then overflowed M6 at the west file's pin edge. Of that file's 128 write-data connections, 100 came
from cells in the channel east of it, as did the shared addresses: the capture control's registers had
settled between the files and their wires crossed the west file on M6, its only horizontal layer. Two router
settings did not help and were dropped: a lower M6 reserve over the files (region adjustment to 10%) cut
the layer's capacity further and gave 218 edges over, and M6 at 15% instead of 20% gave the same 4 edges,
since each gcell keeps the same whole number of tracks. Attempt 3 turned the files to face the channel, so
that write data and shared addresses reach both pin edges from it and only the read multiplexer's word
crosses to the bridge. One edge stayed over, behind the west file at the bridge's height, where that word
crossed the file on M6 next to the read-data pins at its bottom. Attempt 4 flips both files so the read pins
are at the top and the word leaves the channel above the west file, where every horizontal layer is free.

The kept floorplan:

- West file ``u_capture_buffer_x.u_ram`` at die (76.518, 2.184) um in R180, east file
  ``u_capture_buffer_y.u_ram`` at (101.574, 2.184) um in MX; place_macro lifts both by 24 nm onto the M4
  tracks. Pins face the 16.70 um channel between them, read data at the top, write data, addresses and mask
  below, enables and clocks at the bottom.
- Halo 2 um and a 4 um hold-buffer band at half density along each pin edge, inside the channel
  (``flow/macro_place.tcl`` now puts the band on the east side for R180 as for MY).
- Register-file region of 3.1 unchanged, holding 370 registers and 594 logic cells.

The floorplan check (``scripts/check_floorplan.tcl``) holds the files on the south edge in the east part, the
west one facing east and the east one facing west, read pins above write pins, a band along each pin edge
while the bands stand, and at least 12 um between the two pin edges (two halos and two bands). It passes on
the floorplan and the placement (``register file channel 16.70 um (at least 12 um)``) and fails on its two new
bad cases, the east file mirrored to face east and the east file 11 um from the west one
(``make two-clock-test-floorplan-check``).

Spares and scan
---------------

75 spare groups (50 uniform, 13 moved out of a macro keep-out, 24 dense, 1 LVT), 1,125 cells with 150 spare
flops, 134.5 um2 and 2.00% of the standard cells at placement. The stitch gave 1,010 or 1,011 flops on each
of the seven clk_core chains and 101 on the clk_apb chain, which now holds the read pipeline.

Trees
-----

``make two-clock-checks`` (clock check on the final layout with its extracted parasitics):

.. list-table:: Insertion and skew at every register and macro clock pin, through the gates (ps)
   :header-rows: 1

   * - clock, corner
     - earliest
     - latest
     - mean
     - skew
     - latest sink
     - 3.1 mean, skew
   * - clk_core, SS
     - 263.8
     - 294.3
     - 269.5
     - 30.5
     - reference bank Y ``clk``
     - 261.3, 29.9
   * - clk_core, TT
     - 197.9
     - 221.6
     - 203.2
     - 23.6
     - reference bank Y ``clk``
     - 196.9, 20.8
   * - clk_core, FF
     - 161.8
     - 182.5
     - 168.0
     - 20.7
     - reference bank Y ``clk``
     - 162.8, 17.0
   * - clk_apb, SS
     - 275.7
     - 305.6
     - 278.8
     - 30.0
     - buffer X ``rclk``
     - 270.8, 2.8
   * - clk_apb, TT
     - 195.7
     - 218.4
     - 198.7
     - 22.6
     - buffer X ``rclk``
     - 192.7, 2.8
   * - clk_apb, FF
     - 151.0
     - 169.6
     - 154.0
     - 18.7
     - buffer X ``rclk``
     - 149.0, 3.0

Insertion stays under 350 ps and clk_core's skew under 80 ps. The tap tables arrive 9.4 to 25.0 ps after
the registers' mean, with no intentional offset. clk_apb's skew is the read gates' stage, since its flops
still lie within a few picoseconds of each other. The macro clock pins at SS (``make two-clock-macro-clocks``):

.. list-table:: Macro clock pins on the final layout at SS, extracted (ps)
   :header-rows: 1

   * - pin
     - gate input net
     - gate stage
     - pin
     - slew
     - offset from its clock's mean
   * - buffer X ``wclk``
     - ``clknet_5_2__f`` (clk_core)
     - 46.5
     - 289.7
     - 45.8
     - +20.3
   * - buffer Y ``wclk``
     - ``clknet_6_0__f`` (clk_core)
     - 49.0
     - 293.1
     - 45.7
     - +23.6
   * - buffer X ``rclk``
     - ``clknet_0`` (clk_apb)
     - 46.8
     - 305.6
     - 46.2
     - +27.3
   * - buffer Y ``rclk``
     - ``clknet_0`` (clk_apb)
     - 46.4
     - 305.4
     - 45.4
     - +27.1
   * - reference banks X, Y
     - clk_core
     - 48.5, 48.7
     - 290.0, 294.3
     - 45.7, 45.7
     - +20.6, +24.8
   * - tap tables XI, XQ
     - clk_core
     - 46.1, 46.7
     - 282.9, 278.9
     - 45.1, 45.3
     - +13.4, +9.4
   * - tap tables YI, YQ
     - clk_core
     - 46.8, 49.5
     - 286.8, 294.4
     - 45.8, 46.5
     - +17.3, +25.0

Means of the registers alone: clk_core 269.5 ps, clk_apb 278.3 ps. The clk_core tree is about 8 ps later
than 3.1's throughout, from the builder's deeper topology on this placement (``runs/two_clock_trials.rst``).
In shift mode the clk_apb mean stands 9.3 ps after clk_core's, against 9.5 ps in 3.1, and the hold between
the two trees is +34.0 ps (clk_apb to clk_core) and +26.6 ps (clk_core to clk_apb) at FF, so the delay
chain stays at seven buffers.

Hold at the macro inputs and the gating checks
----------------------------------------------

``make two-clock-macro-inputs`` on the final layout, extracted, with the functional constraints. The same
figures come out with the shift constraints, where both ports and both trees take scan_clk.

.. list-table:: Worst hold at FF into each macro clock pin's inputs, and setup at SS out of its read port (ps)
   :header-rows: 1

   * - pin
     - hold in, 3.1
     - hold in, 3.2
     - setup out, 3.1
     - setup out, 3.2
   * - buffer X ``wclk`` (write inputs)
     - 34.8
     - 33.2
     - 144.8
     - n/a
   * - buffer Y ``wclk``
     - 32.2
     - 32.3
     - 202.5
     - n/a
   * - buffer X ``rclk`` (``ren_in``, ``raddr_in``)
     - n/a
     - 37.2
     - n/a
     - 1,966.4
   * - buffer Y ``rclk``
     - n/a
     - 35.2
     - n/a
     - 2,026.3
   * - reference banks X, Y
     - 12.9, 16.3
     - 11.6, 24.9
     - 118.4, 195.6
     - 203.8, 191.5
   * - tap tables XI, XQ
     - 29.3, 32.3
     - 29.4, 32.5
     - 193.9, 194.0
     - 205.4, 211.5
   * - tap tables YI, YQ
     - 26.7, 32.8
     - 28.9, 32.3
     - 207.1, 199.2
     - 204.2, 219.0

.. list-table:: Gating checks of all ten gates, enable setup at SS and hold at FF (ps)
   :header-rows: 1

   * - gate
     - setup at SS
     - hold at FF
   * - write gates X, Y (clk_core)
     - 458.2, 420.3
     - 123.9, 126.6
   * - read gates X, Y (clk_apb)
     - 4,697.6, 4,709.5
     - 98.2, 93.3
   * - reference banks X, Y
     - 472.9, 447.5
     - 112.8, 128.0
   * - tap tables XI, XQ
     - 243.2, 226.3
     - 85.5, 93.2
   * - tap tables YI, YQ
     - 229.8, 279.8
     - 94.1, 89.4

Routing
-------

Global routing of the kept run ended with no gcell edge over the reserve on any layer (``5_1_grt.log``),
beside release 3.1's final table:

.. list-table:: Global route demand per layer
   :header-rows: 1

   * - layer
     - 3.1 demand
     - 3.1 usage
     - 3.2 demand
     - 3.2 usage
     - 3.2 over
   * - M2
     - 50,668
     - 17.96%
     - 53,667
     - 18.64%
     - 0
   * - M3
     - 131,784
     - 29.26%
     - 139,036
     - 30.46%
     - 0
   * - M4
     - 104,742
     - 31.19%
     - 110,778
     - 32.62%
     - 0
   * - M5
     - 82,196
     - 20.44%
     - 86,070
     - 21.38%
     - 0
   * - M6
     - 91,797
     - 30.94%
     - 96,573
     - 32.55%
     - 0
   * - M7
     - 70,946
     - 24.89%
     - 73,792
     - 25.89%
     - 0

The demand map (``make two-clock-congestion``) puts the busiest M6 gcells over the lower half of the west
register file, which the router kept within its reserve. The map's script takes only ``fakeram`` masters as
macros, so it counts M2 to M4 over the register files as free. The detailed router ended with no violation (two in its first
pass, none after).

Timing
------

The flow's own slack, with extracted parasitics at each corner on its own (``6_report.log``):

=========================================  =========  ==============================================
figure                                     slack      endpoint
=========================================  =========  ==============================================
setup at SS after the tree, estimate       +17.3 ps
hold after the tree, estimate              +10.1 ps
setup at SS at global route, estimate      +8.5 ps    TNS 0
worst setup at SS, final                   +11.2 ps   ``u_interpolator_xi.product[2][2][13]``
worst hold at FF, final                    +10.8 ps   ``u_apb_bridge.buffer_read_address[2]``
worst hold at FF on clk_core, final        +11.6 ps   ``u_reference_bank_x.u_ram/wd_in[16]``
worst ``apb_prdata`` output at SS, final   +1,729 ps  ``apb_prdata[5]``, 2.5 ns output budget
APB-to-core crossing at SS, final          +63.8 ps   ``core_read_data[4]`` (``make two-clock-crossing``)
=========================================  =========  ==============================================

The read path from the register file's ``rclk`` through its 218 ps clock-to-output and the read
multiplexer into ``apb_prdata`` leaves 1.73 ns of the 2.5 ns budget at SS, so the single wait state holds.

The sign-off's timing checks alone (``signoff run ... --only slack,clocks,electrical``, on a draft of the
release's configuration) passed, 68 of 68 items:

===============================  =========  =========
sign-off figure                  3.1        3.2
===============================  =========  =========
setup at SS, func (ps)           +17.6      +18.0
hold at FF, func and shift (ps)  +11.0      +11.7
setup at SS, shift (ns)                     +4.69
clk_core skew (ps)                          26.4
port skew (ps)                              17.2
clock slew (ps)                             33.8
===============================  =========  =========

Paths through the macros are estimates, since their timing views are typical only.

Cells and hold buffers
----------------------

``check-cells``: 47,634 standard cells, 7,165.5 um2 (3.1: 7,012.9 um2), macros 3,370.8 um2, utilization
68.9% (limit 70%), SLVT 9.50% of cells (limit 28%). The hold count from the databases (``make hold-count
HOLD_COUNT_RESULTS=build/two_clock/flow/results/asap7/sawfish_tr/base``)::

   stage              added  removed gone later  counted  area um2  added um2  added by role
   tree_repair         2373      312          0     1974     158.6      202.1  buffer 1974, logic 399
   route_repair         815        0          0      815      59.6       59.6  buffer 815
   buffers added by the hold-repair stages 2789, 218.2 um2, 3.05% of standard-cell area (limit 8%)

Release 3.1 had 2,590 buffers and 2.98%.

Other checks
------------

- ``make two-clock-checks`` passed: the final netlist is equivalent to the RTL, the four-state reset check
  passes with the tap-table valid bits held low under core reset, scan shift passes through all eight chains
  with ``+regfile_collisions_off`` and no message from the register-file model, the loop latency stays at
  7 cycles on every run, and the layout, macro and hold-count checks above pass.
- ``make two-clock-test-checks`` passed: every check rejects its bad case, among them the two register-file
  floorplan cases and a shift run without the plusarg, which stops on 33 collision messages such as
  ``fakeregfile_128x64 scan_shift_tb.dut.u_capture_buffer_y.u_ram: write of word 63 0 ps after its read``.
- ``make two-clock-handoff`` passed: GDS, LEF, Liberty at SS, TT and FF in both modes, SDCs, netlist and
  SPEF, written with the register file's Liberty and checked, and the 350 pins keep release 2.0's edges and
  order (two swapped pins fail).
- ``make two-clock-offsets`` gives the tap-table paths in both modes, with no offset: the smallest figures
  are 147.0 ps of setup into the XI table at SS and 28.9 ps of hold into the YI table at FF.
- ``make two-clock-ci`` ran the flow through global placement with its checks. Its early sign-off first
  stopped on a draft line of the release's configuration; with that line left out of a copy, the early
  sign-off passed (lock, placement, exceptions, constrained, sdc), and the pin check with its bad cases and
  the reset check with its bad case passed after it. The whole lane, with its bench targets, is measured in
  the CI record (``runs/release.rst``).

Older releases
--------------

The changed flow scripts leave the older releases' layouts as they were. Release 3.1 rebuilt from a fresh
synthesis of its source into a scratch folder (``make gated-layout GATED_FLOW_BUILD=build/gated_recheck``)
gave the same netlist and a final DEF and netlist with MD5 e19324761529fff06675ae83515b9bf9 and
c74006892c020c1768aa62492d79e3c1, those of its release. Release 3.0, rebuilt the same way from a fresh
synthesis of the release 2.1 source, gave 578a004e929625f0377f0da59708933a and
7af5b31fd09f100ef13bddf6d101c29d, those of its working build; it runs the clock step's path without gates.

Static IR drop and the whole sign-off
-------------------------------------

Neither was run on the layout when this record was made. Both come from the recorded whole sign-off
(``runs/signoff_two_clock.rst``): 1.34% on VSS and 1.22% on VDD at the traffic window's power, against 3%.

Not run
-------

- The kit's abstract was not tried again with the kept orientation beyond global route (attempt 5, four
  edges over).
