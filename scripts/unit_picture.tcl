source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# UNITS
# The registers of each unit, and the logic of the register-file region, in one highlight colour each.
# Other logic cells keep their own colour.
set units {
    0 {u_input_window.*}
    1 {u_interpolator_xi.* u_interpolator_xq.*}
    2 {u_interpolator_yi.* u_interpolator_yq.*}
    3 {u_timing_detector.* u_loop_filter.* u_nco.*}
    4 {u_training_correlator.*}
    5 {u_register_file.* u_apb_bridge.*}
    6 {u_capture_control.*}
    7 {output_sample*}
}
proc draw_units {} {
    global units
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set colour ""
        if {[$inst getGroup] ne "NULL"} { set colour 5 }
        foreach {group patterns} $units {
            foreach pattern $patterns { if {[string match $pattern $name]} { set colour $group } }
        }
        if {$colour ne ""} { gui::highlight_inst $name $colour }
    }
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show draw_units false
