# Worst hold at FF and setup at SS into each SRAM's input pins, and out of its read port, on one database of
# the flow with its SDC. With MACRO_INPUTS_BEFORE (a list of the instances of the database before the repair)
# it also counts the cells that the repair added on the way into each macro.
source [file join [file dirname [info script]] corner_liberty.tcl]
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_liberty $::env(PLATFORM_DIR) $corner] { read_liberty -corner $corner $file }
}
read_db $::env(MACRO_INPUTS_ODB)
set block [ord::get_db_block]

# INSTANCE LIST ONLY
if {[info exists ::env(MACRO_INPUTS_WRITE_LIST)]} {
    set out [open $::env(MACRO_INPUTS_WRITE_LIST) w]
    foreach inst [$block getInsts] { puts $out [$inst getName] }
    close $out
    exit
}

set ::clock_tree_built 1
foreach sdc $::env(MACRO_INPUTS_SDC) { read_sdc $sdc }
source [file join [file dirname [info script]] .. flow parasitics.tcl]
if {[info exists ::env(MACRO_INPUTS_SPEF)]} {
    foreach corner $corners { read_spef -corner $corner $::env(MACRO_INPUTS_SPEF) }
} else {
    estimate_parasitics -placement
}

set before {}
if {[info exists ::env(MACRO_INPUTS_BEFORE)]} {
    set list [open $::env(MACRO_INPUTS_BEFORE)]
    foreach name [split [read $list] \n] { if {$name ne ""} { dict set before $name 1 } }
    close $list
    if {[dict size $before] < 1000} { puts "FAIL: [dict size $before] instances in $::env(MACRO_INPUTS_BEFORE)"; exit 1 }
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return "-" }
    ps [[lindex $paths 0] slack]
}

# Cells on the way into a pin that were not in the database before the repair, through one-input cells
proc added_cells {iterm} {
    global before
    set count 0
    set seen {}
    set queue [list $iterm]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [$current getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $seen $name] || [dict exists $before $name]} continue
            dict set seen $name 1
            incr count
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    return $count
}

# A register file's read inputs (ren_in, raddr_in) are checked at rclk and the rest at wclk.
proc clock_pins_of {inst} {
    lmap pin {clk wclk rclk} { expr {[$inst findITerm $pin] ne "NULL" ? $pin : [continue]} }
}
proc checked_at {pin clock_pin} {
    switch $clock_pin {
        rclk { string match r* $pin }
        wclk { expr {![string match r* $pin]} }
        default { return 1 }
    }
}

puts [format "%-26s %12s %12s %12s %12s %8s" macro "hold FF in" "setup SS in" "hold FF out" "setup SS out" "added"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pins [clock_pins_of $inst]
    foreach clock_pin_name $clock_pins {
        set inputs {}
        set added 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in $clock_pins || [$iterm getNet] eq "NULL" || ![checked_at $pin $clock_pin_name]} continue
            lappend inputs [get_pins $name/$pin]
            if {[dict size $before]} { incr added [added_cells $iterm] }
        }
        set clock_pin [get_pins $name/$clock_pin_name]
        set label [expr {$clock_pin_name eq "clk" ? $name : "$name/$clock_pin_name"}]
        puts [format "%-26s %12s %12s %12s %12s %8s" $label \
            [worst -path_delay min -scene ff -to $inputs] [worst -path_delay max -scene ss -to $inputs] \
            [worst -path_delay min -scene ff -from $clock_pin] [worst -path_delay max -scene ss -from $clock_pin] \
            [expr {[dict size $before] ? $added : "-"}]]
    }
}

# GATING CHECKS
# The enable of each macro clock pin's gate, where there is one
puts [format "%-36s %-20s %12s %12s" gate cell "setup SS" "hold FF"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock_pin_name [clock_pins_of $inst] {
        set driver [[[$inst findITerm $clock_pin_name] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set enable [get_pins [$gate getName]/ENA]
        puts [format "%-36s %-20s %12s %12s" [$gate getName] [[$gate getMaster] getName] \
            [worst -path_delay max -scene ss -to $enable] [worst -path_delay min -scene ff -to $enable]]
    }
}

# HOLD BETWEEN THE TREES
# Worst hold at FF from the registers of each root mux's tree to those of the other, which in shift mode
# (MACRO_INPUTS_SDC with the shift constraints) share scan_clk
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[string match u_*_clock_mux.clock_out [$net getName]]} { return [$net getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set input [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set trees {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set tree [tree_of $inst]
    if {$tree ne ""} { dict lappend trees $tree [$inst getName] }
}
if {[dict size $trees] == 2} {
    puts [format "%-52s %8s %12s" "from tree -> to tree" registers "hold FF"]
    foreach from [dict keys $trees] {
        foreach to [dict keys $trees] {
            if {$from eq $to} continue
            set launch [lmap name [dict get $trees $from] { get_pins $name/CLK }]
            set capture [lmap name [dict get $trees $to] { get_cells $name }]
            puts [format "%-52s %8d %12s" "$from -> $to" [llength $launch] [worst -path_delay min -scene ff -from $launch -to $capture]]
        }
    }
}
