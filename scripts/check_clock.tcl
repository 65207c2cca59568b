source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 100.0
set offset_pins $::env(CLOCK_OFFSET_PINS)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# LIBRARIES AND LAYOUT
set corners {slow typical fast}
define_corners {*}$corners
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach corner $corners process {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group $groups { read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process] }
    }
    foreach macro [sawfish_macros] { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(CLOCK_CHECK_DEF)
if {[info exists ::env(CLOCK_CASE)]} { source $::env(CLOCK_CASE) }

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_CHECK_SDC) { read_sdc $sdc }
source $::env(CLOCK_CHECK_PARASITICS)
if {[info exists ::env(CLOCK_CHECK_SPEF)]} {
    foreach corner $corners { read_spef -corner $corner $::env(CLOCK_CHECK_SPEF) }
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# The arrival of each rising-edge register and SRAM clock pin of clk_core, midway between early and late,
# counted from the clk_core pin. Pins of the release's offset table (CLOCK_OFFSET_PINS, empty where it lists
# none) are kept apart, held to the offset bound from the mean; every other sink counts in the skew.
proc arrival {pin corner {clock clk_core}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

set sinks [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins]
if {[llength $offset_pins]} {
    puts "offset pins: $offset_pins"
} else {
    puts "offset pins: none, every clk_core sink is held to the skew"
}
if {[llength $sinks] < 1000} { fail "only [llength $sinks] clk_core sinks found" }
puts [format "%-8s %10s %10s %10s %8s  %s" corner "min (ps)" "max (ps)" "mean (ps)" "skew" "latest sink"]
foreach corner $corners {
    set balanced {}
    set offsets {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set time [arrival $pin $corner]
        if {$time eq ""} { fail "$name has no clk_core arrival at $corner"; continue }
        set offset_pin 0
        foreach pattern $offset_pins { if {[string match $pattern $name]} { set offset_pin 1 } }
        if {$offset_pin} { dict set offsets $name $time } else { dict set balanced $name $time }
    }
    set times [dict values $balanced]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set last ""
    dict for {name time} $balanced { if {$time == $latest} { set last $name } }
    puts [format "%-8s %10.1f %10.1f %10.1f %8.1f  %s" $corner $earliest $latest $mean [expr {$latest - $earliest}] $last]
    if {$latest > $insertion_limit} { fail [format "%s insertion %.1f ps over %.0f ps at %s" $last $latest $insertion_limit $corner] }
    if {$latest - $earliest > $skew_limit} {
        fail [format "skew %.1f ps over %.0f ps at %s, latest sink %s" [expr {$latest - $earliest}] $skew_limit $corner $last]
    }

    # Offsets count from the mean arrival of the balanced sinks.
    dict for {name time} $offsets {
        set offset [expr {$time - $mean}]
        puts [format "  offset %-32s %8.1f ps" $name $offset]
        if {abs($offset) >= $offset_limit} { fail [format "%s offset %.1f ps at %s" $name $offset $corner] }
        if {$time > $insertion_limit} { fail [format "%s insertion %.1f ps at %s" $name $time $corner] }
    }
    if {[llength $offset_pins] && ![dict size $offsets]} { fail "no pin matches the offset list $offset_pins" }
}

# CLK_APB
# Insertion of the APB tree, for the top's balancing. The specification sets no limit on it.
set apb_sinks [all_registers -clock clk_apb -rise_clock clk_apb -edge_triggered -clock_pins]
if {[llength $apb_sinks] < 50} { fail "only [llength $apb_sinks] clk_apb sinks found" }
puts [format "%-8s %10s %10s %10s %8s  %s" "clk_apb" "min (ps)" "max (ps)" "mean (ps)" "skew" "latest sink"]
foreach corner $corners {
    set times {}
    set last ""
    foreach pin $apb_sinks {
        set time [arrival $pin $corner clk_apb]
        if {$time eq ""} { fail "[get_full_name $pin] has no clk_apb arrival at $corner"; continue }
        if {![llength $times] || $time > [tcl::mathfunc::max {*}$times]} { set last [get_full_name $pin] }
        lappend times $time
    }
    if {![llength $times]} continue
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %10.1f %10.1f %10.1f %8.1f  %s" $corner $earliest $latest \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$latest - $earliest}] $last]
}

if {$failures} {
    puts "check_clock: $failures failures"
    exit 1
}
puts "check_clock: pass, $::env(CLOCK_CHECK_DEF)"
