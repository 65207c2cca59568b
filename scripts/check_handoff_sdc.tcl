source [file join [file dirname [info script]] corner_liberty.tcl]
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set view "[file tail $sdc] at [string toupper $corner]"
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc finish {} {
    global failures view
    if {$failures} {
        puts "check_handoff_sdc: $failures failures, $view"
        exit 1
    }
    puts "check_handoff_sdc: pass, $view"
    exit 0
}

# NO SIGN-OFF FILE
# Every source is refused, so an SDC that needs another file stops here as it would at a top without that
# file, even on a machine that has one.
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "the session already knows the sign-off procedures"
}
rename source ::sta_source
proc source {args} { error "sources [lindex $args end], which a delivered SDC must not need" }

# CLOCK GATES
# The kit's ICG cells have their rising CLK to GCLK edge only on the arc without a condition, and OpenSTA drops
# that arc once SE is held at 1, so in shift every register behind a clock gate would be left unclocked. The
# session reads a copy of the sequential cells in which the ICGs' falling arcs lose their conditions.
file mkdir $::env(HANDOFF_SCRATCH)/liberty
foreach file [corner_liberty $::env(PLATFORM_DIR) $corner] {
    if {![string match *_SEQ_* [file tail $file]]} {
        read_liberty $file
        continue
    }
    set input [open $file]
    set cells [split [string map [list "\n  cell (" "\x01"] [read $input]] \x01]
    close $input
    set cleared 0
    set cells [lmap cell $cells {
        if {[string match ICG* $cell]} {
            incr cleared [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "[^"]*";\n} $cell {\1} cell]
        }
        set cell
    }]
    if {$cleared == 0} { error "no conditional ICG arc in $file" }
    set copy $::env(HANDOFF_SCRATCH)/liberty/[file tail $file]
    set output [open $copy.part w]
    puts -nonewline $output [join $cells "\n  cell ("]
    close $output
    file rename -force $copy.part $copy
    read_liberty $copy
}

# DELIVERED VIEWS
# Any message while the netlist, the parasitics or the SDC is read fails, since each is a name that matches
# nothing or a command that the timer refuses.
with_output_to_variable ::link_messages {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design sawfish_tr
}
with_output_to_variable ::spef_messages { read_spef $::env(HANDOFF_SPEF) }
foreach line [split "$::link_messages\n$::spef_messages" \n] {
    if {[string trim $line] ne ""} { fail "netlist or parasitics: $line" }
}

with_output_to_variable ::sdc_messages { set ::sdc_code [catch {read_sdc $::sdc} ::sdc_error] }
foreach line [split $::sdc_messages \n] {
    if {[string trim $line] ne ""} { fail "[file tail $sdc]: $line" }
}
if {$::sdc_code} {
    fail "[file tail $sdc] stops: $::sdc_error"
    finish
}

# CONSTRAINED
# check_setup covers inputs and outputs without a delay, unclocked and multiply clocked registers, loops,
# generated clocks and unconstrained endpoints. Each of its findings fails, with the first few objects.
with_output_to_variable ::setup_messages { check_setup -verbose }
set listed 0
foreach line [split $::setup_messages \n] {
    if {[string trim $line] eq ""} continue
    if {![string is space [string index $line 0]]} {
        fail "check_setup: $line"
        set listed 0
    } elseif {[incr listed] <= 5} {
        puts "    $line"
    }
}

# SLACK
# Shown for the record, since sign-off judges timing on its own extraction.
puts "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

finish
