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

puts [format "%-26s %12s %12s %12s %12s %8s" macro "hold FF in" "setup SS in" "hold FF out" "setup SS out" "added"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    set added 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "clk" || [$iterm getNet] eq "NULL"} continue
        lappend inputs [get_pins $name/$pin]
        if {[dict size $before]} { incr added [added_cells $iterm] }
    }
    set clock_pin [get_pins $name/clk]
    puts [format "%-26s %12s %12s %12s %12s %8s" $name \
        [worst -path_delay min -scene ff -to $inputs] [worst -path_delay max -scene ss -to $inputs] \
        [worst -path_delay min -scene ff -from $clock_pin] [worst -path_delay max -scene ss -from $clock_pin] \
        [expr {[dict size $before] ? $added : "-"}]]
}

# GATING CHECKS
# The enable of each macro's clock gate, where there is one
puts [format "%-36s %-20s %12s %12s" gate cell "setup SS" "hold FF"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set enable [get_pins [$gate getName]/ENA]
    puts [format "%-36s %-20s %12s %12s" [$gate getName] [[$gate getMaster] getName] \
        [worst -path_delay max -scene ss -to $enable] [worst -path_delay min -scene ff -to $enable]]
}
