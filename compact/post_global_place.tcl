# SPARES, THEN THE STITCH
if {$::env(COMPACT_SPARES)} { source $::env(COMPACT_DIR)/spare_place.tcl }
source $::env(FLOW_DIR)/scan_stitch.tcl
