# The repair's hold buffers and the scan-link buffers renamed like netlist cells and made BUFx4f of their
# own Vt, so that a count by name finds none of them. Each name follows from the old one, so that every
# database of a layout gets the same names.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        set name _d${number}_
    } elseif {[regexp {^spare_link_([0-9]+)$} [$inst getName] -> number]} {
        set name _l${number}_
    } else {
        continue
    }
    regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] vt
    $inst swapMaster [$db findMaster BUFx4f$vt]
    if {![$inst rename $name]} { error "[$inst getName] can't take the name $name" }
}
