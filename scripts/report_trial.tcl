# Setup at SS on a placed, clocked or globally routed database of the flow, with the SDC that the flow wrote
# beside it and parasitics estimated as the flow does: the worst endpoint of each unit, both clk_core and
# clk_apb crossings and each port group. TRIAL_ODB, TRIAL_SDC and TRIAL_PARASITICS (placement,
# global_routing, or extracted with TRIAL_SPEF) name the inputs.
source [file join [file dirname [info script]] corner_liberty.tcl]
foreach file [corner_liberty $::env(PLATFORM_DIR) ss] { read_liberty $file }
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source [file join [file dirname [info script]] .. flow parasitics.tcl]
if {$::env(TRIAL_PARASITICS) eq "extracted"} {
    read_spef $::env(TRIAL_SPEF)
} else {
    estimate_parasitics -$::env(TRIAL_PARASITICS)
}

proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    expr {[string match u_* $unit] ? $unit : "top"}
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# WORST ENDPOINT OF EACH UNIT
set worst {}
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$path pin]]
    set slack [$path slack]
    if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
    set unit [unit_of $endpoint]
    if {![dict exists $worst $unit]} { dict set worst $unit [list [ps $slack] [get_full_name [$path startpoint]] $endpoint] }
}
puts [format "%-24s %10s  %-56s %s" unit "slack (ps)" startpoint endpoint]
dict for {unit row} $worst { puts [format "%-24s %10s  %-56s %s" $unit {*}$row] }
puts "failing endpoints $failing, total [ps $total] ps"

# CROSSINGS AND PORTS
set groups [list \
    "clk_apb to clk_core" [list -from [get_clocks clk_apb] -to [get_clocks clk_core]] \
    "clk_core to clk_apb" [list -from [get_clocks clk_core] -to [get_clocks clk_apb]] \
    "channelizer in" [list -from [get_ports {chn_*}]] \
    "equalizer out" [list -to [get_ports {eq_*}]] \
    "APB in" [list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
    "APB out" [list -to [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]]]
puts ""
puts [format "%-24s %10s  %-56s %s" group "slack (ps)" startpoint endpoint]
foreach {name options} $groups {
    set paths [find_timing_paths -path_delay max {*}$options]
    if {![llength $paths]} { error "no path for $name" }
    set path [lindex $paths 0]
    puts [format "%-24s %10s  %-56s %s" $name [ps [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
