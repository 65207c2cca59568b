source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
set macros [sawfish_macros]

# LIBRARIES AND LAYOUT
set corners {slow typical fast}
define_corners {*}$corners
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach corner $corners process {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group $groups { read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process] }
    }
    foreach macro $macros { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $::env(MACRO_CLOCK_DEF)

set ::clock_tree_built 1
foreach sdc $::env(MACRO_CLOCK_SDC) { read_sdc $sdc }
source $::env(MACRO_CLOCK_PARASITICS)
if {[info exists ::env(MACRO_CLOCK_SPEF)]} {
    foreach corner $corners { read_spef -corner $corner $::env(MACRO_CLOCK_SPEF) }
} else {
    estimate_parasitics -placement
}

proc arrival {pin corner {clock clk_core}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# MEAN OF THE REGISTERS
# Each clock's own registers, without the macros. A register file's read port is on clk_apb.
set pin_clocks {clk clk_core wclk clk_core rclk clk_apb}
set clocks clk_core
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    if {[llength [get_pins -quiet [get_full_name $inst]/rclk]]} { set clocks {clk_core clk_apb} }
}
set mean {}
set register_count {}
foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match *u_ram/*clk [get_full_name $pin]]} { lappend registers $pin }
    }
    dict set register_count $clock [llength $registers]
    foreach corner $corners {
        set total 0.0
        foreach pin $registers { set total [expr {$total + [arrival $pin $corner $clock]}] }
        dict set mean $clock $corner [expr {$total / [llength $registers]}]
    }
}

# MACRO CLOCK PINS
puts [format "%-26s %-22s %-24s %6s %9s %9s %9s %9s %9s" macro driver "driver input net" corner "in (ps)" "pin (ps)" "stage" "slew max" "offset"]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach {pin_name clock} $pin_clocks {
        set macro [get_full_name $inst]
        set pin [get_pins -quiet $macro/$pin_name]
        if {![llength $pin]} continue
        set net [get_nets -of_objects $pin]
        set driver_pin [get_pins -of_objects $net -filter "direction == output"]
        set driver [get_cells -of_objects $driver_pin]
        set driver_master [get_property $driver ref_name]
        set input_pin [expr {[string match ICG* $driver_master] ? "CLK" : "A"}]
        set input [get_pins [get_full_name $driver]/$input_pin]
        set input_net [get_full_name [get_nets -of_objects $input]]
        set label [expr {$pin_name eq "clk" ? $macro : "$macro/$pin_name"}]
        foreach corner $corners {
            set at_input [arrival $input $corner $clock]
            set at_pin [arrival $pin $corner $clock]
            set slew [get_property $pin slew_max]
            puts [format "%-26s %-22s %-24s %6s %9.1f %9.1f %9.1f %9s %9.1f" $label $driver_master $input_net $corner \
                $at_input $at_pin [expr {$at_pin - $at_input}] $slew [expr {$at_pin - [dict get $mean $clock $corner]}]]
        }
    }
}
foreach clock $clocks {
    foreach corner $corners {
        set prefix [expr {$clock eq "clk_core" ? "" : "$clock "}]
        puts [format "mean %sregister arrival at %s: %.1f ps over %d pins" $prefix $corner [dict get $mean $clock $corner] [dict get $register_count $clock]]
    }
}
