set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc clock_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 920 "$net_name has no driver"
}

# ROOT MUX AT THE CORNER PIN
# The clk_core mux stands on the first row above the pin, so that the tree starts where the clock enters.
set root_net u_core_clock_mux.clock_out
set root_mux [clock_driver $root_net]
$root_mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mux_width [[$root_mux getMaster] getWidth]
set site_width [expr {round(0.054 * $dbu)}]
set mux_x [expr {($pin_x - $mux_width / 2) / $site_width * $site_width}]
$root_mux setLocation $mux_x [$core yMin]
$root_mux setPlacementStatus PLACED
detailed_placement
$root_mux setPlacementStatus FIRM
set ::clock_root_mux [$root_mux getName]
utl::info FLW 921 [format "root mux %s at (%.2f, %.2f)" [$root_mux getName] [to_um [lindex [$root_mux getLocation] 0]] [to_um [lindex [$root_mux getLocation] 1]]]

# The clk_apb mux likewise stands at its own pin.
set apb_mux [clock_driver u_apb_clock_mux.clock_out]
$apb_mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
set pin_box [[$block findBTerm clk_apb] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mux_x [expr {($pin_x - [[$apb_mux getMaster] getWidth] / 2) / $site_width * $site_width}]
$apb_mux setLocation $mux_x [$core yMin]
$apb_mux setPlacementStatus PLACED
detailed_placement
$apb_mux setPlacementStatus FIRM

# CLK_APB DELAY CHAIN
# In shift mode scan_clk reaches the clk_apb flops through the short clk_apb tree and the clk_core flops
# through the long one, and every D path from the first to the second then needs hold padding (sign-off
# times the D pins of scan flops in shift too). CLOCK_APB_DELAY_STOPS buffers after the clk_apb mux, along
# the way to its flops, bring that tree's insertion up to the clk_core tree's. Port budgets count from each
# clock's mean arrival, and the crossings are bounded without clock latency, so neither moves.
if {[info exists ::env(CLOCK_APB_DELAY_STOPS)] && $::env(CLOCK_APB_DELAY_STOPS) > 0} {
    set apb_net [$block findNet u_apb_clock_mux.clock_out]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$apb_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    set mux_box [$apb_mux getBBox]
    set start_x [to_um [$mux_box xMax]]
    set start_y [to_um [$mux_box yMax]]
    set end_x [to_um [expr {$sum_x / $sinks}]]
    set end_y [to_um [expr {$sum_y / $sinks}]]
    set stops $::env(CLOCK_APB_DELAY_STOPS)
    set ::clock_apb_delay_buffers {}
    for {set stop 1} {$stop <= $stops} {incr stop} {
        set share [expr {double($stop) / $stops}]
        set buffer [insert_buffer -net u_apb_clock_mux.clock_out -buffer_cell $::env(CLOCK_APB_DELAY_CELL) \
            -location [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]] \
            -buffer_name clock_apb_delay_$stop -net_name clock_apb_delay_net_$stop]
        lappend ::clock_apb_delay_buffers [get_full_name $buffer]
    }
    detailed_placement
    foreach name $::clock_apb_delay_buffers {
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
    }
    utl::info FLW 925 [format "%d delay buffers after the clk_apb mux, towards (%.2f, %.2f), the mean of %d sinks" \
        $stops $end_x $end_y $sinks]
}

# CLOCK PORT BUFFERS
# Every switching port must meet a buffer first, so each clock port drives one buffer at its pin, which then
# drives the muxes. scan_clk feeds both muxes from its own buffer.
set port_buffer_cell $::env(CLOCK_PORT_BUFFER_CELL)
set port_buffers {}
set port_buffer_nets {}
foreach port {clk_core clk_apb scan_clk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [to_um [expr {[$core yMin] + round(0.27 * $dbu)}]]
    set buffer [insert_buffer -net $port -buffer_cell $port_buffer_cell -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    lappend port_buffers [get_full_name $buffer]
    utl::info FLW 924 "port buffer [get_full_name $buffer] on $port"
}
detailed_placement
foreach name $port_buffers {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lappend port_buffer_nets [[[$inst findITerm Y] getNet] getName]
}

# The port nets reach their buffers over a few microns, where more buffers would only add latency.
set_dont_touch [get_nets [concat {clk_core clk_apb scan_clk} $port_buffer_nets]]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own with its own latency. Their clock pins are taken
# off here and hung on the register tree once it is built. A register file has two clock pins, each on the
# tree of its own clock.
set macro_clock_roots [dict create clk [$root_mux getName] wclk [$root_mux getName] rclk [$apb_mux getName]]

# The cell that a clock net comes from, past buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [clock_driver [$net getName]]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return $inst
}

set ::sram_clock_pins {}
set ::sram_clock_gates {}
set gated_macros [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins 0
    foreach pin_name [dict keys $macro_clock_roots] {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        incr clock_pins
        set root [dict get $macro_clock_roots $pin_name]
        lappend ::sram_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName] $root]
        if {!$gated_macros} {
            $iterm disconnect
            continue
        }

        # With gated macro clocks the gate comes off the tree instead, so that its output net, which must
        # reach this one macro pin alone, is never a net that the builder buffers.
        set gate_net [$iterm getNet]
        set gate ""
        set loads 0
        foreach net_iterm [$gate_net getITerms] {
            if {[$net_iterm isOutputSignal]} { set gate [$net_iterm getInst]; continue }
            incr loads
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || $loads != 1 || [llength [$gate_net getBTerms]] > 0} {
            utl::error FLW 926 "[$inst getName]/$pin_name is not driven by a clock gate that drives this pin alone"
        }
        set source [clock_source [[$gate findITerm CLK] getNet]]
        if {[$source getName] ne $root} {
            utl::error FLW 928 "[$inst getName]/$pin_name is gated by [$gate getName] on the clock from [$source getName], not from $root"
        }
        lappend ::sram_clock_gates [list [$inst getName]/$pin_name [$gate getName]]
        if {[info exists ::env(MACRO_CLOCK_GATE_CELL)]} {
            $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
        }
        [$gate findITerm CLK] disconnect
        $gate_net setSigType CLOCK
        set_dont_touch [get_nets [$gate_net getName]]
    }
    if {!$clock_pins} { utl::error FLW 929 "[$inst getName] has no clock pin" }
}
if {$gated_macros} {
    utl::info FLW 927 "[llength $::sram_clock_gates] SRAM clock gates taken off the tree"
} else {
    utl::info FLW 922 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}

# TRUNK
# From the root mux a chain of strong buffers runs to the core centre. The tree builder starts below it and
# clusters the registers from there.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_stops $::env(CLOCK_TRUNK_STOPS)
set mux_box [$root_mux getBBox]
set start_x [to_um [$mux_box xMax]]
set start_y [to_um [$mux_box yMax]]
set centre_x [to_um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]
set ::clock_trunk_buffers {}
for {set stop 1} {$stop <= $trunk_stops} {incr stop} {
    set share [expr {double($stop) / $trunk_stops}]
    set x [expr {$start_x + $share * ($centre_x - $start_x)}]
    set y [expr {$start_y + $share * ($centre_y - $start_y)}]
    # Each buffer goes after the last, so the loads stay on the net at the far end.
    set buffer [insert_buffer -net $root_net -buffer_cell $trunk_cell -location [list $x $y] \
        -buffer_name clock_trunk_$stop -net_name clock_trunk_net_$stop]
    lappend ::clock_trunk_buffers [get_full_name $buffer]
}
detailed_placement
foreach name $::clock_trunk_buffers {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    set input_net [[$inst findITerm A] getNet]
    set_dont_touch [get_nets [$input_net getName]]
    utl::info FLW 923 [format "trunk buffer %s at (%.2f, %.2f) after net %s" $name \
        [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]] [$input_net getName]]
}

# TREE BELOW THE TRUNK
# The builder starts from each clock's source and passes the fixed trunk. It is given no list of nets, since
# with one it would leave the gated branches unbalanced against the free ones.
set ::env(CTS_ARGS) [list -root_buf $::env(CLOCK_ROOT_CELL) -buf_list $::env(CLOCK_TREE_CELLS) -apply_ndr root_only]
if {[info exists ::env(CLOCK_TREE_EXTRA_ARGS)]} { lappend ::env(CTS_ARGS) {*}$::env(CLOCK_TREE_EXTRA_ARGS) }
