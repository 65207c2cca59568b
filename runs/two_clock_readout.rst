Capture read-out of releases 3.1 and 3.2
========================================

The release's own target is a full read-out of both capture buffers in at most 1,536 clk_apb cycles, one
wait state a transfer. ``make two-clock-readout`` runs the same bench (``tests/two_clock/readout_tb.sv``) on
the release 3.1 and release 3.2 sources: after reset it loads the tap tables, arms a capture through
CAPTURE_CONTROL with the channel running, waits until CAPTURE_CONTROL shows done, and then reads all 512
words of both buffers (both halves of 128 words, X then Y) back to back, each transfer set up in the cycle
after the one before completes. The figure counts clk_apb cycles from the first transfer's setup-phase
edge to the last one's completing edge. clk_core runs at 833 ps and clk_apb at 5 ns.

.. list-table::
   :header-rows: 1

   * - release
     - read-out (clk_apb cycles)
     - per transfer
     - path
   * - 3.1
     - 4,095
     - 8.0
     - through the bridge's handshake into clk_core and back
   * - 3.2
     - 1,536
     - 3.0
     - answered by the APB slave on clk_apb, one wait state

The patched bench's own read-out run (test=readout in ``make two-clock-bench``) gives the same 1,536 cycles
and compares every word with the model. Release 3.1 took 8 cycles a transfer here, at the upper end of the
interface's 6 to 10, since a transfer chained to the one before waits for the previous acknowledge to fall.
In release 3.2 a buffer read does not cross, so chaining costs nothing and every transfer takes exactly
three cycles.

Not measured: a read-out with the channel idle or at other clock ratios; the figure for release 3.2 does not
depend on clk_core, while release 3.1's does.
