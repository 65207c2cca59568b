include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

# RELEASE 3.1: GATED SRAM CLOCKS
# The release 3.0 function with each SRAM clock gated (the third patch), laid out again from synthesis with
# the derivative's outline, bands, pins, spares, grid and density settings. Only the clock step differs:
# each macro's gate takes the place of the leaf-buffer copy that drove its clock pin in release 3.0.
export MACRO_CLOCK_GATES = 1

# CLOCK TREE
# The RTL's gate is the RVT cell, which took 80 ps at SS from the leaf net to the macro pin in the tree trial
# (40 ps for release 3.0's copy) and brought the reference banks to 350 ps. Its SLVT twin, the leaf buffers'
# threshold, takes 50 ps.
export MACRO_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
# No tap-table offsets: in the trial without them the read path kept 174 ps of setup at SS and the tables'
# inputs met hold after repair.
export TAP_TABLE_CLOCK_LEVELS = 0

# REPAIR
# Setup and hold repair after the tree in two passes, with the database saved between them for the hold
# count
export HOLD_REPAIR_APART = 1
