source [file join [file dirname [info script]] macros.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [sawfish_macros] { read_lef $platform/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and macros only: signal and supply wires and fill are hidden. The view is drawn in the GUI, which
# starts here without a window.
proc draw_layout {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show draw_layout false
