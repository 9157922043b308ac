# Take the clock off one working flop beside the spare flops

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "damage: [$inst getName]/CLK disconnected"
        break
    }
}
