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
# Each parses, and its pins are the RTL's ports.
foreach view $::env(HANDOFF_VIEWS) {
    if {[file extension $view] ne ".lib" || ![file exists [file join $handoff $view]]} continue
    set path [file join $handoff $view]
    read_liberty $path
    set source [open $path]
    set text [read $source]
    close $source
    set lib_ports {}
    foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
        dict set lib_ports $name $direction
    }
    compare_ports $view $lib_ports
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
