source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# ECO CELLS
# The cells that the ECO added, in one highlight colour, and its new flops in a second, drawn over the part
# of the layout that holds them
set source [open $::env(PICTURE_ECO_CELLS)]
set eco_cells [lsearch -all -inline -not [split [read $source] \n] {}]
close $source
proc draw_eco {} {
    global eco_cells
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    set block [ord::get_db_block]
    set box {}
    foreach name $eco_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { puts "FAIL: no cell $name"; exit 1 }
        gui::highlight_inst $name [expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : 0}]
        set cell [$inst getBBox]
        if {![llength $box]} { set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
            [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }

    # The view is the area of the ECO cells with 5 um around it, in um
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 / double($dbu) - 5}] [expr {$y0 / double($dbu) - 5}] \
        [expr {$x1 / double($dbu) + 5}] [expr {$y1 / double($dbu) + 5}]]
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show draw_eco false
