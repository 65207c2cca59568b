# REGISTER FILE REGION
# The register file and the bridge exchange data with every unit, and left to the placer they settle
# between the tap-table columns, where their nets crowd M6 over the east column. They are kept in the band
# below the tables, between the hold bands of the west column and of the west capture buffer, over the APB
# pins. The legalizer keeps every other cell out of a region, so the region takes their logic too: each
# cell that only registers of the two units (or APB ports) feed, and that only they read. Read paths from
# other units and the memories stay free, so their multiplexers are placed along the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_dbu [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set band_dbu [expr {round($::env(MACRO_HOLD_BAND) * $dbu)}]
set region_units {u_register_file u_apb_bridge}

proc is_register {inst} { expr {[[$inst getMaster] findMTerm CLK] ne "NULL"} }
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && ![string match TIE* [$master getName]]}
}
proc in_region_unit {inst} {
    expr {[lindex [split [$inst getName] .] 0] in $::region_units}
}

# Marks the logic reached from the start pins, against (backward) or along (forward) the signal flow
proc mark_cone {name starts direction} {
    upvar $name marked
    set pending $starts
    while {[llength $pending]} {
        set next {}
        foreach iterm $pending {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set inst [$other getInst]
                if {![is_logic $inst] || [info exists marked($inst)]} continue
                set marked($inst) 1
                foreach pin [$inst getITerms] {
                    if {$direction eq "backward" ? [$pin isInputSignal] : [$pin isOutputSignal]} { lappend next $pin }
                }
            }
        }
        set pending $next
    }
}

# Start pins of both units and of everything else: register and macro pins, and ports
foreach side {own other} { set reads($side) {}; set drives($side) {} }
foreach inst [$block getInsts] {
    if {[is_logic $inst]} continue
    set side [expr {[is_register $inst] && [in_region_unit $inst] ? "own" : "other"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} continue
        if {[$iterm isInputSignal]} { lappend reads($side) $iterm } elseif {[$iterm isOutputSignal]} { lappend drives($side) $iterm }
    }
}
# A port's cone starts from any pin on its net
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set side [expr {[string match apb_* [$bterm getName]] ? "own" : "other"}]
    if {[$bterm getIoType] eq "INPUT"} { lappend drives($side) [lindex [$net getITerms] 0] } else { lappend reads($side) [lindex [$net getITerms] 0] }
}
mark_cone feeds_own $reads(own) backward
mark_cone feeds_other $reads(other) backward
mark_cone fed_by_own $drives(own) forward
mark_cone fed_by_other $drives(other) forward

set west_table [[$block findInst u_tap_table_xq.u_ram] getBBox]
set capture_buffer [[$block findInst u_capture_buffer_x.u_ram] getBBox]
set region [odb::dbRegion_create $block register_file_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$west_table xMax] + $halo_dbu}] [$core yMin] \
    [expr {[$capture_buffer xMin] - $halo_dbu - $band_dbu}] [expr {[$west_table yMin] - $halo_dbu}]
set group [odb::dbGroup_create $region register_file_group]
set registers 0
set logic 0
foreach inst [$block getInsts] {
    if {[is_register $inst] && [in_region_unit $inst]} {
        $group addInst $inst
        incr registers
    } elseif {[info exists feeds_own($inst)] && ![info exists feeds_other($inst)] && ![info exists fed_by_other($inst)]} {
        $group addInst $inst
        incr logic
    }
}
utl::info FLW 920 "register file region holds $registers registers and $logic logic cells"
