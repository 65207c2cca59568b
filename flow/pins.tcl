# PINS
# Every signal pin is fixed at the position that the pin plan gives, on M4 on the west and east edges and
# on M5 on the south edge.
source $::env(FLOW_DIR)/pin_plan.tcl

foreach entry [pin_plan] {
    lassign $entry name edge layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
