# SPARE CELLS
# A grid of 15 um over the standard-cell rows, 8 um in the register-file region and beside the units
# whose control logic is likeliest to change
export SPARE_PITCH = 15
export SPARE_DENSE_PITCH = 8
export SPARE_DENSE_UNITS = u_nco u_loop_filter u_capture_control
# Grid points closer than this to a macro are dropped, as the hold bands and halos lie there (um)
export SPARE_MACRO_KEEP_OUT = 3

# A spare flop's leaf must be within this of the median leaf arrival at SS (ps)
export SPARE_LEAF_TOLERANCE = 10
# Hold margin of the scan-link repair (ps), half the flow's, as in the release 1.1 ECO
export SPARE_HOLD_MARGIN = 5
# Spare flops a leaf may take, four groups' pairs
export SPARE_LEAF_FLOPS = 8
# A group takes spare flops only with a balanced leaf pin this near (um)
export SPARE_LEAF_REACH = 40
