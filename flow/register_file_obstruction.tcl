# REGISTER FILE OBSTRUCTION
# The kit's register-file abstract leaves M4 open for 0.1 um inside each side edge, and the router then
# reached the pins from above and crowded vias between them. M4 and the V4 cuts onto it are obstructed in
# the database over every two-port register file (a block with a write and a read clock), so its pins are
# reached on M4 from outside the macro, with the kit's abstract unchanged. Without the V4 obstruction the
# router still dropped a few vias onto pins through the M4 one. This runs after the power grid, whose vias
# onto the macro's M4 supply pins the V4 obstruction would stop.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm wclk] eq "NULL" || [$master findMTerm rclk] eq "NULL"} continue
    set box [$inst getBBox]
    foreach layer {M4 V4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr count
}
if {!$count} { error "register_file_obstruction.tcl: no two-port register file found" }
puts "register-file M4 and V4 obstructions: $count macros"
