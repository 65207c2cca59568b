read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set lef $::env(ABSTRACT_LEF)

# SUPPLY STRAPS ON M9
# The block's only M9 metal must be its supply pins, or the obstruction below could not be dropped.
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} { lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
if {![llength $pin_boxes]} { error "no supply pin on M9" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { set inside 1 }
            }
            if {!$inside} { error "[$net getName] has M9 metal outside its pins" }
        }
    }
}

# ABSTRACT
# Every layer in use is obstructed over the whole die, M9 too, which would hide the supply pins from the
# top's grid. The M9 obstruction is dropped, since M9 holds nothing but those pins.
write_abstract_lef -bloat_occupied_layers $lef.full
set in [open $lef.full]
set out [open $lef w]
set in_obstruction 0
set skip 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*(LAYER\s+(\S+)|END)} $line -> head layer]} { set skip [expr {$layer eq "M9"}] }
    if {!$skip} { puts $out $line }
}
close $in
close $out
file delete $lef.full
puts "write_abstract: $lef"
