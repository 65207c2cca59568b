source [file join [file dirname [info script]] corner_liberty.tcl]

# LIBRARIES OF ONE CORNER
# One corner a session, since with several loaded a faster view can take the slow clock-to-output.
foreach file [corner_liberty $::env(PLATFORM_DIR) $::env(VIEW_CORNER)] { read_liberty $file }

# LAYOUT AND CONSTRAINTS
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# MODEL
# The library takes the file's name, so that the shift models carry their mode.
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name sawfish_tr $::env(VIEW_LIB)
puts "write_timing_view: $::env(VIEW_LIB)"
