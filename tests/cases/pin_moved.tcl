# One track north for chn_xi[5], as a rebuild that let the pin placer move it would do
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {chn_xi[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
