export DESIGN_NAME = sawfish_tr
export DESIGN_NICKNAME = sawfish_tr
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_NETLIST_FILES = $(SAWFISH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/sawfish_tr.flow.sdc
# Sourced again after the clock tree, once SDC_FILE has been dropped by the flow
export SAWFISH_FLOW_SDC = $(SDC_FILE)

# LIBRARIES AND MACROS
export SAWFISH_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SAWFISH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SAWFISH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# RUN
export NUM_CORES = 8

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_CORE_MARGIN = 2.16
# Fixed at RTL freeze from the synthesized area at 53%: 137.16 um square core, 141.48 um square die
export FROZEN_CORE_SIDE = 137.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_HOLD_BAND = 4
# Height of the tap-table columns above the core's south edge, which the pin plan also follows
export TAP_COLUMN_BOTTOM = 12.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SYNCHRONIZER_LIST = $(dir $(SAWFISH_NETLIST))synchronizers.txt
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hold_bands_release.tcl

# CLOCK TREE
# The root muxes stand at their pins, a trunk of two buffers runs from the corner to the core centre, and the
# tree builder takes it from there. Clock cells are SLVT, which shortens the insertion delay.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_MUX_CELL = OA222x2_ASAP7_75t_SL
export CLOCK_PORT_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STOPS = 2
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TREE_CELLS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# Tree levels by which the tap-table clocks are taken early
export TAP_TABLE_CLOCK_LEVELS = 1

# REPAIR
# The flow's own repair after the tree is skipped, so that the SDC is read again with the tree first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

