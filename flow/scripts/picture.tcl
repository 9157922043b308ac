# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the fillers and the supply straps from this session, since they would hide the signal routing
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

save_image -width $::env(PICTURE_WIDTH) -display_option {Misc/Instances/Names false} $::env(PICTURE_FILE)
