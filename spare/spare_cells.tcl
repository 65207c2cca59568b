set platform $::env(PLATFORM_DIR)
set results $::env(SPARE_RESULTS)
file mkdir $results

# LIBRARIES AND CONSTRAINTS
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
read_db $::env(SPARE_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} { read_spef -corner $corner $::env(SPARE_START_SPEF) }

proc slack_summary {label} {
    puts [format "%-30s setup %8.1f ps  hold %8.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
slack_summary "release 2.0, extracted"

proc um {value} { expr {round($value * $::dbu)} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc master_of {cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error SPR 1 "no master $cell" }
    return $master
}

# GRID
# A uniform grid over the standard-cell rows, and a denser one in the register-file region and beside the
# NCO, the loop filter and capture control. A point within the keep-out of a macro is dropped.
set core [$block getCoreArea]
set pitch [um $::env(SPARE_PITCH)]
set dense_pitch [um $::env(SPARE_DENSE_PITCH)]
set keep_out [um $::env(SPARE_MACRO_KEEP_OUT)]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc usable {x y} {
    foreach box $::macro_boxes { if {[inside $x $y $box]} { return 0 } }
    return 1
}
# Points of a grid of the given pitch, centred in the box
proc grid_points {box step} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, ($x1 - $x0) / $step)}]
    set rows [expr {max(1, ($y1 - $y0) / $step)}]
    set xs [expr {$x0 + (($x1 - $x0) - ($columns - 1) * $step) / 2}]
    set ys [expr {$y0 + (($y1 - $y0) - ($rows - 1) * $step) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$xs + $column * $step}] [expr {$ys + $row * $step}]]
        }
    }
    return $points
}

# Dense boxes: the register-file region, and a square of three by three dense points round the mean place
# of each named unit's registers
set region_box ""
foreach region [$block getRegions] {
    if {[$region getName] eq "register_file_region"} {
        set box [lindex [$region getBoundaries] 0]
        set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$region_box eq ""} { utl::error SPR 2 "no register-file region" }
set region_group [$block findGroup register_file_group]
set dense_boxes [list register_file $region_box]
foreach unit $::env(SPARE_DENSE_UNITS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first $unit. [$inst getName]] != 0 || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { utl::error SPR 3 "no registers in $unit" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set half [expr {3 * $dense_pitch / 2}]
    lappend dense_boxes $unit [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    utl::info SPR 4 [format "%s registers centred at %.1f %.1f um" $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set groups {}
set dropped 0
foreach point [grid_points [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $pitch] {
    lassign $point x y
    set in_dense 0
    foreach {name box} $dense_boxes { if {[inside $x $y $box]} { set in_dense 1 } }
    if {$in_dense} continue
    if {![usable $x $y]} { incr dropped; continue }
    lappend groups [list uniform $x $y R]
}
set uniform_count [llength $groups]
foreach {name box} $dense_boxes {
    lassign $box x0 y0 x1 y1
    foreach point [grid_points $box $dense_pitch] {
        lassign $point x y
        if {![usable $x $y]} { incr dropped; continue }
        # Boxes of neighbouring units overlap, so a point near one already taken is skipped.
        set near 0
        foreach group $groups {
            lassign $group other gx gy
            if {abs($gx - $x) + abs($gy - $y) < $dense_pitch / 2} { set near 1 }
        }
        if {!$near} { lappend groups [list $name $x $y R] }
    }
}

# One LVT group at the mean place of the core_read_data flops, beside the read multiplexer
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match {u_register_file.core_read_data*} [$inst getName]]} {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] != 32} { utl::error SPR 5 "[llength $xs] core_read_data flops, not 32" }
lappend groups [list read_data [expr {[tcl::mathop::+ {*}$xs] / 32}] [expr {[tcl::mathop::+ {*}$ys] / 32}] L]
utl::info SPR 6 "[llength $groups] spare groups: $uniform_count uniform, [expr {[llength $groups] - $uniform_count - 1}] dense, 1 LVT; $dropped points in macro keep-outs"

# CLOCK
# Leaves of the ungated clk_core tree: nets of a clock buffer, reached from the root mux through buffers and
# inverters only, that drive register clock pins and nothing else. A leaf counts as balanced if the
# arrival at its registers is within the tolerance of the median leaf at SS.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
proc on_free_tree {net root_mux} {
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {$inst eq $root_mux} { return 1 }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
        set current [[$inst findITerm A] getNet]
        if {$current eq "NULL"} { return 0 }
    }
    return 0
}
set root_net [$block findNet u_core_clock_mux.clock_out]
if {$root_net eq "NULL"} { utl::error SPR 9 "no clk_core root net" }
set root_mux [[$root_net getFirstOutput] getInst]
set leaves [dict create]
set checked [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [dict exists $checked $net]} continue
    dict set checked $net 1
    if {![on_free_tree $net $root_mux] || $net eq $root_net} continue
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDFH|DFFH)} [$master getName]]} {
            set registers_only 0
        }
    }
    if {!$registers_only} continue
    set places {}
    set sink ""
    foreach iterm [$net getITerms] {
        lappend places [centre [$iterm getInst]]
        if {![$iterm isOutputSignal]} { set sink $iterm }
    }
    set time [arrival [get_pins [[$sink getInst] getName]/CLK]]
    if {$time eq ""} continue
    dict set leaves $net [list $places $time]
}
set times [lsort -real [lmap {net leaf} $leaves { lindex $leaf 1 }]]
set median [lindex $times [expr {[llength $times] / 2}]]
set tolerance $::env(SPARE_LEAF_TOLERANCE)
utl::info SPR 10 [format "%d register-only leaves of the ungated clk_core tree, median arrival %.1f ps at SS, %.1f to %.1f ps" \
    [dict size $leaves] $median [lindex $times 0] [lindex $times end]]

# A group gets its two flops only if a balanced leaf has a pin within reach of its grid point, since a
# longer clock wire slows the slew of every sink on that leaf. Groups over the gated correlator have none.
set reach [um $::env(SPARE_LEAF_REACH)]
set balanced_places {}
dict for {net leaf} $leaves {
    lassign $leaf places time
    if {abs($time - $median) <= $tolerance} { lappend balanced_places {*}$places }
}
set flopless 0
set reached_groups {}
foreach group $groups {
    lassign $group area x y flavour
    set nearest 1e18
    foreach place $balanced_places {
        lassign $place px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    lappend reached_groups [concat $group [expr {$nearest <= $reach}]]
    if {$nearest > $reach} { incr flopless }
}
set groups $reached_groups
utl::info SPR 23 "$flopless groups have no balanced leaf within $::env(SPARE_LEAF_REACH) um and take no flops"

# FILL OUT
# Every filler is recorded, so that those clear of the spares go back with their names and places.
set fillers {}
set filler_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$inst getOrient] [$inst getPlacementStatus] {*}[$inst getLocation]]
    lappend filler_masters [$master getName]
}
set filler_masters [lsort -unique $filler_masters]
remove_fillers
global_route -start_incremental

# SPARE CELLS
# Each group is laid out along its row at its grid point and legalised with every release 2.0 cell
# locked. Inputs go to the group's tie-low cell, outputs stay open.
set start_insts [$block getInsts]
set kinds {flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 and AND2x2 or OR2x2
    inv0 INVx1 inv1 INVx1 aoi AOI22x1 oai OAI22x1 buf BUFx2}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set spare_flops {}
set ties {}
set index 0
set log [open $results/spare_cells.txt w]
puts $log "group kind cell x_um y_um"
foreach group $groups {
    lassign $group area x y flavour with_flops
    set tag [format g%02d [incr index]]
    set cursor [expr {$x - [um 3.3]}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    set low_net [odb::dbNet_create $block spare_low_$tag]
    set members {}
    foreach {name type} [concat $kinds {tie_low TIELOx1 tie_high TIEHIx1}] {
        if {[string match flop* $name] && !$with_flops} continue
        set cell ${type}_ASAP7_75t_$flavour
        set inst_name [expr {[string match tie* $name] ? "spare_tie_${tag}_[string range $name 4 end]" : "spare_${tag}_$name"}]
        set inst [odb::dbInst_create $block [master_of $cell] $inst_name]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        if {$area eq "register_file" || $area eq "read_data"} { $region_group addInst $inst }
        lappend members $inst
        if {[string match tie* $name]} {
            lappend ties $inst
            if {$name eq "tie_low"} { [$inst findITerm L] connect $low_net }
            continue
        }
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} { $iterm connect $low_net }
        }
        if {[string match flop* $name]} { lappend spare_flops $inst }
    }
}
global_connect

# LEGALISATION
set status [dict create]
foreach inst $start_insts {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst state} $status {
    if {$state eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
# The distance to a leaf is that to its nearest pin. Pairs of spare flop and balanced leaf are taken
# nearest first over the whole die, and a leaf takes at most the set number of spare flops, so that its
# slew stays that of the grade.
set clock_log [open $results/spare_flops.txt w]
puts $clock_log "flop leaf leaf_arrival_ps leaf_distance_um chain after"
set pairs {}
foreach flop $spare_flops {
    lassign [centre $flop] x y
    dict for {net leaf} $leaves {
        lassign $leaf places time
        if {abs($time - $median) > $tolerance} continue
        set nearest 1e18
        foreach place $places {
            lassign $place px py
            set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
        }
        lappend pairs [list $nearest $flop $net]
    }
}
set flop_leaf [dict create]
set leaf_load [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance flop net
    if {$distance > $reach || [dict exists $flop_leaf $flop]} continue
    if {[dict exists $leaf_load $net] && [dict get $leaf_load $net] >= $::env(SPARE_LEAF_FLOPS)} continue
    dict incr leaf_load $net
    [$flop findITerm CLK] connect $net
    dict set flop_leaf $flop [list [$net getName] [lindex [dict get $leaves $net] 1] [expr {$distance / double($dbu)}]]
}
# A flop that finds no leaf with room within reach is taken out again.
set kept_flops {}
set dropped_flops {}
foreach flop $spare_flops {
    if {[dict exists $flop_leaf $flop]} { lappend kept_flops $flop } else { lappend dropped_flops $flop }
}
foreach flop $dropped_flops {
    set index [lsearch -exact $spares $flop]
    set spares [lreplace $spares $index $index]
    utl::info SPR 22 "[$flop getName] finds no leaf with room within reach and is taken out"
    odb::dbInst_destroy $flop
}
set spare_flops $kept_flops

set area 0.0
set count [dict create]
foreach inst [concat $spares $ties] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr count [$master getName]
    lassign [centre $inst] x y
    puts $log [format "%s %s %s %.3f %.3f" [lindex [split [$inst getName] _] end-1] [$inst getName] [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $log
set base_area 0.0
foreach inst $start_insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set base_area [expr {$base_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {cell number} $count { utl::info SPR 7 "$number x $cell" }
utl::info SPR 8 [format "%d spare and tie cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells" \
    [expr {[llength $spares] + [llength $ties]}] $area [expr {100 * $area / $base_area}] $base_area]

# SCAN
# Chains are traced from their scan inputs, through buffers and inverters, to their scan outputs. Each
# spare flop joins the chain of its nearest clk_core chain flop, at the chain's tail: the spare flops of
# a chain follow its last flop, nearest first, and the last of them drives the chain's port buffer. So
# no grade flop's scan input changes.
set apb_root_net [$block findNet u_apb_clock_mux.clock_out]
if {$apb_root_net eq "NULL"} { utl::error SPR 11 "no clk_apb root net" }
set root_of [dict create $root_mux clk_core [[$apb_root_net getFirstOutput] getInst] clk_apb]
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
# Flops of each chain in order, and its clock
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while {1} {
            set next [chain_successors $net]
            if {[llength $next] != 1} { utl::error SPR 12 "scan chain $chain forks or ends at [$net getName]" }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} { utl::error SPR 13 "scan chain $chain ends at $item" }
                break
            }
            lappend flops $item
            if {[llength $flops] > 5000} { utl::error SPR 14 "scan chain $chain does not end" }
            set net [[$item findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}
set touched_nets [dict create]
set chains [trace_chains]
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [clock_port_of [lindex $flops 0]]
    foreach flop $flops {
        if {[clock_port_of $flop] ne $clock} { utl::error SPR 20 "scan chain $chain mixes clocks at [$flop getName]" }
    }
    if {$clock eq "clk_core"} { foreach flop $flops { lappend chain_flops [list $flop $chain] } }
}

# A spare flop's scan enable comes from the net of its nearest chain flop, a branch of the scan_en tree.
set members [dict create]
foreach flop $spare_flops {
    lassign [centre $flop] x y
    set best ""
    set best_distance 1e18
    foreach item $chain_flops {
        lassign $item other chain
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $chain; set nearest $other }
    }
    dict lappend members $best $flop
    set scan_enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $scan_enable
    dict set touched_nets [$scan_enable getName] 1
}

set chain_of [dict create]
set link_count 0
dict for {chain flops} $members {
    set port_buffer [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$port_buffer eq "NULL" || ![string match BUF* [[[$port_buffer getInst] getMaster] getName]]} {
        utl::error SPR 21 "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [[$port_buffer getInst] findITerm A]
    set previous [$buffer_input getNet]
    set tail [[$previous getFirstOutput] getInst]
    $buffer_input disconnect
    lassign [centre $tail] x y
    set left $flops
    while {[llength $left]} {
        set best_index 0
        set best_distance 1e18
        set index 0
        foreach flop $left {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best_index $index }
            incr index
        }
        set flop [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
        [$flop findITerm SI] connect $previous
        dict set touched_nets [$previous getName] 1
        set previous [odb::dbNet_create $block spare_scan_[incr link_count]]
        [$flop findITerm QN] connect $previous
        dict set chain_of $flop [list $chain [$tail getName]]
        set tail $flop
        lassign [centre $flop] x y
    }
    $buffer_input connect $previous
    dict set touched_nets [$previous getName] 1
}
foreach flop $spare_flops { dict set touched_nets [[[$flop findITerm CLK] getNet] getName] 1 }
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
    }
}

set chains [trace_chains]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set spare_count [llength [lsearch -all -glob [lmap flop $flops { $flop getName }] spare_*]]
    utl::info SPR 15 "scan chain $chain: [llength $flops] flops on [clock_port_of [lindex $flops 0]], $spare_count spare"
}
foreach flop $spare_flops {
    if {![dict exists $chain_of $flop]} { utl::error SPR 16 "[$flop getName] is in no chain" }
    lassign [dict get $flop_leaf $flop] leaf time distance
    lassign [dict get $chain_of $flop] chain after
    puts $clock_log [format "%s %s %.1f %.1f %d %s" [$flop getName] $leaf $time $distance $chain $after]
}
close $clock_log
estimate_parasitics -placement
slack_summary "spares in, placement RC"

# HOLD ON THE SCAN LINKS
# Only the new links may take buffers, so every other cell and net is held.
set held_insts {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { $inst setDoNotTouch 1; lappend held_insts $inst }
}
set link_nets [dict create]
foreach flop $spare_flops {
    dict set link_nets [[[$flop findITerm SI] getNet] getName] 1
    dict set link_nets [[[$flop findITerm QN] getNet] getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $link_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $spares { $inst setDoNotTouch 1 }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(SPARE_HOLD_MARGIN)
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach inst $spares { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set link_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename spare_link_[incr link_buffers]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] 1 }
    }
}
utl::info SPR 17 "$link_buffers buffers on the scan links"
if {$link_buffers} {
    foreach inst $start_insts { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
    foreach inst [concat $spares $ties] { $inst setPlacementStatus LOCKED }
    detailed_placement
    dict for {inst state} $status { if {$state eq "PLACED"} { $inst setPlacementStatus PLACED } }
    foreach inst [concat $spares $ties] { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
estimate_parasitics -placement
slack_summary "scan links repaired, placement RC"

# ROUTING
# Only the nets that gained or lost a pin are routed again.
source $::env(FLOW_DIR)/global_route.tcl
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info SPR 18 "$rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $results/spare_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $results/spare_antennas.log
write_db $results/spare_routed.odb

# FILL
# Fillers clear of every new cell go back under their own names, and the gaps round the new cells are
# filled afresh.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
set dropped_fillers 0
foreach filler $fillers {
    lassign $filler name master x0 y0 x1 y1 orient state location_x location_y
    set clear 1
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set clear 0; break }
    }
    if {!$clear} { incr dropped_fillers; continue }
    set inst [odb::dbInst_create $block [master_of $master] $name]
    $inst setOrient $orient
    $inst setLocation $location_x $location_y
    $inst setPlacementStatus $state
    incr restored
}
filler_placement -prefix SPARE_FILLER_ $filler_masters
global_connect
check_placement
utl::info SPR 19 "$restored fillers kept, $dropped_fillers under new cells taken out"
estimate_parasitics -placement
slack_summary "spare database, placement RC"
write_db $results/6_1_fill.odb
