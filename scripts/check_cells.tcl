source [file join [file dirname [info script]] corner_liberty.tcl]
source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
set hold_share_limit 8.0
set slvt_share_limit 28.0
set utilization_limit $::env(UTILIZATION_LIMIT)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
foreach file [corner_liberty $platform ss] { read_liberty $file }
read_def $::env(CELLS_CHECK_DEF)
if {[info exists ::env(CELLS_CASE)]} { source $::env(CELLS_CASE) }
set block [ord::get_db_block]

# CELL ROLES
# Buffer function and registers come from the cells' Liberty, so every logic cell must have a view.
set buffer_masters {}
set register_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $buffer_masters $name]} continue
    dict set buffer_masters $name 0
    dict set register_masters $name 0
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set cell [get_lib_cells -quiet $name]
    if {$cell eq ""} { fail "$name has no Liberty view, so its role is unknown"; continue }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
    }
    dict set buffer_masters $name [expr {[get_property $cell is_buffer] && $inputs == 1 && $outputs == 1}]
    dict set register_masters $name [get_property $cell is_sequential]
}
proc signal_terms {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] } elseif {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    list $input $output
}
proc is_buffer {inst} {
    global buffer_masters
    dict get $buffer_masters [[$inst getMaster] getName]
}

# CLOCK NETS
# Nets marked as clock, every net with a clock pin on it, and the nets behind the buffers and inverters of
# the tree that drives them
set clock_nets {}
set pending {}
foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} { dict set clock_nets $net 1; lappend pending $net }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set cell [get_lib_cells -quiet [[$driver getMaster] getName]]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        set input [lindex [signal_terms $driver] 0]
        if {$input ne "NULL" && ![dict exists $clock_nets $input]} { dict set clock_nets $input 1; lappend pending $input }
    }
}
if {![dict size $clock_nets]} { fail "no clock net in $::env(CELLS_CHECK_DEF), so the clock tree can't be told from hold buffers" }

# HOLD BUFFERS
# Hold buffers are found by their place in the netlist, whatever stage added them and whatever their names.
# A candidate is a buffer or delay cell with loads on a data net, with no port on either side. It counts
# when it feeds only register data and scan inputs, macro inputs and counted buffers, or when it stands in
# a chain, one buffer being the only load of another. Repeater chains on long wires count too, so the share
# errs high. A lone buffer that takes part of a gate's loads inside the logic looks like a setup repair
# and does not count.
set candidates {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    lassign [signal_terms $inst] input output
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[dict exists $clock_nets $input] || [dict exists $clock_nets $output]} continue
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} continue
    dict set candidates $inst $loads
}
set hold_buffers {}
dict for {inst loads} $candidates {
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [dict exists $candidates $next]} {
        dict set hold_buffers $inst 1
        dict set hold_buffers $next 1
    }
}
proc feeds_endpoints {inst} {
    global candidates register_masters endpoint_memo hold_buffers
    if {[dict exists $endpoint_memo $inst]} { return [dict get $endpoint_memo $inst] }
    dict set endpoint_memo $inst 0
    set result 1
    foreach load [dict get $candidates $inst] {
        set target [$load getInst]
        set master [$target getMaster]
        if {[dict exists $candidates $target]} {
            if {[dict exists $hold_buffers $target] || [feeds_endpoints $target]} continue
        } elseif {[$master isBlock]} {
            continue
        } elseif {[dict get $register_masters [$master getName]] && [[$load getMTerm] getName] in {D SI}} {
            continue
        }
        set result 0
        break
    }
    dict set endpoint_memo $inst $result
    return $result
}
set endpoint_memo {}
dict for {inst loads} $candidates {
    if {![dict exists $hold_buffers $inst] && [feeds_endpoints $inst]} { dict set hold_buffers $inst 1 }
}

# CELL COUNTS AND AREAS
# Standard cells exclude fill, decap and tap cells.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set by_prefix {}
set prefix_area {}
set named_hold 0
set named_hold_counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[string match TAPCELL* $name]} { set tap_area [expr {$tap_area + $area}]; continue }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
    set hold [dict exists $hold_buffers $inst]
    if {[string match hold* [$inst getName]]} {
        incr named_hold
        incr named_hold_counted $hold
    }
    if {!$hold} continue
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    set prefix [regsub {[0-9].*} [$inst getName] {}]*
    dict incr by_prefix $prefix
    dict set prefix_area $prefix [expr {[dict exists $prefix_area $prefix] ? [dict get $prefix_area $prefix] + $area : $area}]
}
if {$cells == 0} { fail "no standard cells in $::env(CELLS_CHECK_DEF)" ; exit 1 }

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f%% (limit %.0f%%)" $utilization $utilization_limit]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $hold_cells $hold_area $hold_share $hold_share_limit]
set prefixes [lsort -stride 2 -index 1 -integer -decreasing $by_prefix]
puts "hold buffers by name: [join [lmap {prefix count} $prefixes { format {%s %d (%.1f um2)} $prefix $count [dict get $prefix_area $prefix] }] {, }]"
puts "hold buffers named hold* by the repair: $named_hold, of them counted $named_hold_counted"
puts [format "SLVT cells %d, %.2f%% of cells (limit %.0f%%)" $slvt_cells $slvt_share $slvt_share_limit]
if {$utilization > $utilization_limit} { fail [format "utilization %.1f%%" $utilization] }
if {$hold_share >= $hold_share_limit} { fail [format "hold buffers take %.2f%% of cell area" $hold_share] }
if {$slvt_share > $slvt_share_limit} { fail [format "SLVT cells are %.2f%% of cells" $slvt_share] }

if {$failures} {
    puts "check_cells: $failures failures"
    exit 1
}
puts "check_cells: pass, $::env(CELLS_CHECK_DEF)"
