Trials of the compact derivative
================================

The derivative is the release 2.1 netlist (both patches, synthesized with the grade's settings) laid out
again on the outline that the 65% rule gives: a core of 124.20 um and a die of 128.52 um. Before anything
was built on it, the outline was placed and globally routed with ``make compact-trial``, which places
without spares, routes the placed database with the flow's layer reserve (``scripts/route_trial.tcl``),
reports setup at SS on the global-route estimate (``scripts/report_trial.tcl``, ideal clocks, no repair
after placement) and draws the routing demand over each layer's mean capacity
(``scripts/congestion_map.py``, with the router's overflowing gcells in white). Each attempt ran in a build
folder of its own with ``COMPACT_TRIAL_SETTINGS``, at six threads, two side by side.

First trial
-----------

With the grade's settings the placer raised the target density from 0.62 to 0.66, since the free area was
65.8% used. Global routing ended with 23 gcell edges over the reserve, all on M6 and each by one track::

   M6              260022         92144           35.44%             1 /  0 / 23
   Total          2020505        559855           27.71%             1 /  0 / 23

All 23 lie over the east tap-table column (x 54.7 to 63.3 um, y 21 to 71 um). M6 is the only horizontal
signal layer there, because the tables obstruct M1 to M4. The map (left half of
``runs/compact_congestion.png``) shows the east column's M6 full over its whole height, and the west
column nearly empty. We counted the nets with pins on both sides of the east column, within its height,
and placed the registers by band:

=======================================  =================  ================
Item                                     Grade, placed      First trial
=======================================  =================  ================
Nets across the east column              488                740
Training correlator registers in gap     172                591
M6 demand (share of resource)            84,492 (27.0%)     92,144 (35.4%)
Gcell edges over the reserve             0                  23
=======================================  =================  ================

The cause is the training correlator, the largest unit, which no longer fits east of the second column on
the smaller die and spills into the column gap. Its nets between the two halves then cross the east table on
M6. The worst paths at SS were in the correlator (-43.9 ps, an accumulator) and on the APB-to-core crossing
(-41.1 ps, into ``core_read_data[1]``), with 24 endpoints failing by 373 ps in all, before any repair.

Attempts
--------

==  ==============================================  ========  ==========  ==============  ============
#   Change from the first trial                     Overflow  Nets over   Worst setup at  Failing
                                                    (M6)      the column  SS (ps)         endpoints
==  ==============================================  ========  ==========  ==============  ============
a   Density: target 0.72                            22 (21)   658         -44.4           9
b   Floorplan: east band 10 um (banks and capture   22 (21)   730         -8.1            4
    buffers 6.4 um further east)
c   Density in a region: column gap held at 50%     0         439         -26.8           14
    during global placement
d   c with the east band of b, target 0.72          2 (1)     460         +5.3            0
==  ==============================================  ========  ==========  ==============  ============

- Attempt a gave the placer room to keep connected cells together, but the correlator stayed split.
- Attempt b gave the east part 790 um2 more. Timing improved, since the correlator's halves came closer, but
  the cells that crossed the column still went into the gap and the overflow stayed.
- Attempt c holds the gap between the columns' hold bands at half density during global placement, as the
  hold bands are held, and removes the blockage before legalisation. The gap keeps what belongs there (the
  YQ interpolator, the timing detector, the loop column) and the correlator moves east: 318 of its registers
  stay in the gap, and 439 nets cross the east column. The placer needs a target of 0.73 for the rest of the
  free area. The map (right half of ``runs/compact_congestion.png``) shows the east column's M6 busy only
  in its lower part.
- Attempt d adds b's east band to c. It met timing at placement but overflowed by two edges, and the east
  band is the plan's derived 16.4 um, so it was not taken.

Attempt c decided the layout: ``MACRO_GAP_DENSITY = 50`` and ``PLACE_DENSITY = 0.73`` in
``compact/config.mk``. No larger outline was needed. The interpolator strips beside their own tables were
not tried, since the first global route left no room and their regions had overflowed on release 1.0's
larger outline (``runs/closure_layout.rst``).

The full layout
---------------

The first whole run with c's settings (spares after global placement, the tree and its repair) reached
global routing with three edges over the reserve on M6, two at the east edge of the east column near the
joint of its tables (x 62.4, y 53 to 58 um) and one beside the west capture buffer. The tree and the 1,419
hold buffers of the repair had raised M6 demand from 84,519 to 92,482. The nets there were correlator nets
and output registers in the gap. Two more runs at six threads moved the overflow but did not remove it:

============================================  ========================
Run                                           Edges over the reserve
============================================  ========================
c's settings, eight threads                   3
column gap at 40%                             6
target density 0.76                           4
M6 reserve cut over the tables only           526 (withdrawn)
M6 reserve 20%                                0
============================================  ========================

The region adjustment over the tables was meant to leave 15% of reserve there and 25% elsewhere, but the
router cut capacity in the regions instead (its M6 resource fell from 260,022 to 247,595), so it was
withdrawn. The kept fix lowers M6's reserve from 25% to 20% for the derivative (``compact/global_route.tcl``).
Cell pins are on M1 and the tables' pins on M4, so the detailed router needs less room on M6 than on the
lower layers. The detailed router then finished with no violation, so the smaller reserve cost nothing.
