# apb_pslverr moved east along the south edge to the middle of u_capture_buffer_x, as a pin plan that kept
# the APB group's place on a smaller die would put it, on an M5 track clear of the supply straps
set block [ord::get_db_block]
set macro [[$block findInst u_capture_buffer_x.u_ram] getBBox]
set bpin [lindex [[$block findBTerm apb_pslverr] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} { lappend straps [list [$wire xMin] [$wire xMax]] }
        }
    }
}
set x [expr {12 + (([$macro xMin] + [$macro xMax]) / 2 - 12) / 48 * 48}]
while {[llength [lmap strap $straps { expr {$x + $half > [lindex $strap 0] - 200 && $x - $half < [lindex $strap 1] + 200 ? 1 : [continue]} }]]} {
    incr x 48
}
set corners [list [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
