# The XQ tap table turned back to R0, so that its pins face the west band
set inst [[ord::get_db_block] findInst u_tap_table_xq.u_ram]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
