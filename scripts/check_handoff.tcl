set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# EVERY VIEW WRITTEN
foreach view $::env(HANDOFF_VIEWS) {
    set path [file join $handoff $view]
    if {![file exists $path]} { fail "$view is missing" } elseif {[file size $path] == 0} { fail "$view is empty" }
}

# PORTS OF THE RTL TOP
# Bit by bit, with the direction, from the module header.
set source [open $::env(RTL_TOP)]
set text [read $source]
close $source
if {![regexp {module\s+sawfish_tr\s*\(([^;]*)\);} $text -> header]} { error "no sawfish_tr header in $::env(RTL_TOP)" }
regsub -all {/\*.*?\*/} $header {} header
set ports {}
foreach line [split $header \n] {
    regsub {//.*} $line {} line
    if {![regexp {^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
}
if {[dict size $ports] < 100} { error "only [dict size $ports] ports read from $::env(RTL_TOP)" }

proc compare_ports {view found} {
    global ports
    dict for {name direction} $ports {
        if {![dict exists $found $name]} { fail "$view lacks port $name"; continue }
        if {[dict get $found $name] ne $direction} { fail "$view has $name as [dict get $found $name], not $direction" }
    }
    dict for {name direction} $found {
        if {![dict exists $ports $name]} { fail "$view has port $name, which the RTL lacks" }
    }
}

# ABSTRACT
# Its signal pins must be the RTL's ports, its supply pins lie on M9 alone, and M1 to M7 be obstructed over
# the whole block.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster sawfish_tr]
if {$master eq "NULL"} { error "no sawfish_tr macro in $::env(HANDOFF_LEF)" }
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M9"} { fail "supply pin $name has a shape on $layer" }
            }
        }
        continue
    }
    dict set lef_ports $name [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
}
compare_ports abstract $lef_ports
if {[lsort $supplies] ne {VDD VSS}} { fail "abstract has supply pins {$supplies}, not VDD and VSS" }
set width [$master getWidth]
set height [$master getHeight]
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { dict set covered [$layer getName] 1 }
    if {[$layer getName] eq "M9"} { fail "abstract obstructs M9, where the supply pins are" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer]} { fail "abstract leaves part of $layer open" }
}

# TIMING MODELS
# Each parses, its pins are the RTL's ports, its clocks are those of its mode, and every port listed with a
# clock has its setup and hold checks (inputs) or its clock-to-output arc (outputs) against that clock.
set apb_data {apb_psel apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}
set mode_clocks {func {clk_apb clk_core} shift scan_clk}
set mode_arcs [dict create \
    func [list {chn_* eq_*} clk_core $apb_data clk_apb {{scan_in\[[0-6]\]} {scan_out\[[0-6]\]}} clk_core {{scan_in\[7\]} {scan_out\[7\]}} clk_apb] \
    shift [list {scan_in* scan_out* chn_* eq_*} scan_clk $apb_data scan_clk]]
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
foreach view $::env(HANDOFF_VIEWS) {
    if {[file extension $view] ne ".lib" || ![file exists [file join $handoff $view]]} continue
    set path [file join $handoff $view]
    read_liberty $path
    set source [open $path]
    set text [read $source]
    close $source
    set mode [expr {[string match *_shift_* $view] ? "shift" : "func"}]

    set lib_ports {}
    set clocks {}
    set arcs {}
    set starts [lmap range [regexp -all -inline -indices {pin\("[^"]+"\)\s*\{} $text] { lindex $range 0 }]
    foreach start $starts end [lrange $starts 1 end] {
        set body [string range $text $start [expr {$end eq "" ? "end" : $end - 1}]]
        if {![regexp {^pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $body -> name direction]} continue
        dict set lib_ports $name $direction
        if {[regexp {\mclock\s*:\s*true\s*;} $body]} { lappend clocks $name }
        foreach {match related type} [regexp -all -inline {related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(\w+)\s*;} $body] {
            dict lappend arcs $name $related,$type
        }
    }
    compare_ports $view $lib_ports

    if {[lsort $clocks] ne [dict get $mode_clocks $mode]} { fail "$view has the clocks {[lsort $clocks]}, not {[dict get $mode_clocks $mode]}" }
    foreach {patterns clock} [dict get $mode_arcs $mode] {
        set matched 0
        dict for {name direction} $ports {
            if {![matches $patterns $name]} continue
            incr matched
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            set needed [expr {$direction eq "input" ? [list $clock,setup_rising $clock,hold_rising] : [list $clock,rising_edge]}]
            foreach arc $needed {
                if {$arc ni $found} { fail "$view has no [lindex [split $arc ,] 1] arc of $name against $clock" }
            }
        }
        if {!$matched} { fail "no RTL port matches {$patterns}" }
    }
}

# PIN ORDER
foreach view $::env(HANDOFF_VIEWS) {
    if {[file extension $view] ne ".pins" || ![file exists [file join $handoff $view]]} continue
    set source [open [file join $handoff $view]]
    gets $source
    set listed {}
    while {[gets $source line] >= 0} {
        set name [lindex $line 0]
        if {[dict exists $listed $name]} { fail "$view lists $name twice" }
        if {[dict exists $ports $name]} { dict set listed $name [dict get $ports $name] } else { dict set listed $name unknown }
    }
    close $source
    compare_ports $view $listed
}

if {$failures} {
    puts "check_handoff: $failures failures"
    exit 1
}
puts "check_handoff: pass, [llength $::env(HANDOFF_VIEWS)] views, [dict size $ports] ports in $handoff"
