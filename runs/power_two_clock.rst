Power of release 3.2
====================

Release 3.2 changes only the capture buffers, which neither write nor read in the workload's traffic, so its
power on release 3.1's traffic window was expected to stay about the same. The goal is release 3.1's, at
most 43.0 mW on the window from 41,020 ns, the end of the tap-table load.

Window
------

``make power-window`` runs the locked bench's workload with the table-load monitor on releases 2.1, 3.1 and
3.2 at seeds 1 to 6 in the simulator. On release 3.2 the last table write lands between 41,007.4 and
41,013.2 ns and the first channel word after it between 41,031.5 and 41,037.4 ns, so 41,020 ns lies inside
the gap at every seed, and the default seed gives the same times on all three releases (the check compares
them). The Verilator draw that the sign-off uses was compared on releases 2.1 and 3.1 only
(``runs/power_gated.rst``); release 3.2's bench changes move reset edges by a few picoseconds away from
clock edges and do not touch the load.

Figures
-------

All at TT from the sign-off's power check on the final layout, the window figure from the recorded sign-off
(``runs/signoff_two_clock.rst``) and the others from power-only runs (``make power-runs``, each in a folder of
its own under ``build/power/runs``):

.. list-table:: Power (mW)
   :header-rows: 1

   * - run
     - release 3.1
     - release 3.2
   * - traffic window, from 41,020 ns
     - 39.76
     - 39.24
   * - whole workload run
     - 27.50
     - 27.32
   * - +test=training, whole run
     - 29.05
     - 28.87
   * - +test=capture, whole run
     - 26.40
     - 26.33

On the window the macros draw the same 20.58 mW in both releases: 4.56 mW from their Liberty (the four
tap tables' reads and the leakage of all eight) and 16.02 mW that the limits add per instance, where the
register file's 2.14 mW takes the place of the 128x64 SRAM's. The standard cells draw 18.66 mW against
19.18 mW, 0.52 mW less, of which 0.35 mW is logic and 0.17 mW registers and gates: the core-side read port
and its multiplexer are gone, and the buffer-read pipeline on clk_apb idles in traffic. In the power check's
per-instance report each register file draws its 0.129 mW of leakage alone, with no internal power, so it
took no ``wclk`` or ``rclk`` edge on the window, as the buffers took no clock edge in release 3.1.

In the capture run the register files take a ``wclk`` edge for each of their 128 words per capture and an
``rclk`` edge for each read, charged 1.345 pJ an edge by their abstract Liberty, as the 128x64 SRAM's clock
edges were, and the two releases stay within 0.1 mW on that run.

All figures are estimates: the macros' power is what their typical-only Liberty and the limits state, and
the activity comes from a run without cell delays.
