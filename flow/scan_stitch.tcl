# SCAN STITCH
# Runs after the first global placement. The scan flops are split by clock tree: the clk_core flops fill
# chains 0 to 6, cut into vertical stripes of equal count, and the clk_apb flops chain 7. Each chain runs up
# the west half of its stripe and down the east half, so that it starts and ends near the south edge. ASAP7
# scan flops have QN only, so every link inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# The clock port that a clock net comes from, through buffers, inverters and clock gates up to a root mux
# whose inputs are the functional clock and scan_clk.
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
    set source ""
    set seen 0
    set current $net
    while {$current ne "NULL" && [incr seen] < 64} {
        set driver [net_driver $current]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set current [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set current [[input_iterm $inst] getNet]
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach bterm [[$iterm getNet] getBTerms] {
                    if {[$bterm getName] in {clk_core clk_apb}} { set source [$bterm getName] }
                }
            }
            break
        }
    }
    set clock_of_net($net) $source
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half, down the east half
proc snake {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# FLOPS BY TREE
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        clk_core { lappend core_flops $inst }
        clk_apb { lappend apb_flops $inst }
        default { utl::error FLW 910 "[$inst getName] hangs on neither clk_core nor clk_apb" }
    }
}

# CHAINS
set by_x [lsort -integer -index 1 [lmap flop $core_flops { list $flop {*}[centre $flop] }]]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
lappend chains [snake $apb_flops]

# STITCHING
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dead_ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { utl::error FLW 911 "scan chain $chain is empty" }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $port connect $previous
    }
    set scan_input $previous
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
            $output connect $previous
        }
    }

    # The RTL ties each scan_out low, through a buffer unless the placer has removed it. The buffer now takes
    # the last flop's QN, or a new one is made.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set reader ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { utl::error FLW 912 "scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} break
        set reader [input_iterm $inst]
        set net [$reader getNet]
    }
    if {$reader eq ""} {
        $port disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        $buffer setLocation {*}[centre [lindex $flops end]]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port connect $port_net
        [$buffer findITerm Y] connect $port_net
        set reader [$buffer findITerm A]
    } else {
        $reader disconnect
    }
    $reader connect $previous
    lappend dead_ties $inst

    # A port buffer, as on every other switching input
    insert_buffer -net [$scan_input getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_link_$chain
    utl::info FLW 913 "scan chain $chain: [llength $flops] flops on [clock_source [[[lindex $flops 0] findITerm CLK] getNet]]"
}

# Tie cells that no longer drive anything
foreach tie [lsort -unique $dead_ties] {
    set net ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

global_connect
