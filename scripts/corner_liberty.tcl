source [file join [file dirname [info script]] macros.tcl]
# The kit's cells of one corner in every Vt, then the SRAMs, whose only view is typical.
proc corner_liberty {platform corner} {
    set process [string toupper $corner]
    set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group $groups { lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process] }
    }
    foreach macro [sawfish_macros] { lappend files $platform/lib/NLDM/$macro.lib }
    foreach file $files {
        if {![file exists $file]} { error "no Liberty file $file" }
    }
    return $files
}
