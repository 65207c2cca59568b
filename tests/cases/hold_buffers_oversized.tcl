# The disguised hold and scan-link buffers made BUFx16f, which takes their share past 8%
source [file join [file dirname [info script]] hold_buffers_disguised.tcl]
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^_[dl][0-9]+_$} [$inst getName]]} continue
    regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] vt
    $inst swapMaster [$db findMaster BUFx16f$vt]
}
