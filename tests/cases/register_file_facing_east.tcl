# The east capture register file turned in place, so that its pins face the east band with its read data
# pins still at the top
set inst [[ord::get_db_block] findInst u_capture_buffer_y.u_ram]
set box [$inst getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x0 $y0
set moved [$inst getBBox]
$inst setLocation [expr {2 * $x0 - [$moved xMin]}] [expr {2 * $y0 - [$moved yMin]}]
