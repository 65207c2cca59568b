# The east capture register file moved west until it stands 11 um from the west one, with its hold band
# moved along and the rows cut back from its new halo, so that only the channel between the two is too narrow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set west [[$block findInst u_capture_buffer_x.u_ram] getBBox]
set inst [$block findInst u_capture_buffer_y.u_ram]
set box [$inst getBBox]
set shift [expr {[$box xMin] - [$west xMax] - 11 * $dbu}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
$inst setPlacementStatus FIRM
set box [$inst getBBox]

foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$band xMax] == [expr {[$box xMin] + $shift - $halo}]} {
        set x0 [expr {[$band xMin] - $shift}]
        set x1 [expr {[$band xMax] - $shift}]
        set y0 [$band yMin]
        set y1 [$band yMax]
        set density [$blockage getMaxDensity]
        odb::dbBlockage_destroy $blockage
        set moved [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $moved setMaxDensity $density
    }
}

# A row that enters the new halo keeps its sites on either side of it.
lassign [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] kx0 ky0 kx1 ky1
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
