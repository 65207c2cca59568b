# MACRO PLACEMENT
# All macros are placed here and locked, so the macro placer that follows has nothing left to move. Positions
# are in um from the core's lower-left corner, snapped to sites and rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set side [expr {double([$core dx]) / $dbu}]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {name x y orientation} {
    global core_x core_y
    set x [expr {round(($core_x + $x) / 0.054) * 0.054}]
    set y [expr {round(($core_y + $y) / 0.27) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# The second macro of a pair goes exactly against the first, to its east or on top of it, off the site grid
# if need be. A table on top of another stands three M4 tracks clear of it, since its lowest pin (rd_out[0])
# lies 48 nm above its edge and a wire there breaks the spacing to the lower table's obstruction.
set stack_gap 0.144
proc place_beside {name partner side orientation} {
    global stack_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findInst $partner] getBBox]
    if {$side eq "east"} {
        set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    } else {
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + $stack_gap}]]
    }
    place_macro -macro_name $name -location $location -orientation $orientation -exact
}

# Tap tables: two columns of two, mirrored so that their pins face east. The XI/XQ column stands past the west
# band, the XI/XQ multiplier strips fill the gap to the YI/YQ column, and the YI/YQ strips lie east of that.
set west_band 18.0
set strip_gap 30.0
if {[info exists ::env(MACRO_WEST_BAND)]} { set west_band $::env(MACRO_WEST_BAND) }
if {[info exists ::env(MACRO_COLUMN_GAP)]} { set strip_gap $::env(MACRO_COLUMN_GAP) }
set column_bottom $::env(TAP_COLUMN_BOTTOM)
lassign [macro_size u_tap_table_xi.u_ram] table_width table_height
set west_column $west_band
set east_column [expr {$west_column + $table_width + $strip_gap}]
place_at u_tap_table_xq.u_ram $west_column $column_bottom MY
place_beside u_tap_table_xi.u_ram u_tap_table_xq.u_ram north MY
place_at u_tap_table_yq.u_ram $east_column $column_bottom MY
place_beside u_tap_table_yi.u_ram u_tap_table_yq.u_ram north MY

# Reference banks on the north edge and capture buffers on the south edge, both towards the east. Each pair
# stands back to back, so that one faces west and the other east, with the east band left for the output
# registers.
set east_band 18.0
if {[info exists ::env(MACRO_EAST_BAND)]} { set east_band $::env(MACRO_EAST_BAND) }
lassign [macro_size u_reference_bank_x.u_ram] bank_width bank_height
set bank_x [expr {$side - $east_band - 2 * $bank_width}]
place_at u_reference_bank_x.u_ram $bank_x [expr {$side - $bank_height}] R0
place_beside u_reference_bank_y.u_ram u_reference_bank_x.u_ram east MY
lassign [macro_size u_capture_buffer_x.u_ram] buffer_width buffer_height
if {[info exists ::env(CAPTURE_SLOT_WIDTH)]} {
    # Two-port register files in the slot of the two SRAMs, one at each end of it, with their pins facing
    # the channel between them. The capture control sits north of that channel and its write address is
    # shared by both files, so write data and addresses reach both pin edges from the channel, and only the
    # read multiplexer's word crosses to the APB slave in the west. The read data pins are at the top, so
    # that word leaves the channel above the west file, where every horizontal layer is free, and does not
    # cross it on M6, its only horizontal layer.
    set slot_x [expr {$side - $east_band - $::env(CAPTURE_SLOT_WIDTH)}]
    place_at u_capture_buffer_x.u_ram $slot_x 0 R180
    place_at u_capture_buffer_y.u_ram [expr {$side - $east_band - $buffer_width}] 0 MX
} else {
    set buffer_x [expr {$side - $east_band - 2 * $buffer_width}]
    place_at u_capture_buffer_x.u_ram $buffer_x 0 R0
    place_beside u_capture_buffer_y.u_ram u_capture_buffer_x.u_ram east MY
}

# HOLD BUFFER BANDS
# Every fakeram input needs about 50 ps of hold, so a band along each pin edge is kept half empty for the
# buffers that hold repair will add there.
set band $::env(MACRO_HOLD_BAND)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] in {MY R180}} {
        create_blockage -region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $band}] $y1] -max_density 50
    } else {
        create_blockage -region [list [expr {$x0 - $halo - $band}] $y0 [expr {$x0 - $halo}] $y1] -max_density 50
    }
}

# COLUMN GAP DENSITY
# On a compact outline the training correlator spills from the east part into the gap and its nets cross
# the east column on M6, the only free horizontal layer over a table. MACRO_GAP_DENSITY holds the gap
# between the bands at that density during global placement.
if {[info exists ::env(MACRO_GAP_DENSITY)]} {
    set west_box [[$block findInst u_tap_table_xq.u_ram] getBBox]
    set east_box [[$block findInst u_tap_table_yq.u_ram] getBBox]
    set top_box [[$block findInst u_tap_table_yi.u_ram] getBBox]
    create_blockage -region [list [expr {double([$west_box xMax]) / $dbu + $halo + $band}] [expr {double([$west_box yMin]) / $dbu}] \
        [expr {double([$east_box xMin]) / $dbu - $halo}] [expr {double([$top_box yMax]) / $dbu}]] -max_density $::env(MACRO_GAP_DENSITY)
}

source $::env(FLOW_DIR)/regions.tcl
