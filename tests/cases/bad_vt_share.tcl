# Swap every RVT and LVT cell that has an SLVT twin, which must break the SLVT limit
set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
        set master [$database findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}
