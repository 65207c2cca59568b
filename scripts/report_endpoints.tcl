# Worst setup at SS and hold at FF into each named pin, with the start of the setup path, on a DEF with its
# extracted parasitics. ENDPOINTS_DEF, ENDPOINTS_SPEF, ENDPOINTS_SDC (the functional mode's files in order)
# and ENDPOINTS_PINS (instance/pin, escaped as in the DEF) name the inputs; one corner a session.
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] corner_liberty.tcl]
set platform $::env(PLATFORM_DIR)
foreach file [corner_liberty $platform $::env(ENDPOINTS_CORNER)] { read_liberty $file }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(ENDPOINTS_DEF)
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINTS_SDC) { read_sdc $sdc }
read_spef $::env(ENDPOINTS_SPEF)

set delay [expr {$::env(ENDPOINTS_CORNER) eq "ss" ? "max" : "min"}]
foreach name $::env(ENDPOINTS_PINS) {
    set pin [get_pins $name]
    if {![llength $pin]} { error "no pin $name" }
    set paths [find_timing_paths -path_delay $delay -to $pin]
    if {![llength $paths]} { error "no $delay path to $name" }
    set path [lindex $paths 0]
    puts [format "endpoint %s %s %.1f %s" $::env(ENDPOINTS_CORNER) [get_full_name $pin] [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]]]
}
