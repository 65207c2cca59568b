# Both reference banks moved west until bank X stands 11 um from the YI table, with the rows cut back from
# their new halos, so that only the channel between bank X and the table is too narrow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set table [[$block findInst u_tap_table_yi.u_ram] getBBox]
set shift [expr {[[[$block findInst u_reference_bank_x.u_ram] getBBox] xMin] - [$table xMax] - 11 * $dbu}]
set keep_outs {}
foreach name {u_reference_bank_x.u_ram u_reference_bank_y.u_ram} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A row that enters a new halo keeps its sites on either side of it.
foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $kx0 || [$row_box xMin] >= $kx1 || [$row_box yMax] <= $ky0 || [$row_box yMin] >= $ky1} continue
        set row_name [$row getName]
        set site [$row getSite]
        set pitch [$row getSpacing]
        set orient [$row getOrient]
        set x0 [$row_box xMin]
        set x1 [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($kx0 - $x0) / $pitch}]
        if {$west_sites > 0} { odb::dbRow_create $block ${row_name}_w $site $x0 $y $orient HORIZONTAL $west_sites $pitch }
        set east_x [expr {$x0 + (($kx1 - $x0 + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($x1 - $east_x) / $pitch}]
        if {$east_sites > 0} { odb::dbRow_create $block ${row_name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch }
    }
}
