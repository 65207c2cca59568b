# PIN PLAN
# The position of every signal pin, in um from the die's lower-left corner. flow/pins.tcl places the pins
# from it and scripts/check_pins.tcl holds a layout to it. [pin_plan] returns one entry per port:
# {name edge layer x y}, with the pin's centre on the die edge.

# Onto the nearest track of a pin layer, as the platform lays them
proc plan_snap {layer value} {
    lassign [dict get {M4 {0.012 0.048} M5 {0.012 0.048}} $layer] offset pitch
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Port names of a bus, bit 0 first, or the port itself
proc plan_bits {block bus} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first "$bus\[" $name] == 0} { lappend bits [list [string range $name [string length $bus]+1 end-1] $name] }
    }
    if {![llength $bits]} {
        if {[$block findBTerm $bus] eq "NULL"} { error "pin plan: no port $bus" }
        return [list $bus]
    }
    lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

proc pin_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]
    set table_height [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getHeight]) / $dbu}]
    set plan {}

    # WEST AND EAST EDGES
    # Both edges are centred on the joint of the two tap tables in each column, where the I tables stand on
    # the Q tables. Q rails lie south of it and I rails north, each X rail outside its Y rail, so that every
    # rail meets its table's span. The valid bits stand at the centre, between the rails that they qualify.
    # One pitch of 15 M4 tracks on both edges puts the 113 west pins over the 84 um of the two tables.
    set centre [plan_snap M4 [expr {$core_y + $::env(TAP_COLUMN_BOTTOM) + $table_height}]]
    set pitch 0.72
    set sides {
        west 0.0 {chn_xq gap chn_yq gap chn_valid gap chn_xi gap chn_yi}
        east edge {eq_xq gap eq_yq gap eq_sym_valid gap eq_xi gap eq_yi}
    }
    foreach {edge x buses} $sides {
        if {$x eq "edge"} { set x $die_x }
        set names {}
        foreach bus $buses {
            if {$bus eq "gap"} { lappend names "" } else { lappend names {*}[plan_bits $block $bus] }
        }
        set first [expr {$centre - ([llength $names] - 1) / 2.0 * $pitch}]
        foreach name $names {
            if {$name ne ""} { lappend plan [list $name $edge M4 $x [plan_snap M4 $first]] }
            set first [expr {$first + $pitch}]
        }
    }

    # SOUTH EDGE
    # From west to east: clk_core and its reset in the corner, the test ports, then APB in protocol order
    # with clk_apb and its reset between the write and read data. A slot that would put a pin under an M5
    # supply strap pair (offset 0.3 um, pitch 5.4 um, 0.384 um wide) is skipped, so every pin leaves its
    # track free to the cells.
    # A smaller die takes the test and APB groups further west, in the same order (PIN_TEST_START,
    # PIN_TEST_PITCH and PIN_APB_START).
    set test_start 7.0
    set test_pitch 0.96
    set apb_start 36.0
    if {[info exists ::env(PIN_TEST_START)]} { set test_start $::env(PIN_TEST_START) }
    if {[info exists ::env(PIN_TEST_PITCH)]} { set test_pitch $::env(PIN_TEST_PITCH) }
    if {[info exists ::env(PIN_APB_START)]} { set apb_start $::env(PIN_APB_START) }
    set groups [list \
        3.0 1.0 {clk_core core_rst_n} \
        $test_start $test_pitch {scan_clk scan_mode scan_en scan_in scan_out} \
        $apb_start 0.48 {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata clk_apb apb_presetn apb_prdata apb_pready apb_pslverr apb_irq}]
    foreach {start pitch buses} $groups {
        set x [expr {$start - $pitch}]
        foreach bus $buses {
            foreach name [plan_bits $block $bus] {
                set x [plan_snap M5 [expr {$x + $pitch}]]
                while {[plan_under_strap $core_x $x]} { set x [plan_snap M5 [expr {$x + 0.048}]] }
                lappend plan [list $name south M5 $x 0.0]
            }
        }
    }
    return $plan
}

proc plan_under_strap {core_x x} {
    set phase [expr {fmod($x - $core_x - 0.3, 5.4)}]
    if {$phase < 0} { set phase [expr {$phase + 5.4}] }
    expr {$phase > 5.4 - 0.1 || $phase < 0.384 + 0.1}
}
