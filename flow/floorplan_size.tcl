source $::env(FLOW_DIR)/scan_flops.tcl

# CORE SIZE
# The core is square and holds the cells, with every plain flop counted as its scan twin, and the macros at
# the starting utilization. The side is rounded up to two rows (0.54 um), which is also ten sites.
set db [ord::get_db]
set block [ord::get_db_block]
set prefixes [synchronizer_prefixes]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![in_synchronizer [$inst getName] $prefixes]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set derived_side [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / 0.54) * 0.54}]
utl::info FLW 900 [format "core side %.2f um from %.1f um2 of cells (scan twins counted) and %.1f um2 of macros at %.0f%%" \
    $derived_side $cell_area $macro_area $::env(FLOORPLAN_UTILIZATION)]

# The outline was fixed at RTL freeze and never grows. A netlist that needs more than the frozen side is
# placed at a higher utilization and reported.
set side $::env(FROZEN_CORE_SIDE)
if {$derived_side > $side} {
    utl::warn FLW 901 [format "the netlist needs a side of %.2f um at the starting utilization, above the frozen %.2f um" $derived_side $side]
}
set margin $::env(FLOORPLAN_CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
