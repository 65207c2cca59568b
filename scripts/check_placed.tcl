# Checks that the CI flow must pass after global placement: every endpoint constrained, no constraint that
# matches nothing, every macro legal, every supply pin connected.
source [file join [file dirname [info script]] macros.tcl]
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro [sawfish_macros] { read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib }
read_db $results/$stage.odb
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# CONSTRAINTS
# The flow SDC is read again here from the source, so that a name it misses shows as a warning in this log.
read_sdc [lindex [split [string trim [read [open $results/1_2_yosys.sdc]]]] 1]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report_file $::env(CHECK_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report_file
set report [string trim [read [set channel [open $report_file]]]]
close $channel
if {$report ne ""} { fail "check_setup:\n$report" }

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} { fail "[$macro getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] leaves the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} { fail "[$macro getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
# Cells from global placement stand off the rows, so there only the grid itself is checked.
set grid_options [expr {[string match 3_3* $stage] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { fail "$net grid: $message" }
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: pass"
