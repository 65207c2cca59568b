# Worst paths of a layout at one corner, on a DEF with its extracted parasitics and the functional
# constraints: at SS the worst setup path of each port group and the ten worst setup endpoints, at FF the
# ten worst hold endpoints. PATHS_DEF, PATHS_SPEF, PATHS_SDC and PATHS_CORNER (SS or FF) name the inputs.
source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
            SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro [sawfish_macros] { read_liberty $platform/lib/NLDM/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    expr {[string match u_* $unit] ? $unit : "top"}
}

# Endpoint, slack in ps and unit of the worst paths of clk_core
proc worst_endpoints {delay count} {
    set rows {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        if {[llength $rows] == $count} break
        set clock [$path endpoint_clock]
        if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} continue
        set endpoint [get_full_name [$path pin]]
        lappend rows [list $endpoint [expr {[$path slack] * 1e12}] [unit_of $endpoint]]
    }
    return $rows
}

if {$corner eq "SS"} {
    # PORT GROUPS
    set groups [list \
        "channelizer in" -from [get_ports {chn_*}] \
        "equalizer out" -to [get_ports {eq_*}] \
        "APB in" -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
        "APB out" -to [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]]
    puts [format "%-16s %10s  %-52s %s" group "slack (ps)" startpoint endpoint]
    foreach {name direction ports} $groups {
        with_output_to_variable text { report_checks $direction $ports -path_delay max -digits 1 }
        if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
                || ![regexp {\n\s*([-0-9.]+)\s+slack} $text -> slack]} {
            puts "FAIL: no path for $name"
            exit 1
        }
        puts [format "%-16s %10.1f  %-52s %s" $name $slack $start $end]
    }
    set delay max
} else {
    set delay min
}

# WORST ENDPOINTS
set rows [worst_endpoints $delay 10]
if {[llength $rows] != 10} { puts "FAIL: fewer than ten clk_core endpoints"; exit 1 }
puts ""
puts [format "%-64s %10s  %s" "[expr {$delay eq "max" ? "setup" : "hold"}] endpoint at $corner" "slack (ps)" unit]
foreach row $rows { puts [format "%-64s %10.1f  %s" {*}$row] }
