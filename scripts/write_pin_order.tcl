source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(PIN_ORDER_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# EDGE OF EACH PORT
# A port belongs to the die edge nearest its pin centre. Supply pins are straps over the whole core and
# stand in the abstract, not here.
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "$name has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge ""
    set nearest ""
    foreach {side gap} $gaps {
        if {$nearest eq "" || $gap < $nearest} { set edge $side; set nearest $gap }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $edge $along $name $layer [um $x] [um $y]]
}

# ORDER ALONG EACH EDGE
# West and east run from south to north, south and north from west to east.
set out [open $::env(PIN_ORDER_FILE) w]
puts $out [format "%-20s %-6s %-6s %10s %10s" port edge layer "x (um)" "y (um)"]
set count 0
foreach side {west south east north} {
    set edge_rows [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]]
    foreach row $edge_rows {
        lassign $row edge along name layer x y
        puts $out [format "%-20s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
        incr count
    }
}
close $out
puts "write_pin_order: $count ports, $::env(PIN_ORDER_FILE)"
