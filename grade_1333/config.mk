include $(dir $(lastword $(MAKEFILE_LIST)))../two_clock/config.mk

# RELEASE 4.0: THE 1,333 MHZ GRADE
# Release 3.2 retimed within its stages (the fifth patch) and laid out again from synthesis at 750 ps with
# release 3.2's outline, bands, pins, spares, grid, density, macro places and orientations, macro gates and
# clock step. The clk_core period is set in the grade's constraints.
export SDC_FILE = $(PROJECT_DIR)/constraints/sawfish_tr_1333.flow.sdc

# ROUTER VIEW OF THE REGISTER FILE
# The kit's abstract for every macro, with the register files' M4 and V4 obstructions made in the floorplan
# database after the power grid, so that the router and the sign-off read the same abstract. The floorplan
# check holds the obstructions when REGISTER_FILE_OBSTRUCTION is set.
export REGISTER_FILE_OBSTRUCTION = 1
export POST_PDN_TCL = $(FLOW_DIR)/register_file_obstruction.tcl
export REGISTER_FILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
