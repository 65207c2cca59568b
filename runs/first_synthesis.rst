First synthesis and the choice of TAPS
======================================

The RTL of commit 9d12fac was synthesized at the SS corner with LVT, RVT and SLVT cells, first as a whole
under the flow constraints (``make synth``), and then unit by unit, each alone with no constraints, to
count cells against the plan.

Cells by unit
-------------

==================================  ===============  ============  ==========
Unit                                Plan (estimate)  Synthesized   Registers
==================================  ===============  ============  ==========
input_window                        2,500            2,717         1,009
interpolator (four rails)           14,000           10,068        1,424
timing_detector                     2,000            2,308         359
loop_filter                         700              400           40
nco                                 800              407           96
training_correlator                 14,000           18,139        3,299
capture_control                     800              944           226
apb_bridge and register_file        3,000            1,702         354
wrappers and top                    500              196           185
total, units alone                  38,300           36,881        6,986
total, whole design with timing                      39,837        6,992
==================================  ===============  ============  ==========

The whole design under timing has 8% more cells than its units alone. The correlator is 30% over its
estimate. Each of its 128 accumulators of 16 bits adds two conditionally negated samples per cycle, and
its accumulators alone are 2,048 of its 3,299 registers. The interpolator is 28% under its
estimate, and the total is within 4% of the plan.

TAPS
----

Routing added the tree, the hold buffers and repair, and the routed design holds 45,381 cells (runs table,
``final_layout_2``), 9% below the planned 50,000. One more tap per phase (TAPS = 5) would add about a
quarter to the interpolator, some 2,600 cells before repair, but a 40-bit table word no longer fits the
256x32 macros and would change the memory list. TAPS stays at the planned 4.
