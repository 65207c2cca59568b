# The west capture register file without its M4 and V4 obstructions
set block [ord::get_db_block]
set box [[$block findInst u_capture_buffer_x.u_ram] getBBox]
foreach obstruction [$block getObstructions] {
    set covered [$obstruction getBBox]
    if {[$covered xMin] >= [$box xMin] && [$covered xMax] <= [$box xMax] && [$covered yMin] >= [$box yMin] && [$covered yMax] <= [$box yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
