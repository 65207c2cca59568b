set platform $::env(PLATFORM_DIR)
set process [string toupper $::env(VIEW_CORNER)]

# LIBRARIES OF ONE CORNER
# One corner a session, since with several loaded a faster view can take the slow clock-to-output.
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
foreach vt {LVT RVT SLVT} {
    foreach group $groups { read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process] }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} { read_liberty $platform/lib/NLDM/$macro.lib }

# LAYOUT AND CONSTRAINTS
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# MODEL
set name [string tolower sawfish_tr_$process]
write_timing_model -library_name $name -cell_name sawfish_tr $::env(VIEW_LIB)
puts "write_timing_view: $::env(VIEW_LIB)"
