source [file join [file dirname [info script]] corner_liberty.tcl]
set root [pwd]
set source_sdc [file join $root $::env(HANDOFF_SDC_SOURCE)]
set layout [file join $root $::env(HANDOFF_SDC_ODB)]
set parasitics [file join $root $::env(HANDOFF_SDC_SPEF)]
set corners {ss tt ff}

# ALL CORNERS IN ONE SESSION
# at_mean_arrival then takes the register nearest the mean at every corner together, so that one pin
# serves each corner's model and timing.
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_liberty $::env(PLATFORM_DIR) $corner] { read_liberty -corner $corner $file }
}
read_db $layout
read_spef $parasitics

# PROJECT CONSTRAINTS AS SIGN-OFF READS THEM
# A speed grade's settings (HANDOFF_SDC_SETTINGS) are read first, as sign-off reads them.
set ::clock_tree_built 1
set settings {}
if {[info exists ::env(HANDOFF_SDC_SETTINGS)]} { set settings $::env(HANDOFF_SDC_SETTINGS) }
foreach file $settings { read_sdc [file join $root $file] }
read_sdc $source_sdc

# REFERENCE OF EACH CLOCK
# Each 'set NAME [at_mean_arrival CLOCK]' left its words in the global NAME.
set source [open $source_sdc]
set text [read $source]
close $source
set references {}
foreach {line name clock} [regexp -all -inline -line {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text] {
    if {![info exists ::$name]} { error "$name was not set by reading $source_sdc" }
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words', not a clock with a reference pin: is the clock tree built?"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[regexp {[{}\\]} $pin] || [llength [get_pins $pin]] != 1} { error "reference pin $pin of $clock is not found again by name" }
    dict set references $name [list $clock $pin]
}
if {![dict size $references]} { error "$source_sdc calls at_mean_arrival nowhere" }

# LATENCY AT THE REFERENCE AND THE MEAN
# Midway between early and late, as at_mean_arrival takes it.
proc latency {clock pin corner} {
    with_output_to_variable report { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $report -> early late]} {
        error "no rising arrival of $clock at $pin at $corner"
    }
    expr {($early + $late) / 2}
}

# FUNCTIONAL REFERENCE
# A metal change can rewire a spare cell, so a spare flop never serves as a reference. Where the helper
# picked one, the clock's other register clock pins are ranked by its own measure, the largest distance from
# the mean over the corners, and the nearest is taken.
dict for {name reference} $references {
    lassign $reference clock pin
    if {![string match spare_* [get_full_name [get_cells -of_objects [get_pins $pin]]]]} {
        puts "reference $clock: $pin kept, a functional register"
        continue
    }
    set means [lmap corner $corners { mean_clock_arrival $clock $corner }]
    set ranked {}
    foreach register_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $register_pin]
        if {[string match spare_* [get_full_name $cell]] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set distance 0.0
        foreach corner $corners mean $means {
            if {[catch {latency $clock $register_pin $corner} arrival]} { set distance ""; break }
            set distance [expr {max($distance, abs($arrival - $mean))}]
        }
        if {$distance ne ""} { lappend ranked [list $distance [get_full_name $register_pin]] }
    }
    if {![llength $ranked]} { error "$clock reaches no functional register" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance best
    if {[regexp {[{}\\]} $best] || [llength [get_pins $best]] != 1} { error "reference pin $best of $clock is not found again by name" }
    puts [format "reference %s: %s is a spare flop, so %s takes its place, %.1f ps from the mean at worst, nearest of %d functional registers" \
        $clock $pin $best $distance [llength $ranked]]
    dict set references $name [list $clock $best]
}

set notes {}
dict for {name reference} $references {
    lassign $reference clock pin
    set figures {}
    foreach corner $corners {
        lappend figures [format "%.1f ps at %s (mean %.1f)" [latency $clock $pin $corner] [string toupper $corner] [mean_clock_arrival $clock $corner]]
    }
    lappend notes "# $clock: $pin, latency [join $figures {, }]"
    puts "reference $clock $pin [join $figures {, }]"
}

# HAND-OFF TEXT
# The helper's source line and its calls go, each '{*}$NAME' gets the words that the call returned, and the
# clocks are propagated without condition.
regsub -all -line {^[ \t]*source[ \t]+\S*sdc\.tcl[ \t]*\n} $text {} text
regsub -all -line {^[ \t]*set[ \t]+\w+[ \t]+\[at_mean_arrival[ \t]+\w+\][ \t]*\n} $text {} text
dict for {name reference} $references {
    lassign $reference clock pin
    set text [string map [list "{*}\$$name " "-clock $clock -reference_pin \[get_pins {$pin}\] "] $text]
}
if {![regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock [^\n]+)\n\}} $text {\1} text]} {
    error "no conditional set_propagated_clock in $source_sdc"
}
# The clk_core period stands as read, in place of the default that the constraints keep for release 1.0.
if {[string match *clk_core_period* $text]} {
    set period_block {if \{!\[info exists clk_core_period\]\} \{\s*\n\s*set clk_core_period \d+\s*\n\}}
    if {![regsub $period_block $text "set clk_core_period $::clk_core_period" text]} {
        error "no default clk_core period in $source_sdc"
    }
}
set leftovers [list {^[ \t]*source\M} at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff {info exists}]
foreach name [dict keys $references] { lappend leftovers [format {\{\*\}\$%s\M} $name] }
foreach leftover $leftovers {
    if {[regexp -line $leftover $text]} { error "the hand-off text of $source_sdc still matches '$leftover'" }
}

# ORIGIN
proc relative {path} {
    global root
    if {[string first $root/ $path] == 0} { return [string range $path [string length $root/] end] }
    return $path
}
proc md5 {path} { lindex [exec md5sum $path] 0 }
set constraints [relative $source_sdc]
if {[catch {exec git -C $root log -1 --format=%h -- $constraints} commit] || $commit eq ""} {
    set commit "not committed"
} elseif {[catch {exec git -C $root diff --quiet HEAD -- $constraints}]} {
    set commit "$commit with local changes"
}
set header [list \
    "# Generated by scripts/write_handoff_sdc.tcl from $constraints ($commit)," \
    "# for the layout [relative $layout] (md5 [md5 $layout])" \
    "# with its parasitics [relative $parasitics] (md5 [md5 $parasitics])." \
    "# Port delays count from the reference pins below, which hold for this layout only." \
    {*}$notes]

set output [open $::env(HANDOFF_SDC).part w]
puts $output [join $header \n]
puts -nonewline $output \n$text
close $output
file rename -force $::env(HANDOFF_SDC).part $::env(HANDOFF_SDC)
puts "write_handoff_sdc: $::env(HANDOFF_SDC)"
