# Plain rising-edge flops outside the synchronizers, and the scan twin of each
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc synchronizer_prefixes {} {
    set prefixes {}
    set list [open $::env(SYNCHRONIZER_LIST)]
    foreach line [split [read $list] \n] {
        if {[string trim $line] ne ""} { lappend prefixes "[string trim $line]." }
    }
    close $list
    return $prefixes
}

proc in_synchronizer {inst_name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix $inst_name] == 0} { return 1 }
    }
    return 0
}
