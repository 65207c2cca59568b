# Every LVT and RVT cell becomes its SLVT twin, which the SLVT share must reject.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} { $inst swapMaster $master }
    }
}
