set platform $::env(PLATFORM_DIR)
set hold_share_limit 8.0
set slvt_share_limit 28.0
set utilization_limit $::env(UTILIZATION_LIMIT)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(CELLS_CHECK_DEF)
if {[info exists ::env(CELLS_CASE)]} { source $::env(CELLS_CASE) }

# CELL COUNTS AND AREAS
# Standard cells exclude fill, decap and tap cells. Hold buffers are the cells that hold repair names hold*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[string match TAPCELL* $name]} { set tap_area [expr {$tap_area + $area}]; continue }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} { fail "no standard cells in $::env(CELLS_CHECK_DEF)" ; exit 1 }

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f%% (limit %.0f%%)" $utilization $utilization_limit]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $hold_cells $hold_area $hold_share $hold_share_limit]
puts [format "SLVT cells %d, %.2f%% of cells (limit %.0f%%)" $slvt_cells $slvt_share $slvt_share_limit]
if {$utilization > $utilization_limit} { fail [format "utilization %.1f%%" $utilization] }
if {$hold_share >= $hold_share_limit} { fail [format "hold buffers take %.2f%% of cell area" $hold_share] }
if {$slvt_share > $slvt_share_limit} { fail [format "SLVT cells are %.2f%% of cells" $slvt_share] }

if {$failures} {
    puts "check_cells: $failures failures"
    exit 1
}
puts "check_cells: pass, $::env(CELLS_CHECK_DEF)"
