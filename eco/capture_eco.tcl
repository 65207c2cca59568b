set platform $::env(PLATFORM_DIR)
set results $::env(ECO_RESULTS)
file mkdir $results

# LIBRARIES AND CONSTRAINTS
# Both corners of the flow, so that setup and hold are seen as the flow saw them.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
        }
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc slack_summary {label} {
    puts [format "%-28s setup %8.1f ps  hold %8.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# PATCHED NETLIST
# Every instance of the synthesized netlist with its cell and connections. Names lose their escapes.
proc plain_name {name} {
    string trim [string trimleft [string trim $name] \\]
}

set source [open $::env(ECO_NETLIST)]
set text [read $source]
close $source
set new_cell [dict create]
set new_pins [dict create]
foreach {match cell name body} [regexp -all -inline {\n\s*([A-Za-z]\w*)\s+(\\\S+\s|[\w$]+)\s*\(([^;]*)\);} $text] {
    if {$cell in {module input output wire assign}} continue
    set name [plain_name $name]
    dict set new_cell $name $cell
    set pins [dict create]
    # A macro's bus pin takes a concatenation, most significant bit first
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]+)\s*\)} $body] {
        if {[string index $net 0] eq "\{"} {
            set bits [lmap bit [split [string trim $net "{} "] ,] { plain_name $bit }]
            set index [llength $bits]
            foreach bit $bits { dict set pins "$pin\[[incr index -1]\]" $bit }
        } else {
            dict set pins $pin [plain_name $net]
        }
    }
    dict set new_pins $name $pins
}
unset text
utl::info ECO 1 "patched netlist: [dict size $new_cell] instances"

proc master_of {cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error ECO 2 "no master $cell" }
    return $master
}

proc is_output {cell pin} {
    set mterm [[master_of $cell] findMTerm $pin]
    if {$mterm eq "NULL"} { utl::error ECO 3 "$cell has no pin $pin" }
    expr {[$mterm getIoType] eq "OUTPUT"}
}

# Registers, clock gates and macros end a cone. Tie cells are copied with the cone.
proc is_boundary {cell} {
    expr {[[master_of $cell] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]}
}

# Register names carry the synthesis suffix after '$', which may differ between the two netlists. The
# database escapes the brackets of bus bits.
proc base_name {name} {
    lindex [split [string map {\\ ""} $name] \$] 0
}

proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

set net_driver [dict create]
set net_loads [dict create]
dict for {name pins} $new_pins {
    set cell [dict get $new_cell $name]
    dict for {pin net} $pins {
        if {[is_output $cell $pin]} {
            dict set net_driver $net [list $name $pin]
        } else {
            dict lappend net_loads $net [list $name $pin]
        }
    }
}

# NEW REGISTERS
# Registers of the patched netlist whose names the release 1.0 database lacks
set old_register [dict create]
foreach inst [$block getInsts] {
    if {[is_boundary [[$inst getMaster] getName]]} { dict set old_register [base_name [$inst getName]] $inst }
}
set new_registers {}
dict for {name cell} $new_cell {
    if {[is_boundary $cell] && ![dict exists $old_register [base_name $name]]} { lappend new_registers $name }
}
if {![llength $new_registers]} { utl::error ECO 4 "the patched netlist has no new register" }
foreach name $new_registers { utl::info ECO 5 "new register $name" }

# CHANGED ENDPOINTS
# Register and clock-gate inputs that read a new register through logic, and the new registers' own inputs
set endpoints {}
set front [lmap name $new_registers { dict get $new_pins $name QN }]
set seen_nets [dict create]
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    if {![dict exists $net_loads $net]} continue
    foreach load [dict get $net_loads $net] {
        lassign $load name pin
        set cell [dict get $new_cell $name]
        if {[is_boundary $cell]} {
            lappend endpoints $load
        } else {
            dict for {out_pin out_net} [dict get $new_pins $name] {
                if {[is_output $cell $out_pin]} { lappend front $out_net }
            }
        }
    }
}
foreach name $new_registers { lappend endpoints [list $name D] }
set endpoints [lsort -unique $endpoints]
foreach endpoint $endpoints {
    lassign $endpoint name pin
    if {[dict get $new_cell $name] eq "" || [string match SI $pin] || [string match CLK $pin]} {
        utl::error ECO 6 "unexpected endpoint $name/$pin"
    }
    utl::info ECO 7 "changed endpoint $name/$pin"
}

# CONES
# The logic behind every changed endpoint, back to registers, clock gates, macros and ports
set cone [dict create]
set front [lmap endpoint $endpoints { dict get $new_pins {*}$endpoint }]
set seen_nets [dict create]
set leaf_nets [dict create]
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen_nets $net]} continue
    dict set seen_nets $net 1
    if {![dict exists $net_driver $net]} {
        dict set leaf_nets $net port
        continue
    }
    lassign [dict get $net_driver $net] name pin
    set cell [dict get $new_cell $name]
    if {[is_boundary $cell]} {
        dict set leaf_nets $net [list $name $pin]
        continue
    }
    dict set cone $name 1
    dict for {in_pin in_net} [dict get $new_pins $name] {
        if {![is_output $cell $in_pin]} { lappend front $in_net }
    }
}
utl::info ECO 8 "[llength $endpoints] changed endpoints, [dict size $cone] cone cells, [dict size $leaf_nets] leaf nets"

slack_summary "release 1.0, placement RC"

set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }

# FILL OUT, ROUTING OPEN
set filler_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend filler_masters [[$inst getMaster] getName] }
}
set filler_masters [lsort -unique $filler_masters]
remove_fillers
global_route -start_incremental

# NEW CELLS
# New registers become their scan twins under their own names. New cells and nets carry the prefix eco_.
source $::env(FLOW_DIR)/scan_flops.tcl
set new_inst [dict create]
set created {}
set count 0
foreach name [lsort [dict keys $cone]] {
    set inst [odb::dbInst_create $block [master_of [dict get $new_cell $name]] eco_cell_[incr count]]
    dict set new_inst $name $inst
    lappend created $inst
}
foreach name $new_registers {
    set twin [scan_twin [dict get $new_cell $name]]
    if {$twin eq ""} { utl::error ECO 9 "$name ([dict get $new_cell $name]) has no scan twin" }
    set inst [odb::dbInst_create $block [master_of $twin] [database_name $name]]
    dict set new_inst $name $inst
    lappend created $inst
}

# Database net of a leaf: the same pin of the same register or macro, or the port's net
proc leaf_net {net leaf} {
    set block [ord::get_db_block]
    if {$leaf eq "port"} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} { utl::error ECO 10 "leaf net $net has neither driver nor port" }
        return [$bterm getNet]
    }
    lassign $leaf name pin
    if {[dict exists $::new_inst $name]} {
        set inst [dict get $::new_inst $name]
    } elseif {[dict exists $::old_register [base_name $name]]} {
        set inst [dict get $::old_register [base_name $name]]
    } else {
        utl::error ECO 11 "leaf $name is in neither database"
    }
    set iterm [$inst findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block eco_net_[string map {. _ \[ _ \] _ \$ _} $name]_$pin]
        $iterm connect $db_net
    }
    return $db_net
}

set db_net [dict create]
set net_count 0
proc mapped_net {net} {
    global db_net net_count leaf_nets
    if {[dict exists $db_net $net]} { return [dict get $db_net $net] }
    if {[dict exists $leaf_nets $net]} {
        set mapped [leaf_net $net [dict get $leaf_nets $net]]
    } else {
        set mapped [odb::dbNet_create [ord::get_db_block] eco_net_[incr net_count]]
    }
    dict set db_net $net $mapped
    return $mapped
}

foreach name [dict keys $new_inst] {
    set inst [dict get $new_inst $name]
    dict for {pin net} [dict get $new_pins $name] {
        if {$pin eq "CLK" && $name in $new_registers} continue
        [$inst findITerm $pin] connect [mapped_net $net]
    }
}

# CHANGED ENDPOINTS ONTO THE NEW CONES
set old_nets {}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    if {$name in $new_registers} continue
    set inst [dict get $old_register [base_name $name]]
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [mapped_net [dict get $new_pins $name $pin]]
}

# DEAD LOGIC
# Cells of the replaced cones that now drive nothing are removed, back to the first cell that still
# has a reader.
set removed {}
set swept_nets $old_nets
while {[llength $old_nets]} {
    lappend swept_nets [lindex $old_nets end]
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr readers }
    }
    if {$readers || $driver eq "" || [is_boundary [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set old_nets_kept {}
foreach name [lsort -unique $swept_nets] {
    if {[$block findNet $name] ne "NULL"} { lappend old_nets_kept $name }
}
set removed [lsort $removed]
set list [open $results/eco_removed_cells.txt w]
puts $list [join $removed \n]
close $list
utl::info ECO 12 "[llength $created] cells added, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it connects to, repeated so that cells deep in
# a cone follow their neighbours, and is then legalised with every other cell locked.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed $neighbour]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $created {
    if {![dict exists $placed $inst]} { utl::error ECO 13 "[$inst getName] has no placed neighbour" }
}

# CLOCK
# Each new flop hangs on the nearest leaf of the ungated clk_core tree: a leaf behind the capture gate would
# miss the arm while capture is idle.
proc on_free_tree {net root_mux} {
    global free_tree_net
    if {[info exists free_tree_net($net)]} { return $free_tree_net($net) }
    set current $net
    set result 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {$driver eq $root_mux} { set result 1; break }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set current [[$driver findITerm A] getNet]
    }
    set free_tree_net($net) $result
    return $result
}
set root_net [$block findNet u_core_clock_mux.clock_out]
if {$root_net eq "NULL"} { utl::error ECO 14 "no clk_core root net" }
set root_mux [[$root_net getFirstOutput] getInst]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $created} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![on_free_tree $net $root_mux]} continue
    dict set leaves $net [[$net getFirstOutput] getInst]
}
utl::info ECO 15 "[dict size $leaves] leaves on the ungated clk_core tree"
set new_flops [lmap name $new_registers { dict get $new_inst $name }]
foreach flop $new_flops {
    lassign [centre $flop] x y
    set best ""
    set best_distance 1e18
    dict for {net buffer} $leaves {
        lassign [centre $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $net }
    }
    [$flop findITerm CLK] connect $best
    utl::info ECO 16 [format "%s on leaf %s, %.1f um away" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN
# Each new flop goes in ahead of the nearest chain flop of the clk_core tree, and takes over its scan input.
set scan_enable [[$block findBTerm scan_en] getNet]
# The clock whose root mux a flop's clock reaches through buffers, inverters and clock gates
set apb_root_net [$block findNet u_apb_clock_mux.clock_out]
if {$apb_root_net eq "NULL"} { utl::error ECO 22 "no clk_apb root net" }
set root_of [dict create [[$root_net getFirstOutput] getInst] clk_core [[$apb_root_net getFirstOutput] getInst] clk_apb]
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[dict exists $::root_of $cell]} { return [dict get $::root_of $cell] }
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $created} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend chain_flops $inst
}
foreach flop $new_flops {
    [$flop findITerm SE] connect $scan_enable
    lassign [centre $flop] x y
    set best ""
    set best_distance 1e18
    foreach other $chain_flops {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance && [clock_port_of $other] eq "clk_core"} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best eq ""} { utl::error ECO 23 "no clk_core chain flop for [$flop getName]" }
    set scan_input [$best findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $previous
    $scan_input connect [[$flop findITerm QN] getNet]
    lappend chain_flops $flop
    utl::info ECO 17 [format "%s joins a chain ahead of %s, %.1f um away" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Chains traced from their scan inputs, through buffers and inverters, to their scan outputs
proc chain_successors {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set current [lindex $front end]
        set front [lrange $front 0 end-1]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set chain_count 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set first ""
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} { utl::error ECO 18 "scan chain $chain forks or ends at [$net getName]: [lmap item $next { expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]} }]" }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { utl::error ECO 19 "scan chain $chain ends at $item" }
            break
        }
        if {$first eq ""} { set first $item }
        incr length
        if {$length > 5000} { utl::error ECO 20 "scan chain $chain does not end" }
        set net [[$item findITerm QN] getNet]
    }
    utl::info ECO 21 "scan chain $chain: $length flops on [clock_port_of $first]"
}

# LEGALISATION
# Every cell of release 1.0 is locked, so only the new cells move, and each keeps its status afterwards.
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst in $created} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_connect
detailed_placement
dict for {inst state} $status {
    if {$state eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
estimate_parasitics -placement
slack_summary "ECO placed, placement RC"

# REPAIR OF THE NEW LOGIC
# Every cell of release 1.0, and every net that the ECO does not touch, is held, so that repair sizes and
# buffers only the new cones and the nets that gained a pin.
set touched_nets [dict create]
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
    }
}
foreach name $old_nets_kept { dict set touched_nets $name 1 }
set held_insts {}
foreach inst [$block getInsts] {
    if {$inst ni $created} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
# Repair may also remove or rebuild new cells, so the new cells are counted again by name.
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend repair_cells $inst }
}
set created {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} { lappend created $inst }
}
utl::info ECO 24 "[llength $repair_cells] cells added by repair, [llength $created] new cells in all"
foreach inst $repair_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
    }
}
set list [open $results/eco_added_cells.txt w]
foreach inst $created { puts $list [$inst getName] }
close $list
foreach inst [$block getInsts] {
    if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst state} $status {
    if {$state eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
estimate_parasitics -placement
slack_summary "ECO repaired, placement RC"
write_db $results/eco_placed.odb

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again, the rest keep theirs.
source $::env(FLOW_DIR)/global_route.tcl
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info ECO 25 "$rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $results/eco_antennas.log
write_db $results/eco_routed.odb

# FILL
filler_placement $filler_masters
global_connect
check_placement
write_db $results/6_1_fill.odb
