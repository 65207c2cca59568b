source [file join [file dirname [info script]] corner_liberty.tcl]

# LIBRARIES OF ONE CORNER
# One corner a session, since with several loaded a faster view can take the slow clock-to-output.
foreach file [corner_liberty $::env(PLATFORM_DIR) $::env(VIEW_CORNER)] { read_liberty $file }

# LAYOUT AND CONSTRAINTS
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# MODEL
write_timing_model -library_name sawfish_tr_$::env(VIEW_CORNER) -cell_name sawfish_tr $::env(VIEW_LIB)
puts "write_timing_view: $::env(VIEW_LIB)"
