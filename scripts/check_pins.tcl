# Holds the signal pins of a DEF to the pin plan. PINS_CHECK_DEF names the DEF; PINS_CASE may name a Tcl
# file that alters it first.
source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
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

# FLOW SETTINGS
# FLOORPLAN_CONFIG names the settings (flow/config.mk by default). An included file is read where it is
# included, and a later export of a name overrides an earlier one, as make reads them.
proc read_settings {path} {
    global settings
    if {[catch {open $path} channel]} { fail "no flow settings $path"; return }
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $line -> relative]} {
            read_settings [file join [file dirname $path] $relative]
        } elseif {[regexp {^export\s+(\w+)\s*(\?=|:=|=)\s*(.*)$} $line -> name operator value]} {
            if {$operator ne "?=" || ![dict exists $settings $name]} { dict set settings $name $value }
        } else {
            fail "$path: line not read: $line"
        }
    }
}
proc setting {name} {
    global settings settings_file
    if {![dict exists $settings $name]} { fail "$settings_file sets no $name"; return "" }
    return [dict get $settings $name]
}
set settings_file [file join [file dirname [info script]] .. flow config.mk]
if {[info exists ::env(FLOORPLAN_CONFIG)] && $::env(FLOORPLAN_CONFIG) ne ""} { set settings_file $::env(FLOORPLAN_CONFIG) }
set settings {}
read_settings $settings_file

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

# MACROS, HALOS AND STRAPS
# Every signal pin stands clear of each macro that is within reach of its edge, widened by the macro halo,
# and a south pin stays 0.1 um clear of every M5 supply strap that comes down to the south edge.
set halo [setting MACRO_PLACE_HALO]
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
    fail "MACRO_PLACE_HALO is '$halo', not two figures"
    set halo {0 0}
}
lassign $halo halo_x halo_y
set reach 10.0
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set blocking {west {} east {} south {} north {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] x0 y0 x1 y1
    set name [$inst getName]
    if {$x0 - $core_x0 < $reach} { dict lappend blocking west [list $name [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}]] }
    if {$core_x1 - $x1 < $reach} { dict lappend blocking east [list $name [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}]] }
    if {$y0 - $core_y0 < $reach} { dict lappend blocking south [list $name [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]] }
    if {$core_y1 - $y1 < $reach} { dict lappend blocking north [list $name [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]] }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire yMin] / $dbu - $core_y0 >= $reach} continue
            lappend straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
        }
    }
}
dict for {edge macros} $blocking {
    if {[llength $macros]} { puts "macros within $reach um of the $edge edge: [lmap macro $macros { lindex $macro 0 }]" }
}
puts "M5 supply straps at the south edge: [llength $straps]"

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        continue
    }
    if {$edge in {west east}} {
        set pin_low [expr {[$box yMin] / $dbu}]
        set pin_high [expr {[$box yMax] / $dbu}]
    } else {
        set pin_low [expr {[$box xMin] / $dbu}]
        set pin_high [expr {[$box xMax] / $dbu}]
    }
    foreach macro [dict get $blocking $edge] {
        lassign $macro macro_name low high
        if {$pin_high > $low && $pin_low < $high} {
            fail [format "%s at %.3f um along the %s edge stands under %s or its halo (%.3f to %.3f um)" \
                $name [expr {($pin_low + $pin_high) / 2}] $edge $macro_name $low $high]
        }
    }
    if {$edge ne "south"} continue
    foreach strap $straps {
        lassign $strap low high
        if {$pin_high > $low - 0.1 && $pin_low < $high + 0.1} {
            fail [format "%s at %.3f um is within 0.1 um of the M5 supply strap from %.3f to %.3f um" \
                $name [expr {($pin_low + $pin_high) / 2}] $low $high]
            break
        }
    }
}

# UNPLANNED PINS
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} { fail "[$bterm getName] is not in the pin plan" }
}

puts "check_pins: [dict size $planned] pins planned, $failures failures"
if {$failures} { exit 1 }
