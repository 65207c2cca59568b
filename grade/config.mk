include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# 1,200 MHZ GRADE
# Release 1.0's floorplan, pins, macro places, grid, scan plan, register-file region and clock tree, with
# the settings below in place of its own. The clk_core period (833 ps) is set in the grade's constraints.
export SDC_FILE = $(PROJECT_DIR)/constraints/sawfish_tr_1200.flow.sdc

# SYNTHESIS
# The longer build, which also builds at the default effort and keeps the better
export SYNTH_HIGH_EFFORT = 1

# PLACEMENT AND REPAIR
# Release 1.0's density, margins and Vt use (LVT, RVT and SLVT, SLVT where slack needs it) are kept: the
# grade's own placed trial met 833 ps with them, with SLVT on 9.7% of the cells.
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export ASAP7_USE_VT = LVT RVT SLVT

# CLOCK TREE
# Buffers after the clk_apb mux, which bring that tree's insertion up to the clk_core tree's, so that shift
# mode needs no hold padding on the crossings. Six RVT buffers add about 140 ps at SS.
export CLOCK_APB_DELAY_STOPS = 6
export CLOCK_APB_DELAY_CELL = BUFx2_ASAP7_75t_R
# Tree levels by which the tap-table clocks are taken early, as in release 1.0
export TAP_TABLE_CLOCK_LEVELS = 1
