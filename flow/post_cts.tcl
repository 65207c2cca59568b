set block [ord::get_db_block]

# Whether a clock net reaches the root mux through buffers and inverters alone, with no clock gate on the way
proc on_free_tree {net root_mux} {
    global free_tree_net
    if {[info exists free_tree_net($net)]} { return $free_tree_net($net) }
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
    set free_tree_net($net) $result
    return $result
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM gets a copy of the nearest leaf buffer of the ungated tree, fed from the same net as that buffer and
# placed at the macro's clock pin, so that the macro is clocked with the registers of that leaf.
set root_mux [$block findInst $::clock_root_mux]
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![on_free_tree $net $root_mux]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaf_buffers [[$iterm getInst] getName] 1 }
    }
}
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry macro_name old_net
    set pin [[$block findInst $macro_name] findITerm clk]
    lassign [centre_of [$pin getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach name [dict keys $leaf_buffers] {
        lassign [centre_of [[$block findInst $name] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [$block findInst $name] }
    }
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
        # The macro's own gate stands where the copy would, fed from the same net.
        set gate [$block findInst [dict get [concat {*}$::sram_clock_gates] $macro_name]]
        $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $parent_net
        set gate_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gate_net getITerms] {
            if {![$iterm isOutputSignal]} { lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
        if {$sinks ne [list $macro_name/clk]} {
            utl::error FLW 931 "[$gate getName] drives [llength $sinks] pins ($sinks), not $macro_name/clk alone"
        }
        lappend ::sram_clock_buffers [$gate getName]
        utl::info FLW 932 [format "%s/clk behind its gate %s in place of a copy of %s, which stood %.1f um from the pin, fed from %s" \
            $macro_name [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}] [$parent_net getName]]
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
    utl::info FLW 930 [format "%s/clk behind a copy of %s, which stood %.1f um from the pin, fed from %s" \
        $macro_name [$best getName] [expr {$best_distance / double($dbu)}] [$parent_net getName]]
}
if {[llength $::sram_clock_gates] > 0 && [llength $::sram_clock_buffers] != [llength $::sram_clock_gates]} {
    utl::error FLW 933 "[llength $::sram_clock_buffers] of [llength $::sram_clock_gates] SRAM clock gates connected"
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
