include $(dir $(lastword $(MAKEFILE_LIST)))../grade/config.mk

# RELEASE 3.0: THE COMPACT DERIVATIVE
# The release 2.1 function at the grade's 833 ps, laid out again on an outline sized at 65% starting
# utilization. The data flow, macro order, pin edges and pin order are release 1.0's.

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 65
# The side that the 65% rule gives for the synthesized release 2.1 netlist, fixed before the first trial
export FROZEN_CORE_SIDE = 124.20
# West band, column gap and east band at the derivative's density (derived in the flow notes)
export MACRO_WEST_BAND = 16.4
export MACRO_COLUMN_GAP = 28.4
export MACRO_EAST_BAND = 16.4

# PINS
# The test and APB groups packed west, clear of the west capture buffer and its halo
export PIN_TEST_START = 7.0
export PIN_TEST_PITCH = 0.48
export PIN_APB_START = 17.5

# PLACEMENT
# The first trial overflowed M6 over the east column, where the training correlator had spilled into the
# column gap. The gap is held at half density during global placement, and the target density is the
# lowest that the placer then accepts for the remaining free area.
export MACRO_GAP_DENSITY = 50
export PLACE_DENSITY = 0.73
# Spares go in after the first global placement, ahead of the stitch (COMPACT_SPARES = 0 leaves them out,
# as in the first trial).
export COMPACT_DIR = $(PROJECT_DIR)/compact
export COMPACT_SPARES ?= 1
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/post_global_place.tcl

# CLOCK TREE
# The grade's six delay buffers left the clk_apb tree 17.4 ps ahead of clk_core's mean (248.2 against
# 265.6 ps at SS) on the compact outline, and a seventh, about 24 ps at SS, brings it within 10 ps.
export CLOCK_APB_DELAY_STOPS = 7

# ROUTING
# Less of the router's reserve on M6, the only horizontal layer over the tap tables
export PRE_GLOBAL_ROUTE_TCL = $(COMPACT_DIR)/global_route.tcl

# SPARE CELLS
export SPARE_PITCH = 15
export SPARE_DENSE_PITCH = 8
export SPARE_DENSE_UNITS = u_nco u_loop_filter u_capture_control
export SPARE_MACRO_KEEP_OUT = 3
