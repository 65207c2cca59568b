# SPARE CELLS AFTER GLOBAL PLACEMENT
# The groups of release 2.1 go in right after the first global placement, from its positions, and are
# fixed there before the scan stitch, detailed placement and the clock tree. Spare flops join the ungated
# clk_core net, so the tree builder balances them with the other sinks and the stitch takes them by place.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set log_path $::env(RESULTS_DIR)/spare_cells.txt

proc spare_um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spare_inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc spare_mean {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc spare_grid {box step} {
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

# GRID
# 15 um over the rows, 8 um in the register-file region and in a square of three by three points round the
# placed registers of each dense unit. Points in a macro's keep-out are dropped.
set pitch [spare_um $::env(SPARE_PITCH)]
set dense_pitch [spare_um $::env(SPARE_DENSE_PITCH)]
set keep_out [spare_um $::env(SPARE_MACRO_KEEP_OUT)]
set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
proc spare_usable {x y} {
    foreach box $::spare_macro_boxes { if {[spare_inside $x $y $box]} { return 0 } }
    return 1
}
# A point in a keep-out moves to the nearest free place within half a pitch along x or y, so that the
# narrow tap tables cost no groups; one deeper inside a macro is dropped.
proc spare_free_point {x y reach} {
    if {[spare_usable $x $y]} { return [list $x $y] }
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach box $::spare_macro_boxes {
        if {![spare_inside $x $y $box]} continue
        lassign $box x0 y0 x1 y1
        # A group runs 3.3 um either side of its point, so a point beside the keep-out stands that far out.
        set side [spare_um 2.5]
        foreach candidate [list [list [expr {$x0 - $side}] $y] [list [expr {$x1 + $side}] $y] [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
            lassign $candidate cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance && [spare_usable $cx $cy] && [spare_inside $cx $cy $::spare_core_box]} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

set region [$block findRegion register_file_region]
if {$region eq "NULL"} { utl::error SPR 2 "no register-file region" }
set region_boundary [lindex [$region getBoundaries] 0]
set region_box [list [$region_boundary xMin] [$region_boundary yMin] [$region_boundary xMax] [$region_boundary yMax]]
set region_group [$block findGroup register_file_group]
set ::spare_region_box $region_box
set log [open $log_path w]
set dense_boxes [list register_file $region_box]
foreach unit $::env(SPARE_DENSE_UNITS) {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string first $unit. [$inst getName]] == 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend registers $inst }
    }
    if {![llength $registers]} { utl::error SPR 3 "no registers in $unit" }
    lassign [spare_mean $registers] x y
    set half [expr {3 * $dense_pitch / 2}]
    lappend dense_boxes $unit [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    dict set unit_centres $unit [list $x $y]
    puts $log [format "unit %s: %d registers placed round (%.1f, %.1f) um" $unit [llength $registers] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set groups {}
set dropped 0
set ::spare_core_box [list [$core xMin] [$core yMin] [expr {[$core xMax] - [spare_um 7]}] [$core yMax]]
set moved 0
foreach point [spare_grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $pitch] {
    lassign $point x y
    set in_dense 0
    foreach {name box} $dense_boxes { if {[spare_inside $x $y $box]} { set in_dense 1 } }
    if {$in_dense} continue
    set free [spare_free_point $x $y [expr {$pitch / 2}]]
    if {$free eq ""} { incr dropped; continue }
    if {$free ne [list $x $y]} { incr moved }
    lappend groups [list uniform {*}$free R]
}
set uniform_count [llength $groups]
foreach {name box} $dense_boxes {
    foreach point [spare_grid $box $dense_pitch] {
        lassign $point x y
        if {![spare_usable $x $y]} { incr dropped; continue }
        # Squares of neighbouring units overlap, so a point near one already taken is skipped.
        set near 0
        foreach group $groups {
            lassign $group other gx gy
            if {abs($gx - $x) + abs($gy - $y) < $dense_pitch / 2} { set near 1 }
        }
        if {!$near} { lappend groups [list $name $x $y R] }
    }
}

# LVT GROUP
# At the placed centre of the core_read_data flops, beside the read multiplexer that drives them
set read_flops {}
set read_mux {}
foreach inst [$block getInsts] {
    if {![string match {u_register_file.core_read_data*} [$inst getName]]} continue
    lappend read_flops $inst
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend read_mux [$driver getInst] }
}
if {[llength $read_flops] != 32} { utl::error SPR 5 "[llength $read_flops] core_read_data flops, not 32" }
lassign [spare_mean $read_flops] read_x read_y
lassign [spare_mean $read_mux] mux_x mux_y
lappend groups [list read_data $read_x $read_y L]
puts $log [format "read multiplexer: %d gates driving core_read_data, centred at (%.1f, %.1f) um" [llength $read_mux] \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
utl::info SPR 6 "[llength $groups] spare groups: $uniform_count uniform ($moved moved out of a macro keep-out), [expr {[llength $groups] - $uniform_count - 1}] dense, 1 LVT; $dropped points dropped inside macros"

# ROW SLOTS
# A group is laid out along its row from its grid point, stepping past taps and every other fixed cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_row_height $row_height
set ::spare_site_width $site_width
set ::spare_core_x [$core xMin]
set ::spare_fixed_boxes [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::spare_fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
# Up onto the site grid of the rows
proc spare_site {x} {
    set origin $::spare_core_x
    expr {$origin + int(ceil(double($x - $origin) / $::spare_site_width)) * $::spare_site_width}
}

# The row segment at y that holds x, or else the next one east of x within a few microns (rows are cut
# round the macros' halos)
proc spare_row_span {x y} {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || [$box xMax] <= $x} continue
        if {[$box xMin] <= $x} { return [list [$box xMin] [$box xMax] [$row getOrient]] }
        if {[$box xMin] - $x < [spare_um 8] && ($found eq "" || [$box xMin] < [lindex $found 0])} {
            set found [list [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    return $found
}
proc spare_slot {x y width} {
    set span [spare_row_span $x $y]
    if {$span eq ""} { return "" }
    lassign $span row_x0 row_x1 orient
    set x [expr {max($x, $row_x0)}]
    lassign $::spare_region_box rx0 ry0 rx1 ry1
    set moved 1
    while {$moved} {
        set moved 0
        # No cell straddles the register-file region's edge, since region cells must lie wholly inside it,
        # and a row that the region's edge cuts takes none of its width.
        set height $::spare_row_height
        if {$y >= $ry0 && $y + $height <= $ry1} {
            if {$x < $rx0 && $x + $width > $rx0} { set x [spare_site $rx0]; set moved 1 }
            if {$x < $rx1 && $x + $width > $rx1} { set x [spare_site $rx1]; set moved 1 }
        } elseif {$y < $ry1 && $y + $height > $ry0 && $x < $rx1 && $x + $width > $rx0} {
            set x [spare_site $rx1]
            set moved 1
        }
        if {[dict exists $::spare_fixed_boxes $y]} {
            foreach pair [dict get $::spare_fixed_boxes $y] {
                lassign $pair x0 x1
                if {$x < $x1 && $x + $width > $x0} { set x $x1; set moved 1 }
            }
        }
    }
    if {$x + $width > $row_x1} { return "" }
    return [list $x $orient]
}

# CELLS
set kinds {flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 and AND2x2 or OR2x2
    inv0 INVx1 inv1 INVx1 aoi AOI22x1 oai OAI22x1 buf BUFx2 tie_low TIELOx1 tie_high TIEHIx1}
set clock_net [$block findNet u_core_clock_mux.clock_out]
if {$clock_net eq "NULL"} { utl::error SPR 9 "no ungated clk_core net" }
# A spare flop takes the scan enable of its nearest scan flop, so that scan_en keeps its buffer tree and no
# spare hangs on the port's own net.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    lappend scan_flops [concat [spare_centre $inst] [list $enable]]
}
if {![llength $scan_flops]} { utl::error SPR 10 "no scan flop with a scan enable" }
proc spare_enable {x y} {
    set best ""
    set best_distance 1e18
    foreach flop $::spare_scan_flops {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}
set ::spare_scan_flops $scan_flops
set spare_cells {}
set spare_area 0.0
set index 0
set unplaced 0
puts $log "group area cell master x_um y_um"
foreach group $groups {
    lassign $group area x y flavour
    set tag [format g%02d [incr index]]
    set x [expr {($x - [spare_um 3.3]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set group_x $x
    set stepped 0
    set low_net [odb::dbNet_create $block spare_low_$tag]
    foreach {name type} $kinds {
        set master [$db findMaster ${type}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { utl::error SPR 1 "no master ${type}_ASAP7_75t_$flavour" }
        set slot [spare_slot $x $y [$master getWidth]]
        # A group that runs off its row's end goes on in the row above, from the group's start.
        if {$slot eq "" && !$stepped} {
            set y [expr {$y + $row_height}]
            set x $group_x
            set stepped 1
            set slot [spare_slot $x $y [$master getWidth]]
        }
        if {$slot eq ""} {
            incr unplaced
            utl::warn SPR 13 "[format spare_%s_%s $tag $name] finds no row slot near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
            continue
        }
        lassign $slot slot orient
        set inst_name [expr {[string match tie* $name] ? "spare_tie_${tag}_[string range $name 4 end]" : "spare_${tag}_$name"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $slot $y
        $inst setPlacementStatus FIRM
        dict lappend ::spare_fixed_boxes $y [list $slot [expr {$slot + [$master getWidth]}]]
        set x [expr {$slot + [$master getWidth]}]
        if {[spare_inside $slot $y $region_box] && [spare_inside [expr {$slot + [$master getWidth]}] [expr {$y + $row_height}] $region_box]} {
            $region_group addInst $inst
        }
        if {$name eq "tie_low"} { [$inst findITerm L] connect $low_net }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect [spare_enable $slot $y] }
                SI {}
                default { $iterm connect $low_net }
            }
        }
        # Gates and ties are held, since repair would merge the ties across groups. The flops stay open to the
        # stitch and to hold repair on their scan inputs.
        if {![string match flop* $name]} { $inst setDoNotTouch 1 }
        lappend spare_cells $inst
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lassign [spare_centre $inst] cx cy
        puts $log [format "%s %s %s %s %.3f %.3f" $tag $area $inst_name [$master getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    }
}
if {$unplaced} { utl::warn SPR 12 "$unplaced spare cells found no row slot and were left out" }

# POSITIONS AGAINST THE UNITS
dict for {unit centre} $unit_centres {
    lassign $centre ux uy
    set near {}
    foreach inst $spare_cells {
        if {![string match spare_*_flop0 [$inst getName]]} continue
        lassign [spare_centre $inst] cx cy
        if {abs($cx - $ux) <= 2 * $dense_pitch && abs($cy - $uy) <= 2 * $dense_pitch} {
            lappend near [format "%.1f/%.1f" [expr {($cx - $ux) / double($dbu)}] [expr {($cy - $uy) / double($dbu)}]]
        }
    }
    puts $log "groups round $unit, offset from its centre in um: $near"
}
set lvt [$block findInst spare_g[format %02d [llength $groups]]_flop0]
if {$lvt ne "NULL"} {
    lassign [spare_centre $lvt] cx cy
    puts $log [format "LVT group %.1f um from the read multiplexer's centre, %.1f um from the core_read_data flops' centre" \
        [expr {(abs($cx - $mux_x) + abs($cy - $mux_y)) / double($dbu)}] [expr {(abs($cx - $read_x) + abs($cy - $read_y)) / double($dbu)}]]
}

set base_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set base_area [expr {$base_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set flops [llength [lsearch -all -glob [lmap inst $spare_cells { $inst getName }] spare_*_flop*]]
set message [format "%d spare and tie cells in %d groups, %d flops, %.1f um2, %.2f%% of the %.1f um2 of standard cells" \
    [llength $spare_cells] [llength $groups] $flops $spare_area [expr {100 * $spare_area / $base_area}] $base_area]
puts $log $message
close $log
utl::info SPR 8 $message
