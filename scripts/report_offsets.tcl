# Slack of every path that an intentional clock offset touches, at one corner in one mode, on a DEF with its
# extracted parasitics: for each offset clock pin the worst setup and hold into its instance and out of it.
# OFFSETS_DEF, OFFSETS_SPEF, OFFSETS_SDC (the mode's files in order), OFFSETS_CORNER (ss or ff),
# OFFSETS_MODE and OFFSETS_PINS name the inputs.
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] corner_liberty.tcl]
set platform $::env(PLATFORM_DIR)
foreach file [corner_liberty $platform $::env(OFFSETS_CORNER)] { read_liberty $file }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(OFFSETS_DEF)
set ::clock_tree_built 1
foreach sdc $::env(OFFSETS_SDC) { read_sdc $sdc }
read_spef $::env(OFFSETS_SPEF)

proc worst {delay options} {
    set paths [find_timing_paths -path_delay $delay {*}$options]
    if {![llength $paths]} { error "no $delay path for $options" }
    format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

set clock_pins [get_pins $::env(OFFSETS_PINS)]
if {![llength $clock_pins]} { error "no offset clock pin matches $::env(OFFSETS_PINS)" }
puts [format "%-24s %-6s %-6s %12s %12s %12s %12s" "offset pin" mode corner "setup in" "setup out" "hold in" "hold out"]
foreach clock_pin $clock_pins {
    set inst [get_cells -of_objects $clock_pin]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set into [list -to $inputs]
    set out_of [list -from $clock_pin]
    puts [format "%-24s %-6s %-6s %12s %12s %12s %12s" [get_full_name $inst] $::env(OFFSETS_MODE) $::env(OFFSETS_CORNER) \
        [worst max $into] [worst max $out_of] [worst min $into] [worst min $out_of]]
}
