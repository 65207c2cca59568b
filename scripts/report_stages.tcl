# Setup at SS of each register class on a placed, clocked or globally routed database of the flow: the
# worst endpoint of every class (a register's name without its bit indices), the class that launches that
# path, the path's logic depth, and the number of endpoints of the class that fail. Inputs as
# report_trial.tcl: TRIAL_ODB, TRIAL_SDC and TRIAL_PARASITICS (placement, global_routing, or extracted with
# TRIAL_SPEF). STAGES_LIMIT (default 0 ps) lists only the classes whose worst slack is below it.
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
set limit [expr {[info exists ::env(STAGES_LIMIT)] ? $::env(STAGES_LIMIT) : 0.0}]

# A register class is an endpoint's instance name without bit indices or the synthesizer's cell suffix.
proc instance_of {name} {
    set cut [string last / $name]
    expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set worst {}
set failing {}
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    incr count
    set endpoint [get_full_name [$path pin]]
    set class [instance_of $endpoint]
    regsub {\$_.*$} $class {} class
    regsub -all {\[[0-9]+\]} $class {} class
    set slack [$path slack]
    if {$slack < 0} { dict incr failing $class }
    if {![dict exists $worst $class]} {
        set start [instance_of [get_full_name [$path startpoint]]]
        regsub {\$_.*$} $start {} start
        regsub -all {\[[0-9]+\]} $start {} start
        set depth 0
        foreach arrival [$path points] { incr depth }
        dict set worst $class [list $slack $start [expr {$depth / 2}]]
    }
}
if {!$count} { error "report_stages: no setup path found" }
puts [format "%-56s %10s %8s %6s  %s" "register class" "slack (ps)" failing depth "launched by"]
dict for {class row} $worst {
    lassign $row slack start depth
    if {$slack * 1e12 >= $limit} { continue }
    set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts [format "%-56s %10s %8d %6d  %s" $class [ps $slack] $fails $depth $start]
}
puts "endpoints $count"
