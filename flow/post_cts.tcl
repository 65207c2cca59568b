set block [ord::get_db_block]

# Whether a clock net reaches the root mux through buffers and inverters alone, with no clock gate on the way
proc on_free_tree {net root_mux} {
    global free_tree_net
    set key "$root_mux $net"
    if {[info exists free_tree_net($key)]} { return $free_tree_net($key) }
    set current $net
    set result 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {$driver eq $root_mux} { set result 1; break }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set current [[$driver findITerm A] getNet]
    }
    set free_tree_net($key) $result
    return $result
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers whose output clocks scan flops on the ungated tree from a root mux
proc leaf_buffers {root_mux} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![on_free_tree $net $root_mux]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] 1 }
        }
    }
    return $leaves
}

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a copy of the nearest leaf buffer of its clock's ungated tree, fed from the same net
# as that buffer and placed at the pin, so that the macro is clocked with the registers of that leaf.
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_buffers {}
set gates [concat {*}$::sram_clock_gates]
foreach entry $::sram_clock_pins {
    lassign $entry macro_name pin_name old_net root_name
    set root_mux [$block findInst $root_name]
    if {![info exists leaves($root_name)]} { set leaves($root_name) [leaf_buffers $root_mux] }
    set pin [[$block findInst $macro_name] findITerm $pin_name]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach name [dict keys $leaves($root_name)] {
        lassign [centre_of [[$block findInst $name] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [$block findInst $name] }
    }
    if {$best eq ""} { utl::error FLW 934 "no leaf buffer of the tree from $root_name for $macro_name/$pin_name" }
    set parent_net [[$best findITerm A] getNet]
    # The tap tables are fed from further up the tree, which takes their clock early against the 50 ps of
    # hold that every table input needs.
    if {[string match u_tap_table_* $macro_name]} {
        for {set level 0} {$level < $::env(TAP_TABLE_CLOCK_LEVELS)} {incr level} {
            set driver [[$parent_net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set parent_net [[$driver findITerm A] getNet]
        }
    }
    if {[llength $::sram_clock_gates] > 0} {
        # The pin's own gate stands where the copy would, fed from the same net.
        set gate [$block findInst [dict get $gates $macro_name/$pin_name]]
        $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent_net
        set gate_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gate_net getITerms] {
            if {![$iterm isOutputSignal]} { lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
        if {$sinks ne [list $macro_name/$pin_name]} {
            utl::error FLW 931 "[$gate getName] drives [llength $sinks] pins ($sinks), not $macro_name/$pin_name alone"
        }
        lappend ::sram_clock_buffers [$gate getName]
        utl::info FLW 932 [format "%s/%s behind its gate %s in place of a copy of %s, which stood %.1f um from the pin, fed from %s" \
            $macro_name $pin_name [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}] [$parent_net getName]]
        continue
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clock_sram_[string map {. _} $macro_name]]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    set clock_net [odb::dbNet_create $block [$buffer getName]_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    lappend ::sram_clock_buffers [$buffer getName]
    utl::info FLW 930 [format "%s/%s behind a copy of %s, which stood %.1f um from the pin, fed from %s" \
        $macro_name $pin_name [$best getName] [expr {$best_distance / double($dbu)}] [$parent_net getName]]
}
if {[llength $::sram_clock_gates] > 0 && [llength $::sram_clock_buffers] != [llength $::sram_clock_gates]} {
    utl::error FLW 933 "[llength $::sram_clock_buffers] of [llength $::sram_clock_gates] SRAM clock gates connected"
}

# Every gated macro clock pin must now have its own gate, on the free tree of the pin's clock, driving it alone.
foreach entry $::sram_clock_pins {
    if {![llength $::sram_clock_gates]} break
    lassign $entry macro_name pin_name old_net root_name
    set net [[[$block findInst $macro_name] findITerm $pin_name] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set gate [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2
        || ![on_free_tree [[$gate findITerm CLK] getNet] [$block findInst $root_name]]} {
        utl::error FLW 935 "$macro_name/$pin_name has no gate of its own on the tree from $root_name"
    }
}
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(SAWFISH_FLOW_SDC)
estimate_parasitics -placement

# The tree as built, before any repair, for the skew and insertion checks
write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_clock_latency -clock clk_core

# REPAIR
# Setup and hold at both corners, then legalisation of the new cells. With HOLD_REPAIR_APART the two passes
# run one after the other with the database saved between them, so that the hold pass's own cells can be
# counted from the databases.
if {[info exists ::env(HOLD_REPAIR_APART)] && $::env(HOLD_REPAIR_APART)} {
    repair_timing_helper -setup
    write_db $::env(RESULTS_DIR)/4_1_setup.odb
    repair_timing_helper -hold
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
