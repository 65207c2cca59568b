# Holds the signal pins of a DEF to the pin plan. PINS_CHECK_DEF names the DEF; PINS_CASE may name a Tcl
# file that alters it first.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(PINS_CHECK_DEF)
if {[info exists ::env(PINS_CASE)] && $::env(PINS_CASE) ne ""} { source $::env(PINS_CASE) }
source [file join [file dirname [info script]] .. flow pin_plan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# PLANNED PINS
# Each pin must be one shape on the planned layer, touching its edge, with its centre on the planned
# position along the edge to within a nanometre.
set planned {}
foreach entry [pin_plan] {
    lassign $entry name edge layer x y
    dict set planned $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "$name is planned but has no port"; continue }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { fail "$name has [llength $boxes] pin shapes"; continue }
    set box [lindex $boxes 0]
    set pin_layer [[$box getTechLayer] getName]
    if {$pin_layer ne $layer} { fail "$name is on $pin_layer, not $layer" }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $edge {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $centre_y; set want $y }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $centre_y; set want $y }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $centre_x; set want $x }
    }
    if {!$on_edge} { fail "$name does not touch the $edge edge" }
    if {abs($along - $want) > 0.001} { fail [format "%s stands at %.3f um along the %s edge, not at %.3f um" $name $along $edge $want] }
}

# UNPLANNED PINS
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} { fail "[$bterm getName] is not in the pin plan" }
}

puts "check_pins: [dict size $planned] pins planned, $failures failures"
if {$failures} { exit 1 }
