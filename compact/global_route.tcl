source $::env(FLOW_DIR)/global_route.tcl

# M6 RESERVE
# M6 is the only horizontal signal layer over a tap table, which obstructs M1 to M4, and on the compact
# outline the nets between the column gap and the east part cross the east column there. Cell pins are on
# M1 and the tables' pins on M4, so M6 needs less of the detailed router's reserve than the lower layers:
# 20% against their 25%.
set_global_routing_layer_adjustment M6 0.20
