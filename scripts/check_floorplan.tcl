# Holds a floorplanned or placed database, and the flow's settings, to the floorplan and scan targets.
# FLOORPLAN_ODB names the database; FLOORPLAN_CASE may name a Tcl file that alters it first.
set odb $::env(FLOORPLAN_ODB)
read_db $odb
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} { source $::env(FLOORPLAN_CASE) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# FLOW SETTINGS
# FLOORPLAN_CONFIG names the settings (flow/config.mk by default). An included file is read where it is
# included, and a later export of a name overrides an earlier one, as make reads them.
proc read_settings {path} {
    global settings
    if {[catch {open $path} channel]} { fail "no flow settings $path"; return }
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $line -> relative]} {
            read_settings [file join [file dirname $path] $relative]
        } elseif {[regexp {^export\s+(\w+)\s*(\?=|:=|=)\s*(.*)$} $line -> name operator value]} {
            if {$operator ne "?=" || ![dict exists $settings $name]} { dict set settings $name $value }
        } else {
            fail "$path: line not read: $line"
        }
    }
}
set settings_file [file join [file dirname [info script]] .. flow config.mk]
if {[info exists ::env(FLOORPLAN_CONFIG)] && $::env(FLOORPLAN_CONFIG) ne ""} { set settings_file $::env(FLOORPLAN_CONFIG) }
set settings {}
read_settings $settings_file
proc setting {name} {
    global settings settings_file odb failures
    if {![dict exists $settings $name]} {
        fail "$settings_file sets no $name"
        puts "check_floorplan: FAIL, $failures faults in $odb"
        exit 1
    }
    return [dict get $settings $name]
}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} { fail "signal layers are not M2 to M7" }
set target [setting FLOORPLAN_UTILIZATION]
set halo [lindex [setting MACRO_ROWS_HALO_X] 0]

# UTILIZATION
# Cells, taps and macros over the core. At the floorplan it must be the starting figure; later only the
# outline is checked for squareness, since repair adds cells.
set cell_area 0.0
set placed [expr {![string match *floorplan* [file tail $odb]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.1f x %.1f um" $utilization [um [$core dx]] [um [$core dy]]]
if {!$placed && abs($utilization - $target) > 2.0} { fail [format "utilization %.1f%% is not within 2 points of %s%%" $utilization $target] }
if {abs([$core dx] - [$core dy]) > 0.02 * [$core dx]} { fail "the core is not square" }

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { um $value }]
# A gap under one row is taken as flush; any other channel must be at least 10 um.
proc channel_ok {gap} { expr {$gap < 0.27 || $gap >= 10.0} }

# REGISTER FILES
# A capture register file has its read data pins above its write pins, and keeps a hold-buffer band along
# its pin edge while the bands stand.
proc pin_y {macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    um [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc check_register_file {macro pins_east} {
    global block halo
    set name [$macro getName]
    if {[pin_y $macro {rdata_out[0]}] < [pin_y $macro {wdata_in[0]}]} { fail "$name has its read data pins below its write pins" }
    set bands [lmap blockage [$block getBlockages] { expr {[$blockage getMaxDensity] > 0 ? $blockage : [continue]} }]
    if {![llength $bands]} return
    lassign [box_um $macro] x0 y0 x1 y1
    set pin_edge [expr {$pins_east ? $x1 : $x0}]
    set banded 0
    foreach blockage $bands {
        set box [$blockage getBBox]
        set bx0 [um [$box xMin]]
        set bx1 [um [$box xMax]]
        set near [expr {$pins_east ? $bx0 - $pin_edge : $pin_edge - $bx1}]
        if {$near >= $halo - 0.06 && $near <= $halo + 0.06 && [um [$box yMin]] <= $y0 + 0.06 && [um [$box yMax]] >= $y1 - 0.06} { set banded 1 }
    }
    if {!$banded} { fail "$name has no hold-buffer band along its pin edge" }
}

# With REGISTER_FILE_OBSTRUCTION set, M4 and V4 obstructions each cover the whole of every register file.
proc check_register_file_obstruction {macro} {
    global block settings
    if {![dict exists $settings REGISTER_FILE_OBSTRUCTION] || [dict get $settings REGISTER_FILE_OBSTRUCTION] != 1} return
    lassign [box_um $macro] x0 y0 x1 y1
    foreach layer {M4 V4} {
        set covered 0.0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer} continue
            set width [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
            set height [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
            if {$width > 0 && $height > 0} { set covered [expr {$covered + $width * $height}] }
        }
        if {$covered < 0.999 * ($x1 - $x0) * ($y1 - $y0)} {
            fail [format "%s has no %s obstruction over it (%.1f%% covered)" [$macro getName] $layer [expr {100 * $covered / (($x1 - $x0) * ($y1 - $y0))}]]
        }
    }
}

set pin_sides {}
foreach macro $macros {
    set name [$macro getName]
    lassign [box_um $macro] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    foreach {edge gap} [list west [expr {$x0 - $cx0}] south [expr {$y0 - $cy0}] east [expr {$cx1 - $x1}] north [expr {$cy1 - $y1}]] {
        if {$gap < -0.001} { fail "$name crosses the core's $edge edge" } elseif {![channel_ok $gap]} {
            fail [format "%s leaves a %.2f um channel to the %s edge" $name $gap $edge]
        }
    }
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_um $other] ox0 oy0 ox1 oy1
        set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {$dx < 0 && $dy < 0} { fail "$name overlaps [$other getName]" }
        if {$dy < 0 && $dx >= 0 && ![channel_ok $dx]} { fail [format "%s and %s leave a %.2f um channel" $name [$other getName] $dx] }
        if {$dx < 0 && $dy >= 0 && ![channel_ok $dy]} { fail [format "%s and %s leave a %.2f um channel" $name [$other getName] $dy] }
    }

    # Keep-out: no row may enter the halo
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] rx0 ry0 rx1 ry1
        if {$rx0 < $x1 + $halo - 0.06 && $rx1 > $x0 - $halo + 0.06 && $ry0 < $y1 + $halo - 0.06 && $ry1 > $y0 - $halo + 0.06} {
            fail "row [$row getName] enters the halo of $name"
            break
        }
    }

    # Side on which the signal pins stand
    set pin_x 0.0
    set pins 0
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [[lindex [$macro findITerm [$mterm getName]] 0] getBBox]
        set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr pins
    }
    set pins_east [expr {$pin_x / $pins > ($x0 + $x1) / 2}]
    dict set pin_sides $name $pins_east
    switch -glob $name {
        u_tap_table_* {
            if {!$pins_east} { fail "$name has its pins facing west" }
        }
        u_reference_bank_* {
            if {$cy1 - $y1 >= 0.27} { fail "$name is not on the north edge" }
        }
        u_capture_buffer_* {
            if {$y0 - $cy0 >= 0.27} { fail "$name is not on the south edge" }
            if {$x0 < ($cx0 + $cx1) / 2} { fail "$name is not in the south-east" }
            if {[string match fakeregfile* [[$macro getMaster] getName]]} {
                check_register_file $macro $pins_east
                check_register_file_obstruction $macro
            }
        }
    }
}

set register_files [lmap macro $macros { expr {[string match fakeregfile* [[$macro getMaster] getName]] ? $macro : [continue]} }]
if {[llength $register_files] == 2} {
    # Both files face the channel between them, which must take both halos and both input hold bands
    # (2 x 2 + 2 x 4 um).
    set register_files [lsort -command {apply {{a b} { expr {[lindex [box_um $a] 0] < [lindex [box_um $b] 0] ? -1 : 1} }}} $register_files]
    lassign $register_files west east
    if {![dict get $pin_sides [$west getName]]} { fail "[$west getName] has its pins facing west" }
    if {[dict get $pin_sides [$east getName]]} { fail "[$east getName] has its pins facing east" }
    set register_file_channel [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
    puts [format "register file channel %.2f um (at least 12 um)" $register_file_channel]
    if {$register_file_channel < 12.0} {
        fail [format "%s and %s leave a %.2f um channel between their pin edges, under 12 um" \
            [$west getName] [$east getName] $register_file_channel]
    }
} elseif {[llength $register_files]} {
    fail "[llength $register_files] register files, not 2"
}

# Tap tables in two columns, XI/XQ west of YI/YQ
foreach {upper lower} {u_tap_table_xi u_tap_table_xq u_tap_table_yi u_tap_table_yq} {
    lassign [box_um [$block findInst $upper.u_ram]] ux0 uy0
    lassign [box_um [$block findInst $lower.u_ram]] lx0 ly0
    if {abs($ux0 - $lx0) > 0.06 || $uy0 <= $ly0} { fail "$upper does not stand above $lower in one column" }
}
if {[lindex [box_um [$block findInst u_tap_table_xi.u_ram]] 0] >= [lindex [box_um [$block findInst u_tap_table_yi.u_ram]] 0]} {
    fail "the XI/XQ column is not west of the YI/YQ column"
}

# REFERENCE BANK CHANNEL
# Where bank X stands beside the top of the YI table, the channel between their pin edges must take both
# halos and both input hold bands (2 x 2 + 2 x 4 um).
lassign [box_um [$block findInst u_tap_table_yi.u_ram]] tx0 ty0 tx1 ty1
lassign [box_um [$block findInst u_reference_bank_x.u_ram]] bx0 by0 bx1 by1
set bank_channel [expr {$bx0 - $tx1}]
set bank_overlap [expr {min($ty1, $by1) - max($ty0, $by0)}]
if {$bank_overlap > 0} {
    puts [format "reference bank channel %.2f um beside %.2f um of the YI table (at least 12 um)" $bank_channel $bank_overlap]
    if {$bank_channel < 12.0} {
        fail [format "u_tap_table_yi.u_ram and u_reference_bank_x.u_ram leave a %.2f um channel where they overlap, under 12 um" $bank_channel]
    }
} else {
    puts [format "reference bank channel %.2f um, with bank X %.2f um clear of the YI table's top" $bank_channel [expr {-$bank_overlap}]]
}

# PINS
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }] dx0 dy0 dx1 dy1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {abs($x - $dx0) < 0.5 ? "west" : abs($x - $dx1) < 0.5 ? "east" : abs($y - $dy0) < 0.5 ? "south" : abs($y - $dy1) < 0.5 ? "north" : "none"}]
    switch -glob $name {
        chn_* { set want west }
        eq_* { set want east }
        apb_* - clk_apb - scan_* - clk_core - core_rst_n { set want south }
        default { set want any }
    }
    if {$want ne "any" && $side ne $want} { fail "$name is on the $side edge, not the $want edge" }
    if {[string match scan_* $name] && $x > $dx0 + 0.25 * ($dx1 - $dx0)} { fail "$name is not at the west end of the south edge" }
    if {$name in {clk_core core_rst_n} && $x > $dx0 + 5.0} { fail "$name is not at the south-west corner" }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "$name has a pin on $layer" }
        }
    }
}

# SUPPLY
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { fail "no $net net"; continue }
    set layers {}
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} { fail "$net has no $layer straps" }
    }
    set pin_layers {}
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] { dict set pin_layers [[$pin_box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $pin_layers] ne "M9"} { fail "$net block pins are on [dict keys $pin_layers], not M9" }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port. Before the stitch no
# flop has SI connected, and only the swap is checked.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk_core clk_apb}} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set candidate [clock_port_direct [$iterm getNet]]
            if {$candidate ne ""} { return $candidate }
            if {$next eq "NULL" && ([string match BUF* $master] || [string match INV* $master] || [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK])} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}
proc clock_port_direct {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk_core clk_apb}} { return [$bterm getName] }
    }
    return ""
}
proc net_loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[net_loads_through_buffers [$output getNet]] }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan flops $scan_flops, of them stitched $stitched; plain flops left $plain"
if {!$scan_flops} { fail "no scan flops" }
if {$plain > 64} { fail "$plain plain flops were not swapped" }

set synchronizers {}
if {[info exists ::env(SYNCHRONIZER_LIST)]} {
    set channel [open $::env(SYNCHRONIZER_LIST)]
    set synchronizers [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
}

if {$stitched} {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing"; continue }
        set net [$port getNet]
        set length 0
        set trees {}
        set ended 0
        while {$length < 100000} {
            set next ""
            foreach load [net_loads_through_buffers $net] {
                if {[[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
            }
            if {$next eq ""} break
            incr length
            dict set trees [clock_port [[$next findITerm CLK] getNet]] 1
            foreach prefix $synchronizers {
                if {[string first "$prefix." [$next getName]] == 0} { fail "[$next getName] of a synchronizer is on chain $chain" }
            }
            set net [[$next findITerm QN] getNet]
        }
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 } }
        if {!$ended} {
            foreach load [net_loads_through_buffers $net] {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            foreach bterm [[$output getNet] getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set ended 1 } }
                        }
                    }
                }
            }
        }
        if {!$ended} { fail "chain $chain does not end at scan_out\[$chain\]" }
        if {[dict size $trees] != 1} { fail "chain $chain mixes the trees [dict keys $trees]" }
        puts "chain $chain: $length flops on [dict keys $trees]"
        lappend lengths [list $chain $length [lindex [dict keys $trees] 0]]
    }
    set core_lengths [lmap entry $lengths { expr {[lindex $entry 2] eq "clk_core" ? [lindex $entry 1] : [continue]} }]
    set apb_lengths [lmap entry $lengths { expr {[lindex $entry 2] eq "clk_apb" ? [lindex $entry 1] : [continue]} }]
    if {[llength $core_lengths] != 7 || [llength $apb_lengths] != 1} { fail "chains are not seven on clk_core and one on clk_apb" }
    if {[llength $core_lengths]} {
        set longest [tcl::mathfunc::max {*}$core_lengths]
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        if {$longest - $shortest > 0.1 * $longest} { fail "clk_core chains run from $shortest to $longest flops" }
        if {[llength $apb_lengths] && [lindex $apb_lengths 0] >= $shortest} { fail "the clk_apb chain is not the shortest" }
    }
    if {[tcl::mathop::+ {*}[lmap entry $lengths { lindex $entry 1 }]] != $scan_flops} { fail "not every scan flop is on a chain" }

    # scan_en must reach the flops through a buffer tree, not straight from the port
    set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
    if {$fanout > 64} { fail "scan_en drives $fanout pins unbuffered" }
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures faults in $odb"
    exit 1
}
puts "check_floorplan: pass, $odb"
